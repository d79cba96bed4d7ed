// Airlight and its reciprocal

module airlight_estimator (
  input  logic clk,
  input  logic reset_n,
  input  logic frame_start,
  input  logic cfg_enable,
  input  logic cfg_use_fixed,
  input  logic [7:0] cfg_omega,
  input  logic [9:0] cfg_fixed_airlight,
  input  logic [9:0] dark,
  input  logic dark_inside,
  output logic [9:0] airlight,
  output logic [27:0] omega_reciprocal
);

  localparam logic [4:0] DIVIDE_STEPS = 5'd21;
  localparam logic [4:0] MULTIPLY_STEPS = 5'd8;

  logic fresh;
  logic previous_disabled;
  logic [9:0] frame_maximum;
  logic [9:0] fixed_airlight;
  logic [9:0] measured_airlight;
  logic use_fixed;

  assign fixed_airlight = (cfg_fixed_airlight == 10'd0) ? 10'd1 : cfg_fixed_airlight;
  assign measured_airlight = (frame_maximum == 10'd0) ? 10'd1 : frame_maximum;
  assign use_fixed = cfg_use_fixed || fresh || previous_disabled;

  // Choose the airlight at the frame start
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fresh <= 1'b1;
      previous_disabled <= 1'b0;
      airlight <= 10'd0;
    end else if (frame_start) begin
      fresh <= 1'b0;
      previous_disabled <= !cfg_enable;
      airlight <= use_fixed ? fixed_airlight : measured_airlight;
    end
  end

  // Track the frame maximum of the dark channel
  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_maximum <= 10'd0;
    end else if (dark_inside && dark > frame_maximum) begin
      frame_maximum <= dark;
    end
  end

  // Sequence the divide and the omega product
  logic dividing;
  logic multiplying;
  logic [4:0] step;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dividing <= 1'b0;
      multiplying <= 1'b0;
      step <= 5'd0;
    end else if (frame_start) begin
      dividing <= 1'b1;
      multiplying <= 1'b0;
      step <= 5'd0;
    end else if (dividing) begin
      step <= (step == DIVIDE_STEPS - 5'd1) ? 5'd0 : step + 5'd1;
      dividing <= step != DIVIDE_STEPS - 5'd1;
      multiplying <= step == DIVIDE_STEPS - 5'd1;
    end else if (multiplying) begin
      step <= step + 5'd1;
      multiplying <= step != MULTIPLY_STEPS - 5'd1;
    end
  end

  // Divide 2**20 by the airlight, one quotient bit a cycle
  logic [9:0] remainder;
  logic [10:0] shifted;
  logic [10:0] trial;
  logic [20:0] reciprocal;

  assign shifted = {remainder, step == 5'd0};
  assign trial = shifted - {1'b0, airlight};

  // Multiply by omega, one bit a cycle
  logic [27:0] multiplicand;
  logic [7:0] multiplier;
  logic [27:0] accumulator;
  logic [27:0] accumulator_next;

  assign accumulator_next = multiplier[0] ? accumulator + multiplicand : accumulator;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      remainder <= 10'd0;
      multiplier <= cfg_omega;
    end else if (dividing) begin
      remainder <= trial[10] ? shifted[9:0] : trial[9:0];
      reciprocal <= {reciprocal[19:0], !trial[10]};
      multiplicand <= {7'd0, reciprocal[19:0], !trial[10]};
      accumulator <= 28'd0;
    end else if (multiplying) begin
      accumulator <= accumulator_next;
      multiplicand <= {multiplicand[26:0], 1'b0};
      multiplier <= {1'b0, multiplier[7:1]};
      if (step == MULTIPLY_STEPS - 5'd1) begin
        omega_reciprocal <= accumulator_next;
      end
    end
  end

endmodule
