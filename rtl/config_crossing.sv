// Configuration and status crossing

module config_crossing
  import compositor_pkg::*;
(
  input  logic clk,
  input  logic pixel_sync_reset_n,
  input  logic pixel_both_reset_n,
  input  logic [STATUS_BITS-2:0] status,
  output logic [CONFIG_BITS-1:0] pending,

  input  logic ring_clk,
  input  logic ring_reset_n,
  input  logic ring_both_reset_n,
  input  logic [CONFIG_BITS-1:0] hold,
  input  logic config_request,
  output logic config_acknowledge_ring,
  output logic [STATUS_BITS-2:0] ring_status
);

  logic config_request_pixel;
  logic config_acknowledge;
  logic status_request;
  logic status_request_ring;
  logic status_acknowledge;
  logic status_acknowledge_pixel;
  logic [STATUS_BITS-2:0] snapshot;
  logic config_copy;
  logic status_take;
  logic status_copy;

  // Synchronize the four toggles
  synchronizer u_config_request_sync (
    .clk(clk),
    .reset_n(pixel_both_reset_n),
    .data_in(config_request),
    .data_out(config_request_pixel)
  );

  synchronizer u_config_acknowledge_sync (
    .clk(ring_clk),
    .reset_n(ring_both_reset_n),
    .data_in(config_acknowledge),
    .data_out(config_acknowledge_ring)
  );

  synchronizer u_status_request_sync (
    .clk(ring_clk),
    .reset_n(ring_both_reset_n),
    .data_in(status_request),
    .data_out(status_request_ring)
  );

  synchronizer u_status_acknowledge_sync (
    .clk(clk),
    .reset_n(pixel_both_reset_n),
    .data_in(status_acknowledge),
    .data_out(status_acknowledge_pixel)
  );

  // Copy the hold register and acknowledge in one edge. The synchronously
  // asserted reset keeps a falling rst_n from splitting the copy from its
  // acknowledge.
  assign config_copy = pixel_sync_reset_n && (config_request_pixel != config_acknowledge);

  always_ff @(posedge clk or negedge pixel_both_reset_n) begin
    if (!pixel_both_reset_n) begin
      pending <= default_config();
      config_acknowledge <= 1'b0;
    end else if (config_copy) begin
      pending <= hold;
      config_acknowledge <= !config_acknowledge;
    end
  end

  // Snapshot the status when none is in flight
  assign status_take = pixel_sync_reset_n && (status_request == status_acknowledge_pixel);

  always_ff @(posedge clk or negedge pixel_both_reset_n) begin
    if (!pixel_both_reset_n) begin
      status_request <= 1'b0;
    end else if (status_take) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge clk) begin
    if (status_take) begin
      snapshot <= status;
    end
  end

  // Copy the snapshot into the ring domain
  assign status_copy = ring_reset_n && (status_request_ring != status_acknowledge);

  always_ff @(posedge ring_clk or negedge ring_both_reset_n) begin
    if (!ring_both_reset_n) begin
      status_acknowledge <= 1'b0;
    end else if (status_copy) begin
      status_acknowledge <= !status_acknowledge;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_status <= '0;
    end else if (status_copy) begin
      ring_status <= snapshot;
    end
  end

endmodule
