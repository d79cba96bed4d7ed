// Fusion normalizer

module fusion_normalizer
  import compositor_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic tag_valid,
  input  logic tag_frame,
  input  logic tag_line,
  input  logic tag_start,
  input  logic [2:0] lane_enable,

  input  logic [11:0] recovered0,
  input  logic [11:0] recovered1,
  input  logic [11:0] recovered2,
  input  logic [13:0] weight0,
  input  logic [13:0] weight1,
  input  logic [13:0] weight2,

  output logic fused_valid,
  output logic fused_frame,
  output logic fused_line,
  output logic [11:0] fused_pixel
);

  localparam int QUOTIENT_BITS = 12;
  localparam int DIVIDE_LATENCY = divider_latency(QUOTIENT_BITS);
  localparam int TAG_STAGES = LANE_LATENCY + FUSION_LATENCY - 1;
  localparam int LAST = TAG_STAGES - 1;
  localparam int ARRIVAL = LANE_LATENCY - 1;

  logic [TAG_STAGES-1:0] valid_delay;
  logic [TAG_STAGES-1:0] frame_delay;
  logic [TAG_STAGES-1:0] line_delay;
  logic [LANE_LATENCY-1:0] start_delay;
  logic [DIVIDE_LATENCY-1:0] zero_delay;
  logic [2:0] enable;

  logic [25:0] product0;
  logic [25:0] product1;
  logic [27:0] numerator;
  logic [15:0] denominator;
  logic [QUOTIENT_BITS-1:0] quotient;

  // Delay the tag to the lane outputs and beyond
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_delay <= '0;
      frame_delay <= '0;
      line_delay <= '0;
      start_delay <= '0;
      zero_delay <= '0;
      enable <= '0;
    end else begin
      valid_delay <= {valid_delay[TAG_STAGES-2:0], tag_valid};
      frame_delay <= {frame_delay[TAG_STAGES-2:0], tag_frame};
      line_delay <= {line_delay[TAG_STAGES-2:0], tag_line};
      start_delay <= {start_delay[LANE_LATENCY-2:0], tag_start};
      zero_delay <= {zero_delay[DIVIDE_LATENCY-2:0], denominator == '0};

      // Latch the lane enables at frame start
      if (start_delay[ARRIVAL]) begin
        enable <= lane_enable;
      end
    end
  end

  // Mask the weights of disabled lanes
  logic [13:0] term0;
  logic [13:0] term1;
  logic [13:0] term2;

  assign term0 = enable[0] ? weight0 : '0;
  assign term1 = enable[1] ? weight1 : '0;
  assign term2 = enable[2] ? weight2 : '0;

  // Weigh lanes 0 and 1 as the beat arrives
  // The second multiplier takes lane 2 in the cycle after, while the lane
  // outputs still hold the beat, because the next beat reaches them two
  // cycles later at the earliest.
  logic second_cycle;
  logic [13:0] shared_weight;
  logic [11:0] shared_recovered;
  logic [25:0] shared_product;

  assign second_cycle = valid_delay[ARRIVAL+1];
  assign shared_weight = second_cycle ? term2 : term1;
  assign shared_recovered = second_cycle ? recovered2 : recovered1;
  assign shared_product = shared_weight * shared_recovered;

  always_ff @(posedge clk) begin
    product0 <= term0 * recovered0;
    product1 <= shared_product;
  end

  // Sum numerator and denominator with lane 2
  always_ff @(posedge clk) begin
    numerator <= 28'(product0) + 28'(product1) + 28'(shared_product);
    denominator <= 16'(term0) + 16'(term1) + 16'(term2);
  end

  // Divide over two cycles a stage
  shared_divider #(
    .DIVIDEND_WIDTH(28),
    .DIVISOR_WIDTH(16),
    .QUOTIENT_WIDTH(QUOTIENT_BITS)
  ) u_divider (
    .clk(clk),
    .stage_arrival({valid_delay[ARRIVAL+7], valid_delay[ARRIVAL+5], valid_delay[ARRIVAL+3]}),
    .dividend(numerator),
    .divisor(denominator),
    .quotient(quotient)
  );

  // Register the outputs, zero between beats
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fused_valid <= 1'b0;
      fused_frame <= 1'b0;
      fused_line <= 1'b0;
      fused_pixel <= '0;
    end else begin
      fused_valid <= valid_delay[LAST];
      fused_frame <= frame_delay[LAST];
      fused_line <= line_delay[LAST];
      if (valid_delay[LAST] && !zero_delay[DIVIDE_LATENCY-1]) begin
        fused_pixel <= quotient;
      end else begin
        fused_pixel <= '0;
      end
    end
  end

endmodule
