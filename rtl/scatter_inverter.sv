// Scatter inversion and contrast weight of stage C

module scatter_inverter (
  input  logic clk,
  input  logic [37:28] stage_clock,
  input  logic divider_clock,
  input  logic [3:1] stage_arrival,
  input  logic [2:0] frame_start,
  input  logic [9:0] airlight,
  input  logic [9:0] cfg_t0,
  input  logic [7:0] cfg_w_min,
  input  logic signed [32:0] refined_sum,
  input  logic [9:0] centre_intensity,
  input  logic signed [14:0] laplacian,
  output logic [11:0] recovered,
  output logic [13:0] weight
);

  // Take the frame parameters where they are used
  // Bits of frame_start mark the first beat in cycles 27, 29 and 36.
  logic [9:0] airlight_early;
  logic [9:0] airlight_late;
  logic [7:0] weight_floor;
  logic [9:0] transmission_floor;

  always_ff @(posedge clk) begin
    if (frame_start[0]) begin
      airlight_early <= airlight;
      weight_floor <= (cfg_w_min == 8'd0) ? 8'd1 : cfg_w_min;
    end
    if (frame_start[1]) begin
      transmission_floor <= (cfg_t0 == 10'd0) ? 10'd1 : cfg_t0;
    end
    if (frame_start[2]) begin
      airlight_late <= airlight;
    end
  end

  // Form the distance from the airlight and the weight
  logic signed [10:0] distance;
  logic [9:0] distance_magnitude;
  logic [13:0] laplacian_magnitude;
  assign distance = $signed({1'b0, centre_intensity}) - $signed({1'b0, airlight_early});
  assign distance_magnitude = distance[10] ? 10'(-distance) : distance[9:0];
  assign laplacian_magnitude = laplacian[14] ? 14'(-laplacian) : laplacian[13:0];

  // Carry the sign, the distance and the weight
  // Every register holds its beat for two cycles, because beats are at
  // least two cycles apart, so one register every other cycle is enough.
  logic [9:0] magnitude_late;

  always_ff @(posedge stage_clock[28]) begin
    magnitude_late <= distance_magnitude;
  end

  for (genvar k = 29; k <= 37; k += 2) begin : cycle
    logic below;
    logic [13:0] contrast;

    if (k == 29) begin : gen_load
      always_ff @(posedge stage_clock[28]) begin
        below <= distance[10];
        contrast <= laplacian_magnitude + 14'(weight_floor);
      end
    end else begin : gen_shift
      always_ff @(posedge stage_clock[k-1]) begin
        below <= cycle[k-2].below;
        contrast <= cycle[k-2].contrast;
      end
    end
  end

  // Scale q and floor it at t0
  logic signed [43:0] scaled;
  logic signed [18:0] refined;
  logic [10:0] floored;

  assign scaled = (44'(refined_sum) <<< 10) + (44'(refined_sum) <<< 8) + (44'(refined_sum) <<< 5)
                - 44'(refined_sum);
  assign refined = 19'(scaled >>> 25);

  always_comb begin
    if (refined < $signed({9'd0, transmission_floor})) begin
      floored = {1'b0, transmission_floor};
    end else if (refined > 19'sd1024) begin
      floored = 11'd1024;
    end else begin
      floored = refined[10:0];
    end
  end

  // Divide with a 12-bit quotient
  logic [11:0] quotient;

  shared_divider #(
    .DIVIDEND_WIDTH(20),
    .DIVISOR_WIDTH(11),
    .QUOTIENT_WIDTH(12)
  ) u_divider (
    .clk(divider_clock),
    .stage_arrival(stage_arrival),
    .dividend({magnitude_late, 10'd0}),
    .divisor(floored),
    .quotient(quotient)
  );

  // Step away from the airlight and saturate
  logic [12:0] raised;
  logic [12:0] lowered;

  assign raised = {3'd0, airlight_late} + {1'b0, quotient};
  assign lowered = {3'd0, airlight_late} - {1'b0, quotient};

  always_ff @(posedge stage_clock[37]) begin
    if (cycle[37].below) begin
      recovered <= lowered[12] ? 12'd0 : lowered[11:0];
    end else begin
      recovered <= raised[12] ? 12'd4095 : raised[11:0];
    end
    weight <= cycle[37].contrast;
  end

endmodule
