// Slice lane

module slice_lane
  import compositor_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic beat_first,
  input  logic [10:0] beat_column,
  input  logic [10:0] beat_row,
  input  logic [9:0] beat_intensity,
  input  logic cfg_enable,
  input  logic cfg_use_fixed,
  input  logic [7:0] cfg_omega,
  input  logic [9:0] cfg_t0,
  input  logic [15:0] cfg_epsilon,
  input  logic [9:0] cfg_fixed_airlight,
  input  logic [7:0] cfg_w_min,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  output logic [11:0] recovered,
  output logic [13:0] weight,
  output logic [9:0] airlight
);

  localparam int LAST = LANE_LATENCY - 1;

  // Track the beat down the pipeline
  // A beat is active when its frame has the lane enabled. Only active beats
  // open the clock gates, so a disabled lane keeps its outputs frozen.
  logic lane_enabled;
  logic valid_pipe [0:LAST];
  logic first_pipe [0:LAST];
  logic active_pipe [0:LAST];

  assign valid_pipe[0] = beat_valid;
  assign first_pipe[0] = beat_valid && beat_first;
  assign active_pipe[0] = beat_valid && (beat_first ? cfg_enable : lane_enabled);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_enabled <= 1'b0;
    end else if (first_pipe[0]) begin
      lane_enabled <= cfg_enable;
    end
  end

  for (genvar k = 1; k <= LAST; k++) begin : gen_valid
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        valid_pipe[k] <= 1'b0;
        first_pipe[k] <= 1'b0;
        active_pipe[k] <= 1'b0;
      end else begin
        valid_pipe[k] <= valid_pipe[k-1];
        first_pipe[k] <= first_pipe[k-1];
        active_pipe[k] <= active_pipe[k-1];
      end
    end
  end

  // Gate each pipeline cycle on its active bit
  logic [LAST:0] stage_clock;
  logic [LAST:0] stage_active;

  for (genvar k = 0; k <= LAST; k++) begin : gen_gate
    assign stage_active[k] = active_pipe[k];

    clock_gate u_gate (
      .clk(clk),
      .enable(active_pipe[k]),
      .test_enable(scan_en),
      .gated_clk(stage_clock[k])
    );
  end

  // Copy the phase flags of the shared multipliers and adders
  // Each flag selects a wide operand, so it is held in separate registers
  // beside the valid bits to keep each fanout small. The keep attribute
  // stops their merge. The copies have no reset, because a copy with the
  // reset of the valid bits equals the next valid bit, and synthesis then
  // merges the two and hangs the valid bit's loads on the copy. The copies
  // load zero at the first clock edge of a reset.
  logic [7:0] moments_phase;
  logic [5:0] filter_phase;

  for (genvar k = 0; k < 8; k++) begin : gen_moments_phase
    (* keep *) always_ff @(posedge clk) begin
      moments_phase[k] <= (k < 5) ? active_pipe[7] : active_pipe[8];
    end
  end

  for (genvar k = 0; k < 6; k++) begin : gen_filter_phase
    (* keep *) always_ff @(posedge clk) begin
      filter_phase[k] <= active_pipe[26];
    end
  end

  // Gate the products and column sums of stage B
  logic product_clock;
  logic sum_clock;

  clock_gate u_gate_product (
    .clk(clk),
    .enable(stage_active[7] || stage_active[8]),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  clock_gate u_gate_sum (
    .clk(clk),
    .enable(stage_active[8] || stage_active[9]),
    .test_enable(scan_en),
    .gated_clk(sum_clock)
  );

  // Gate each divider while a beat is inside it
  logic coefficient_busy;
  logic recovery_busy;
  logic coefficient_clock;
  logic recovery_clock;

  assign coefficient_busy = |stage_active[20:12];
  assign recovery_busy = |stage_active[36:30];

  clock_gate u_gate_coefficient (
    .clk(clk),
    .enable(coefficient_busy),
    .test_enable(scan_en),
    .gated_clk(coefficient_clock)
  );

  clock_gate u_gate_recovery (
    .clk(clk),
    .enable(recovery_busy),
    .test_enable(scan_en),
    .gated_clk(recovery_clock)
  );

  // Take the frame geometry for stages A and B
  logic [10:0] latched_width;
  logic [10:0] latched_height;
  logic [10:0] frame_width;
  logic [10:0] frame_height;

  assign frame_width = beat_first ? cfg_width : latched_width;
  assign frame_height = beat_first ? cfg_height : latched_height;

  always_ff @(posedge clk) begin
    if (first_pipe[0]) begin
      latched_width <= cfg_width;
      latched_height <= cfg_height;
    end
  end

  // Stage A
  logic intensity_read;
  logic intensity_write;
  logic [9:0] intensity_address;
  logic [63:0] intensity_write_data;
  logic [63:0] intensity_read_data;
  logic [27:0] omega_reciprocal;
  logic [9:0] dark;
  logic centre_inside;
  logic [9:0] transmission;

  line_memory u_mem_int (
    .clk(clk),
    .read_enable(intensity_read),
    .write_enable(intensity_write),
    .address(intensity_address),
    .write_data(intensity_write_data),
    .read_data(intensity_read_data)
  );

  dark_channel u_dark_channel (
    .clk(clk),
    .stage_clock(stage_clock[5:0]),
    .stage_active(stage_active[4:0]),
    .beat_column(beat_column),
    .beat_row(beat_row),
    .beat_intensity(beat_intensity),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .omega_reciprocal(omega_reciprocal),
    .memory_read(intensity_read),
    .memory_write(intensity_write),
    .memory_address(intensity_address),
    .memory_write_data(intensity_write_data),
    .memory_read_data(intensity_read_data),
    .dark(dark),
    .centre_inside(centre_inside),
    .transmission(transmission)
  );

  airlight_estimator u_airlight_estimator (
    .clk(clk),
    .reset_n(reset_n),
    .frame_start(first_pipe[0]),
    .cfg_enable(cfg_enable),
    .cfg_use_fixed(cfg_use_fixed),
    .cfg_omega(cfg_omega),
    .cfg_fixed_airlight(cfg_fixed_airlight),
    .dark(dark),
    .dark_inside(active_pipe[4] && centre_inside),
    .airlight(airlight),
    .omega_reciprocal(omega_reciprocal)
  );

  // Stage B
  logic transmission_read;
  logic transmission_write;
  logic [9:0] transmission_address;
  logic [63:0] transmission_write_data;
  logic [63:0] transmission_read_data;
  logic [29:0] laplacian_rows;
  logic [14:0] sum_intensity;
  logic [14:0] sum_transmission;
  logic [24:0] sum_square;
  logic [24:0] sum_product;
  logic signed [15:0] coefficient_a;
  logic signed [15:0] coefficient_b;

  line_memory u_mem_trn (
    .clk(clk),
    .read_enable(transmission_read),
    .write_enable(transmission_write),
    .address(transmission_address),
    .write_data(transmission_write_data),
    .read_data(transmission_read_data)
  );

  box_moments u_box_moments (
    .stage_clock(stage_clock[10:0]),
    .product_clock(product_clock),
    .sum_clock(sum_clock),
    .stage_active(stage_active[5:4]),
    .phase(moments_phase),
    .beat_column(beat_column),
    .beat_row(beat_row),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .intensity_rows(intensity_read_data[59:10]),
    .transmission(transmission),
    .memory_read(transmission_read),
    .memory_write(transmission_write),
    .memory_address(transmission_address),
    .memory_write_data(transmission_write_data),
    .memory_read_data(transmission_read_data),
    .laplacian_rows(laplacian_rows),
    .sum_intensity(sum_intensity),
    .sum_transmission(sum_transmission),
    .sum_square(sum_square),
    .sum_product(sum_product)
  );

  coefficient_divider u_coefficient_divider (
    .clk(clk),
    .stage_clock(stage_clock[23:10]),
    .divider_clock(coefficient_clock),
    .stage_active(stage_active[19:10]),
    .frame_start(first_pipe[10]),
    .cfg_epsilon(cfg_epsilon),
    .sum_intensity(sum_intensity),
    .sum_transmission(sum_transmission),
    .sum_square(sum_square),
    .sum_product(sum_product),
    .coefficient_a(coefficient_a),
    .coefficient_b(coefficient_b)
  );

  // Stage C
  logic coefficient_read;
  logic coefficient_write;
  logic [9:0] coefficient_address;
  logic [63:0] near_write_data;
  logic [63:0] far_write_data;
  logic [63:0] near_read_data;
  logic [63:0] far_read_data;
  logic signed [32:0] refined_sum;
  logic [9:0] centre_intensity;
  logic signed [14:0] laplacian;

  line_memory u_mem_coef0 (
    .clk(clk),
    .read_enable(coefficient_read),
    .write_enable(coefficient_write),
    .address(coefficient_address),
    .write_data(near_write_data),
    .read_data(near_read_data)
  );

  line_memory u_mem_coef1 (
    .clk(clk),
    .read_enable(coefficient_read),
    .write_enable(coefficient_write),
    .address(coefficient_address),
    .write_data(far_write_data),
    .read_data(far_read_data)
  );

  coefficient_filter u_coefficient_filter (
    .clk(clk),
    .reset_n(reset_n),
    .stage_clock(stage_clock[29:9]),
    .stage_active(stage_active[25:24]),
    .phase(filter_phase),
    .beat_valid(valid_pipe[24]),
    .beat_first(first_pipe[24]),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .laplacian_rows(laplacian_rows),
    .coefficient_a(coefficient_a),
    .coefficient_b(coefficient_b),
    .memory_read(coefficient_read),
    .memory_write(coefficient_write),
    .memory_address(coefficient_address),
    .memory_write_data_near(near_write_data),
    .memory_write_data_far(far_write_data),
    .memory_read_data_near(near_read_data),
    .memory_read_data_far(far_read_data),
    .refined_sum(refined_sum),
    .centre_intensity(centre_intensity),
    .laplacian(laplacian)
  );

  scatter_inverter u_scatter_inverter (
    .clk(clk),
    .stage_clock(stage_clock[37:28]),
    .divider_clock(recovery_clock),
    .stage_arrival({stage_active[35], stage_active[33], stage_active[31]}),
    .frame_start({first_pipe[36], first_pipe[29], first_pipe[27]}),
    .airlight(airlight),
    .cfg_t0(cfg_t0),
    .cfg_w_min(cfg_w_min),
    .refined_sum(refined_sum),
    .centre_intensity(centre_intensity),
    .laplacian(laplacian),
    .recovered(recovered),
    .weight(weight)
  );

endmodule
