// Slice compositor top

module slice_compositor
  import compositor_pkg::*;
(
  input  logic clk,
  // rst_n also feeds a plain synchronizer, which gives the handshake a
  // synchronously asserted reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic pix_valid,
  input  logic pix_frame,
  input  logic pix_line,
  input  logic [9:0] pix_slice0,
  input  logic [9:0] pix_slice1,
  input  logic [9:0] pix_slice2,

  output logic fused_valid,
  output logic fused_frame,
  output logic fused_line,
  output logic [11:0] fused_pixel,

  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in,
  input  logic ring_shift,
  input  logic ring_update,
  output logic ring_out,

  input  logic scan_en,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out
);

  logic reset_n;
  logic pixel_sync_reset_n;
  logic pixel_both_reset_n;
  logic ring_reset_n;
  logic ring_both_reset_n;
  logic both_reset_in_n;

  logic [CONFIG_BITS-1:0] hold;
  logic [CONFIG_BITS-1:0] pending;
  logic config_request;
  logic config_acknowledge_ring;
  logic [STATUS_BITS-2:0] status;
  logic [STATUS_BITS-2:0] ring_status;

  logic beat_valid;
  logic beat_first;
  logic [COLUMN_WIDTH-1:0] beat_column;
  logic [ROW_WIDTH-1:0] beat_row;
  logic [2:0][9:0] beat_intensity;
  logic tag_valid;
  logic tag_frame;
  logic tag_line;

  logic [COLUMN_WIDTH-1:0] width;
  logic [ROW_WIDTH-1:0] height;
  logic [7:0] w_min;
  logic [2:0][LANE_FIELD_BITS-1:0] lane_config;
  logic [2:0] lane_enable;

  logic [15:0] frame_count;
  logic line_error;
  logic frame_error;
  logic extra_error;
  logic cadence_error;

  logic [2:0][11:0] recovered;
  logic [2:0][13:0] weight;
  logic [2:0][9:0] airlight;

  // Synchronize the pixel reset
  reset_synchronizer u_pixel_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(scan_mode),
    .reset_out_n(reset_n)
  );

  synchronizer u_pixel_sync_reset (
    .clk(clk),
    .reset_n(pixel_both_reset_n),
    .data_in(rst_n),
    .data_out(pixel_sync_reset_n)
  );

  // Synchronize the ring reset
  synchronizer u_ring_sync_reset (
    .clk(ring_clk),
    .reset_n(ring_both_reset_n),
    .data_in(ring_rst_n),
    .data_out(ring_reset_n)
  );

  // Combine the resets for the handshakes
  assign both_reset_in_n = rst_n || ring_rst_n;

  reset_synchronizer u_pixel_both_reset (
    .clk(clk),
    .reset_in_n(both_reset_in_n),
    .test_mode(scan_mode),
    .reset_out_n(pixel_both_reset_n)
  );

  reset_synchronizer u_ring_both_reset (
    .clk(ring_clk),
    .reset_in_n(both_reset_in_n),
    .test_mode(scan_mode),
    .reset_out_n(ring_both_reset_n)
  );

  // Carry the configuration and status
  config_ring u_ring (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .both_reset_n(ring_both_reset_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .status(ring_status),
    .config_acknowledge(config_acknowledge_ring),
    .config_request(config_request),
    .hold(hold)
  );

  // Gather the status word
  always_comb begin
    status[ST_AIRLIGHT0 +: 10] = airlight[0];
    status[ST_AIRLIGHT0 + 10 +: 10] = airlight[1];
    status[ST_AIRLIGHT0 + 20 +: 10] = airlight[2];
    status[ST_FRAME_COUNT +: 16] = frame_count;
    status[ST_LINE_ERROR] = line_error;
    status[ST_FRAME_ERROR] = frame_error;
    status[ST_EXTRA_ERROR] = extra_error;
    status[ST_CADENCE_ERROR] = cadence_error;
  end

  config_crossing u_crossing (
    .clk(clk),
    .pixel_sync_reset_n(pixel_sync_reset_n),
    .pixel_both_reset_n(pixel_both_reset_n),
    .status(status),
    .pending(pending),
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_both_reset_n(ring_both_reset_n),
    .hold(hold),
    .config_request(config_request),
    .config_acknowledge_ring(config_acknowledge_ring),
    .ring_status(ring_status)
  );

  // Take in the pixel beats
  input_stage u_input (
    .clk(clk),
    .reset_n(reset_n),
    .pix_valid(pix_valid),
    .pix_frame(pix_frame),
    .pix_line(pix_line),
    .pix_slice0(pix_slice0),
    .pix_slice1(pix_slice1),
    .pix_slice2(pix_slice2),
    .pending(pending),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_column(beat_column),
    .beat_row(beat_row),
    .beat_intensity0(beat_intensity[0]),
    .beat_intensity1(beat_intensity[1]),
    .beat_intensity2(beat_intensity[2]),
    .tag_valid(tag_valid),
    .tag_frame(tag_frame),
    .tag_line(tag_line),
    .width(width),
    .height(height),
    .w_min(w_min),
    .lane_config(lane_config),
    .frame_count(frame_count),
    .line_error(line_error),
    .frame_error(frame_error),
    .extra_error(extra_error),
    .cadence_error(cadence_error)
  );

  // Run the three lanes
  slice_lane u_lane0 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_column(beat_column),
    .beat_row(beat_row),
    .beat_intensity(beat_intensity[0]),
    .cfg_enable(lane_config[0][LF_ENABLE]),
    .cfg_use_fixed(lane_config[0][LF_USE_FIXED]),
    .cfg_omega(lane_config[0][LF_OMEGA +: 8]),
    .cfg_t0(lane_config[0][LF_T0 +: 10]),
    .cfg_epsilon(lane_config[0][LF_EPSILON +: 16]),
    .cfg_fixed_airlight(lane_config[0][LF_FIXED_AIRLIGHT +: 10]),
    .cfg_w_min(w_min),
    .cfg_width(width),
    .cfg_height(height),
    .recovered(recovered[0]),
    .weight(weight[0]),
    .airlight(airlight[0])
  );

  slice_lane u_lane1 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_column(beat_column),
    .beat_row(beat_row),
    .beat_intensity(beat_intensity[1]),
    .cfg_enable(lane_config[1][LF_ENABLE]),
    .cfg_use_fixed(lane_config[1][LF_USE_FIXED]),
    .cfg_omega(lane_config[1][LF_OMEGA +: 8]),
    .cfg_t0(lane_config[1][LF_T0 +: 10]),
    .cfg_epsilon(lane_config[1][LF_EPSILON +: 16]),
    .cfg_fixed_airlight(lane_config[1][LF_FIXED_AIRLIGHT +: 10]),
    .cfg_w_min(w_min),
    .cfg_width(width),
    .cfg_height(height),
    .recovered(recovered[1]),
    .weight(weight[1]),
    .airlight(airlight[1])
  );

  slice_lane u_lane2 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_column(beat_column),
    .beat_row(beat_row),
    .beat_intensity(beat_intensity[2]),
    .cfg_enable(lane_config[2][LF_ENABLE]),
    .cfg_use_fixed(lane_config[2][LF_USE_FIXED]),
    .cfg_omega(lane_config[2][LF_OMEGA +: 8]),
    .cfg_t0(lane_config[2][LF_T0 +: 10]),
    .cfg_epsilon(lane_config[2][LF_EPSILON +: 16]),
    .cfg_fixed_airlight(lane_config[2][LF_FIXED_AIRLIGHT +: 10]),
    .cfg_w_min(w_min),
    .cfg_width(width),
    .cfg_height(height),
    .recovered(recovered[2]),
    .weight(weight[2]),
    .airlight(airlight[2])
  );

  // Fuse the lanes
  assign lane_enable = {lane_config[2][LF_ENABLE], lane_config[1][LF_ENABLE], lane_config[0][LF_ENABLE]};

  fusion_normalizer u_fusion (
    .clk(clk),
    .reset_n(reset_n),
    .tag_valid(tag_valid),
    .tag_frame(tag_frame),
    .tag_line(tag_line),
    .tag_start(beat_first),
    .lane_enable(lane_enable),
    .recovered0(recovered[0]),
    .recovered1(recovered[1]),
    .recovered2(recovered[2]),
    .weight0(weight[0]),
    .weight1(weight[1]),
    .weight2(weight[2]),
    .fused_valid(fused_valid),
    .fused_frame(fused_frame),
    .fused_line(fused_line),
    .fused_pixel(fused_pixel)
  );

  // Tie scan outputs until stitching
  assign scan_out = '0;

endmodule
