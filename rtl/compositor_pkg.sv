// Slice compositor constants

package compositor_pkg;

  // Geometry
  localparam int RADIUS = 2;
  localparam int FLUSH = 3 * RADIUS;
  localparam int COLUMN_WIDTH = 11;
  localparam int ROW_WIDTH = 11;
  localparam int MIN_SIZE = 8;
  localparam int MAX_SIZE = 1024;

  // Pipeline latencies in cycles
  localparam int INPUT_LATENCY = 2;
  localparam int LANE_LATENCY = 38;
  localparam int FUSION_LATENCY = 10;
  localparam int TOTAL_LATENCY = INPUT_LATENCY + LANE_LATENCY + FUSION_LATENCY;

  // Divider latency: operand register plus two quotient bits a cycle
  function automatic int divider_latency(input int quotient_width);
    return (quotient_width + 1) / 2 + 1;
  endfunction

  // Ring layout
  localparam int RING_BITS = 220;
  localparam int STATUS_BITS = 51;
  localparam int CONFIG_BITS = RING_BITS - STATUS_BITS;
  localparam int LANE_FIELD_BITS = 46;

  // Status fields
  localparam int ST_AIRLIGHT0 = 0;
  localparam int ST_FRAME_COUNT = 30;
  localparam int ST_LINE_ERROR = 46;
  localparam int ST_FRAME_ERROR = 47;
  localparam int ST_EXTRA_ERROR = 48;
  localparam int ST_CADENCE_ERROR = 49;
  localparam int ST_UPDATE_REFUSED = 50;

  // Configuration fields, ring bit positions
  localparam int CF_WIDTH = 51;
  localparam int CF_HEIGHT = 62;
  localparam int CF_W_MIN = 73;
  localparam int CF_CLEAR_ERRORS = 81;
  localparam int CF_LANE_BASE = 82;
  localparam int LF_ENABLE = 0;
  localparam int LF_USE_FIXED = 1;
  localparam int LF_OMEGA = 2;
  localparam int LF_T0 = 10;
  localparam int LF_EPSILON = 20;
  localparam int LF_FIXED_AIRLIGHT = 36;

  // Field reset values
  localparam logic [10:0] DEFAULT_WIDTH = 11'd1024;
  localparam logic [10:0] DEFAULT_HEIGHT = 11'd768;
  localparam logic [7:0] DEFAULT_W_MIN = 8'd1;
  localparam logic [7:0] DEFAULT_OMEGA = 8'd230;
  localparam logic [9:0] DEFAULT_T0 = 10'd102;
  localparam logic [15:0] DEFAULT_EPSILON = 16'd100;
  localparam logic [9:0] DEFAULT_FIXED_AIRLIGHT = 10'd1023;

  // Configuration word, ring bits 219 down to 51
  function automatic logic [CONFIG_BITS-1:0] default_config();
    logic [RING_BITS-1:0] ring;
    ring = '0;
    ring[CF_WIDTH +: 11] = DEFAULT_WIDTH;
    ring[CF_HEIGHT +: 11] = DEFAULT_HEIGHT;
    ring[CF_W_MIN +: 8] = DEFAULT_W_MIN;
    for (int lane = 0; lane < 3; lane++) begin
      ring[CF_LANE_BASE + LANE_FIELD_BITS * lane + LF_ENABLE] = 1'b1;
      ring[CF_LANE_BASE + LANE_FIELD_BITS * lane + LF_OMEGA +: 8] = DEFAULT_OMEGA;
      ring[CF_LANE_BASE + LANE_FIELD_BITS * lane + LF_T0 +: 10] = DEFAULT_T0;
      ring[CF_LANE_BASE + LANE_FIELD_BITS * lane + LF_EPSILON +: 16] = DEFAULT_EPSILON;
      ring[CF_LANE_BASE + LANE_FIELD_BITS * lane + LF_FIXED_AIRLIGHT +: 10] = DEFAULT_FIXED_AIRLIGHT;
    end
    return ring[RING_BITS-1:STATUS_BITS];
  endfunction

endpackage
