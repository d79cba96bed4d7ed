// Pipelined restoring divider

module pipeline_divider #(
  parameter int DIVIDEND_WIDTH = 40,
  parameter int DIVISOR_WIDTH = 30,
  parameter int QUOTIENT_WIDTH = 15
) (
  input  logic clk,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0] divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int STAGES = (QUOTIENT_WIDTH + 1) / 2;
  localparam int STEPS = 2 * STAGES;
  localparam int REMAINDER_WIDTH = QUOTIENT_WIDTH + DIVISOR_WIDTH + 1;
  localparam int PAD_WIDTH = REMAINDER_WIDTH - DIVIDEND_WIDTH;

  logic [REMAINDER_WIDTH-1:0] remainder [STAGES+1];
  logic [DIVISOR_WIDTH-1:0] divisor_stage [STAGES+1];
  logic [QUOTIENT_WIDTH-1:0] quotient_stage [STAGES+1];
  logic overflow_stage [STAGES+1];

  // Register the operands
  always_ff @(posedge clk) begin
    remainder[0] <= {{PAD_WIDTH{1'b0}}, dividend};
    divisor_stage[0] <= divisor;
  end

  assign quotient_stage[0] = '0;

  // Saturate when dividend >= divisor * 2**QUOTIENT_WIDTH, which covers a zero divisor
  assign overflow_stage[0] = remainder[0][REMAINDER_WIDTH-1:QUOTIENT_WIDTH] >= {1'b0, divisor_stage[0]};

  // Retire two quotient bits a stage
  for (genvar s = 0; s < STAGES; s++) begin : gen_stage
    localparam int HIGH_BIT = STEPS - 1 - 2 * s;
    localparam int LOW_BIT = HIGH_BIT - 1;

    logic [REMAINDER_WIDTH-1:0] middle;
    logic [REMAINDER_WIDTH-1:0] result;
    logic [QUOTIENT_WIDTH-1:0] bits;

    if (HIGH_BIT < QUOTIENT_WIDTH) begin : gen_high
      logic [DIVISOR_WIDTH+1:0] trial;

      always_comb begin
        trial = {1'b0, remainder[s][HIGH_BIT +: DIVISOR_WIDTH+1]} - {2'b00, divisor_stage[s]};
        middle = remainder[s];
        bits = quotient_stage[s];
        if (!trial[DIVISOR_WIDTH+1]) begin
          middle[HIGH_BIT +: DIVISOR_WIDTH+1] = trial[DIVISOR_WIDTH:0];
          bits[HIGH_BIT] = 1'b1;
        end
      end
    end else begin : gen_skip
      assign middle = remainder[s];
      assign bits = quotient_stage[s];
    end

    logic [DIVISOR_WIDTH+1:0] trial_low;
    logic [QUOTIENT_WIDTH-1:0] bits_low;

    always_comb begin
      trial_low = {1'b0, middle[LOW_BIT +: DIVISOR_WIDTH+1]} - {2'b00, divisor_stage[s]};
      result = middle;
      bits_low = bits;
      if (!trial_low[DIVISOR_WIDTH+1]) begin
        result[LOW_BIT +: DIVISOR_WIDTH+1] = trial_low[DIVISOR_WIDTH:0];
        bits_low[LOW_BIT] = 1'b1;
      end
    end

    if (s == STAGES - 1) begin : gen_last
      always_ff @(posedge clk) begin
        quotient_stage[s+1] <= overflow_stage[s] ? {QUOTIENT_WIDTH{1'b1}} : bits_low;
      end
      assign remainder[s+1] = '0;
      assign divisor_stage[s+1] = '0;
      assign overflow_stage[s+1] = 1'b0;
    end else begin : gen_inner
      always_ff @(posedge clk) begin
        remainder[s+1] <= result;
        divisor_stage[s+1] <= divisor_stage[s];
        quotient_stage[s+1] <= bits_low;
        overflow_stage[s+1] <= overflow_stage[s];
      end
    end
  end

  assign quotient = quotient_stage[STAGES];

endmodule
