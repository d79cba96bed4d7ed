// Two-cycle radix-4 divider

module radix4_divider #(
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

  // An operand spends two cycles in the register of each stage. In the
  // first, the stage steps it back into its own register, and in the second
  // it steps it into the next register. stage_arrival[s] marks the cycle in
  // which the stage before loads register s, and the clock must run in it.
  // The first step is radix-2, because the quotient width is odd, and that
  // cycle forms 3d.
  localparam int STAGES = (QUOTIENT_WIDTH + 1) / 4;
  localparam int WIDTH = DIVISOR_WIDTH;
  localparam int HIGH_WIDTH = DIVIDEND_WIDTH - QUOTIENT_WIDTH;

  // Check the widths
  if (QUOTIENT_WIDTH % 4 != 3) begin : gen_quotient_check
    $error("radix4_divider: quotient width must be 4k+3");
  end

  if (HIGH_WIDTH > DIVISOR_WIDTH) begin : gen_dividend_check
    $error("radix4_divider: dividend too wide");
  end

  logic [WIDTH-1:0] partial [STAGES+1];
  logic [QUOTIENT_WIDTH-1:0] bits [STAGES+1];
  logic [WIDTH-1:0] single [STAGES+1];
  logic [WIDTH+1:0] triple [STAGES+1];
  logic overflow [STAGES+1];
  logic [WIDTH-1:0] partial_out [STAGES+1];
  logic [QUOTIENT_WIDTH-1:0] bits_out [STAGES+1];
  logic [WIDTH+1:0] triple_out [STAGES+1];
  logic overflow_out [STAGES+1];

  // Retire two quotient bits against d, 2d and 3d
  function automatic logic [WIDTH+1:0] radix4(input logic [WIDTH-1:0] remainder, input logic [1:0] next,
                                              input logic [WIDTH-1:0] d, input logic [WIDTH+1:0] d3);
    logic [WIDTH+1:0] window;
    logic [WIDTH+2:0] minus1;
    logic [WIDTH+2:0] minus2;
    logic [WIDTH+2:0] minus3;
    window = {remainder, next};
    minus1 = {1'b0, window} - {3'b000, d};
    minus2 = {1'b0, window} - {2'b00, d, 1'b0};
    minus3 = {1'b0, window} - {1'b0, d3};
    if (!minus3[WIDTH+2]) begin
      return {minus3[WIDTH-1:0], 2'd3};
    end else if (!minus2[WIDTH+2]) begin
      return {minus2[WIDTH-1:0], 2'd2};
    end else if (!minus1[WIDTH+2]) begin
      return {minus1[WIDTH-1:0], 2'd1};
    end else begin
      return {window[WIDTH-1:0], 2'd0};
    end
  endfunction

  // Register the operands
  always_ff @(posedge clk) begin
    partial[0] <= WIDTH'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
    bits[0] <= dividend[QUOTIENT_WIDTH-1:0];
    single[0] <= divisor;
  end

  assign triple[0] = '0;
  assign overflow[0] = 1'b0;

  // Take the top bit, three times the divisor and the overflow
  logic [WIDTH:0] head_window;
  logic [WIDTH+1:0] head_trial;
  logic head_bit;

  assign head_window = {partial[0], bits[0][QUOTIENT_WIDTH-1]};
  assign head_trial = {1'b0, head_window} - {2'b00, single[0]};
  assign head_bit = !head_trial[WIDTH+1];
  assign partial_out[0] = head_bit ? head_trial[WIDTH-1:0] : head_window[WIDTH-1:0];
  assign bits_out[0] = {bits[0][QUOTIENT_WIDTH-2:0], head_bit};
  assign triple_out[0] = {2'b00, single[0]} + {1'b0, single[0], 1'b0};
  assign overflow_out[0] = {1'b0, partial[0]} >= {1'b0, single[0]};

  for (genvar s = 1; s <= STAGES; s++) begin : gen_stage
    logic [WIDTH+1:0] step;

    // Step the operand in this register
    assign step = radix4(partial[s], bits[s][QUOTIENT_WIDTH-1 -: 2], single[s], triple[s]);
    assign partial_out[s] = step[WIDTH+1:2];
    assign bits_out[s] = {bits[s][QUOTIENT_WIDTH-3:0], step[1:0]};
    assign triple_out[s] = triple[s];
    assign overflow_out[s] = overflow[s];

    // Copy the second-cycle flag for each field
    // The flag selects every bit of the register, so it is kept in separate
    // registers to bound each fanout. The keep attribute stops their merge.
    logic [5:0] own;

    for (genvar g = 0; g < 6; g++) begin : own_copy
      (* keep *) always_ff @(posedge clk) begin
        own[g] <= stage_arrival[s];
      end
    end

    // Load from the stage before, or step in place
    // The last register saturates, which covers a zero divisor.
    always_ff @(posedge clk) begin
      partial[s][WIDTH-1:WIDTH/2] <= own[0] ? partial_out[s][WIDTH-1:WIDTH/2] : partial_out[s-1][WIDTH-1:WIDTH/2];
      partial[s][WIDTH/2-1:0] <= own[1] ? partial_out[s][WIDTH/2-1:0] : partial_out[s-1][WIDTH/2-1:0];
      if (s == STAGES && (own[2] ? overflow_out[s] : overflow_out[s-1])) begin
        bits[s] <= '1;
      end else begin
        bits[s] <= own[2] ? bits_out[s] : bits_out[s-1];
      end
      overflow[s] <= own[2] ? overflow_out[s] : overflow_out[s-1];
      single[s] <= own[3] ? single[s] : single[s-1];
      triple[s][WIDTH+1:WIDTH/2] <= own[4] ? triple_out[s][WIDTH+1:WIDTH/2] : triple_out[s-1][WIDTH+1:WIDTH/2];
      triple[s][WIDTH/2-1:0] <= own[5] ? triple_out[s][WIDTH/2-1:0] : triple_out[s-1][WIDTH/2-1:0];
    end
  end

  assign quotient = bits[STAGES];

endmodule
