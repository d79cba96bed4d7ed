// Guided filter coefficients of stage B

module coefficient_divider (
  input  logic clk,
  input  logic [23:10] stage_clock,
  input  logic divider_clock,
  input  logic [19:10] stage_active,
  input  logic frame_start,
  input  logic [15:0] cfg_epsilon,
  input  logic [14:0] sum_intensity,
  input  logic [14:0] sum_transmission,
  input  logic [24:0] sum_square,
  input  logic [24:0] sum_product,
  output logic signed [15:0] coefficient_a,
  output logic signed [15:0] coefficient_b
);

  // Take 625 epsilon for the frame
  logic [15:0] epsilon;
  logic [25:0] epsilon_term;

  assign epsilon = (cfg_epsilon == 16'd0) ? 16'd1 : cfg_epsilon;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      epsilon_term <= {epsilon, 9'd0} + {3'd0, epsilon, 6'd0} + {4'd0, epsilon, 5'd0}
                    + {5'd0, epsilon, 4'd0} + {10'd0, epsilon};
    end
  end

  // Multiply SI by SI in cycle 10 and by Sp in cycle 11
  logic [14:0] multiplier;
  logic [29:0] shared_product;
  logic [29:0] square;
  logic [29:0] cross_product;

  assign multiplier = stage_active[10] ? sum_intensity : sum_transmission;
  assign shared_product = sum_intensity * multiplier;

  always_ff @(posedge stage_clock[10]) begin
    square <= shared_product;
  end

  // Scale the moments
  logic [29:0] scaled_product;
  logic [30:0] scaled_square;

  always_ff @(posedge stage_clock[11]) begin
    scaled_product <= {sum_product, 4'd0} + {1'b0, sum_product, 3'd0} + {5'd0, sum_product};
    scaled_square <= {1'b0, sum_square, 4'd0} + {2'd0, sum_square, 3'd0} + {6'd0, sum_square}
                   + {5'd0, epsilon_term};
    cross_product <= shared_product;
  end

  // Form the numerator magnitude and the denominator
  // When the cross product is the larger, both operands are inverted, which
  // turns the subtraction around and needs no negation after it.
  logic negative_now;
  logic [29:0] magnitude;
  logic [29:0] denominator;

  assign negative_now = scaled_product < cross_product;
  assign magnitude = (scaled_product ^ {30{negative_now}}) - (cross_product ^ {30{negative_now}});
  assign denominator = 30'(scaled_square - {1'b0, square});

  // Divide with a 15-bit quotient
  logic [14:0] quotient;

  radix4_divider #(
    .DIVIDEND_WIDTH(40),
    .DIVISOR_WIDTH(30),
    .QUOTIENT_WIDTH(15)
  ) u_divider (
    .clk(divider_clock),
    .stage_arrival({stage_active[19], stage_active[17], stage_active[15], stage_active[13]}),
    .dividend({magnitude, 10'd0}),
    .divisor(denominator),
    .quotient(quotient)
  );

  // Carry the sums and the sign past the divider
  // Every register holds its beat for two cycles, because beats are at
  // least two cycles apart, so one register every other cycle is enough.
  for (genvar k = 0; k < 6; k++) begin : delay
    logic [14:0] transmission;
    logic [14:0] intensity;
    logic negative;

    if (k == 0) begin : gen_load
      always_ff @(posedge stage_clock[11]) begin
        transmission <= sum_transmission;
        intensity <= sum_intensity;
      end

      always_ff @(posedge stage_clock[12]) begin
        negative <= negative_now;
      end
    end else begin : gen_shift
      always_ff @(posedge stage_clock[11 + 2 * k]) begin
        transmission <= delay[k-1].transmission;
      end

      if (k < 5) begin : gen_early
        always_ff @(posedge stage_clock[11 + 2 * k]) begin
          intensity <= delay[k-1].intensity;
        end

        always_ff @(posedge stage_clock[12 + 2 * k]) begin
          negative <= delay[k-1].negative;
        end
      end
    end
  end

  // Sign a and multiply it by the intensity sum
  logic signed [15:0] coefficient_next;
  logic signed [15:0] coefficient_late;
  logic [22:0] offset_low;
  logic [21:0] offset_high;

  always_ff @(posedge stage_clock[21]) begin
    coefficient_next <= delay[4].negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
    offset_low <= delay[4].intensity * quotient[7:0];
    offset_high <= delay[4].intensity * quotient[14:8];
  end

  // Subtract a times the intensity sum
  logic [29:0] offset;
  logic signed [31:0] centred;
  logic signed [31:0] mean_term;

  assign offset = {7'd0, offset_low} + {offset_high, 8'd0};
  assign mean_term = $signed({7'd0, delay[5].transmission, 10'd0});

  always_ff @(posedge stage_clock[22]) begin
    if (delay[4].negative) begin
      centred <= mean_term + $signed({2'd0, offset});
    end else begin
      centred <= mean_term - $signed({2'd0, offset});
    end
    coefficient_late <= coefficient_next;
  end

  // Divide by 25600 and clamp b
  logic signed [42:0] scaled;
  logic signed [17:0] shifted;

  assign scaled = (43'(centred) <<< 10) + (43'(centred) <<< 8) + (43'(centred) <<< 5) - 43'(centred);
  assign shifted = 18'(scaled >>> 25);

  always_ff @(posedge stage_clock[23]) begin
    if (shifted > 18'sd32767) begin
      coefficient_b <= 16'sd32767;
    end else if (shifted < -18'sd32768) begin
      coefficient_b <= -16'sd32768;
    end else begin
      coefficient_b <= 16'(shifted);
    end
    coefficient_a <= coefficient_late;
  end

endmodule
