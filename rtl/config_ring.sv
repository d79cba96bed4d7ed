// Configuration ring

module config_ring
  import compositor_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset_n,
  input  logic both_reset_n,

  input  logic ring_in,
  input  logic ring_shift,
  input  logic ring_update,
  output logic ring_out,

  input  logic [STATUS_BITS-2:0] status,
  input  logic config_acknowledge,
  output logic config_request,
  output logic [CONFIG_BITS-1:0] hold
);

  localparam int CLEAR_BIT = CF_CLEAR_ERRORS;

  logic [RING_BITS-1:0] ring;
  logic update_refused;
  logic outstanding;
  logic commit;
  logic refused_next;

  // Decide the commit
  assign outstanding = config_request != config_acknowledge;

  assign commit = ring_reset_n && ring_update && !outstanding;

  always_comb begin
    if (outstanding) begin
      refused_next = 1'b1;
    end else if (ring[CLEAR_BIT]) begin
      refused_next = 1'b0;
    end else begin
      refused_next = update_refused;
    end
  end

  // Shift, or load the status part
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring <= {default_config(), {STATUS_BITS{1'b0}}};
      update_refused <= 1'b0;
    end else if (ring_update) begin
      ring[ST_UPDATE_REFUSED] <= refused_next;
      ring[ST_UPDATE_REFUSED-1:0] <= status;
      update_refused <= refused_next;
    end else if (ring_shift) begin
      ring <= {ring_in, ring[RING_BITS-1:1]};
    end
  end

  assign ring_out = ring[0];

  // Commit the configuration part
  always_ff @(posedge ring_clk or negedge both_reset_n) begin
    if (!both_reset_n) begin
      hold <= default_config();
      config_request <= 1'b0;
    end else if (commit) begin
      hold <= ring[RING_BITS-1:STATUS_BITS];
      config_request <= !config_request;
    end
  end

endmodule
