// Two-cycle radix-2 divider

module shared_divider #(
  parameter int DIVIDEND_WIDTH = 40,
  parameter int DIVISOR_WIDTH = 30,
  parameter int QUOTIENT_WIDTH = 15
) (
  input  logic clk,
  input  logic [(QUOTIENT_WIDTH+1)/4:1] stage_arrival,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0] divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  // An operand spends two cycles in the register of each stage and retires
  // two quotient bits in each, by two radix-2 steps in series. In the first
  // cycle the stage steps it back into its own register, and in the second
  // it steps it into the next register. stage_arrival[s] marks the cycle in
  // which the stage before loads register s, and the clock must run in that
  // cycle and the next. The operand register's own cycle retires the head
  // bits, one for a quotient width of 4k+3 and two for 4k.
  // The partial remainder is kept signed and never restored, so the second
  // step waits only for the sign of the first, not for a restore multiplexer.
  // Each quotient bit still equals the restoring one.
  localparam int STAGES = (QUOTIENT_WIDTH + 1) / 4;
  localparam int HEAD_BITS = QUOTIENT_WIDTH + 2 - 4 * STAGES;
  localparam int WIDTH = DIVISOR_WIDTH;
  localparam int HIGH_WIDTH = DIVIDEND_WIDTH - QUOTIENT_WIDTH;

  // Check the widths
  if (HEAD_BITS < 1 || HEAD_BITS > 2) begin : gen_quotient_check
    $error("shared_divider: quotient width must be 4k or 4k+3");
  end

  if (HIGH_WIDTH > DIVISOR_WIDTH) begin : gen_dividend_check
    $error("shared_divider: dividend too wide");
  end

  logic [WIDTH:0] partial [STAGES+1];
  logic [QUOTIENT_WIDTH-1:0] bits [STAGES+1];
  logic [WIDTH-1:0] single [STAGES+1];
  logic overflow [STAGES+1];
  logic [WIDTH:0] partial_out [STAGES+1];
  logic [QUOTIENT_WIDTH-1:0] bits_out [STAGES+1];
  logic overflow_out [STAGES+1];

  // Retire one quotient bit, adding or subtracting d by the sign
  function automatic logic [WIDTH+1:0] radix2(input logic [WIDTH:0] remainder, input logic next,
                                              input logic [WIDTH-1:0] d);
    logic [WIDTH+1:0] window;
    logic [WIDTH+1:0] operand;
    logic [WIDTH+1:0] sum;
    window = {remainder, next};
    operand = remainder[WIDTH] ? {2'b00, d} : ~{2'b00, d};
    sum = window + operand + (WIDTH+2)'(!remainder[WIDTH]);
    return {sum[WIDTH:0], !sum[WIDTH+1]};
  endfunction

  // Retire two quotient bits by two steps in series
  function automatic logic [WIDTH+2:0] radix2_pair(input logic [WIDTH:0] remainder, input logic [1:0] next,
                                                   input logic [WIDTH-1:0] d);
    logic [WIDTH+1:0] first;
    logic [WIDTH+1:0] second;
    first = radix2(remainder, next[1], d);
    second = radix2(first[WIDTH+1:1], next[0], d);
    return {second[WIDTH+1:1], first[0], second[0]};
  endfunction

  // Register the operands
  always_ff @(posedge clk) begin
    partial[0] <= (WIDTH+1)'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
    bits[0] <= dividend[QUOTIENT_WIDTH-1:0];
    single[0] <= divisor;
  end

  assign overflow[0] = 1'b0;

  // Take the head bits and the overflow
  if (HEAD_BITS == 1) begin : gen_head_single
    logic [WIDTH+1:0] head;

    assign head = radix2(partial[0], bits[0][QUOTIENT_WIDTH-1], single[0]);
    assign partial_out[0] = head[WIDTH+1:1];
    assign bits_out[0] = {bits[0][QUOTIENT_WIDTH-2:0], head[0]};
  end else begin : gen_head_pair
    logic [WIDTH+2:0] head;

    assign head = radix2_pair(partial[0], bits[0][QUOTIENT_WIDTH-1 -: 2], single[0]);
    assign partial_out[0] = head[WIDTH+2:2];
    assign bits_out[0] = {bits[0][QUOTIENT_WIDTH-3:0], head[1:0]};
  end

  assign overflow_out[0] = partial[0][WIDTH-1:0] >= single[0];

  for (genvar s = 1; s <= STAGES; s++) begin : gen_stage
    logic [WIDTH+2:0] step;

    // Step the operand in this register
    assign step = radix2_pair(partial[s], bits[s][QUOTIENT_WIDTH-1 -: 2], single[s]);
    assign partial_out[s] = step[WIDTH+2:2];
    assign bits_out[s] = {bits[s][QUOTIENT_WIDTH-3:0], step[1:0]};
    assign overflow_out[s] = overflow[s];

    // Copy the second-cycle flag for each field
    // The flag selects every bit of the register, so it is kept in separate
    // registers to bound each fanout. The keep attribute stops their merge.
    logic [3:0] own;

    for (genvar g = 0; g < 4; g++) begin : own_copy
      (* keep *) always_ff @(posedge clk) begin
        own[g] <= stage_arrival[s];
      end
    end

    // Load from the stage before, or step in place
    // The last register saturates, which covers a zero divisor.
    always_ff @(posedge clk) begin
      partial[s][WIDTH:WIDTH/2] <= own[0] ? partial_out[s][WIDTH:WIDTH/2] : partial_out[s-1][WIDTH:WIDTH/2];
      partial[s][WIDTH/2-1:0] <= own[1] ? partial_out[s][WIDTH/2-1:0] : partial_out[s-1][WIDTH/2-1:0];
      if (s == STAGES && (own[2] ? overflow_out[s] : overflow_out[s-1])) begin
        bits[s] <= '1;
      end else begin
        bits[s] <= own[2] ? bits_out[s] : bits_out[s-1];
      end
      overflow[s] <= own[2] ? overflow_out[s] : overflow_out[s-1];
      single[s] <= own[3] ? single[s] : single[s-1];
    end
  end

  assign quotient = bits[STAGES];

endmodule
