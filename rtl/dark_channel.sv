// Dark channel and raw transmission of stage A

module dark_channel (
  input  logic clk,
  input  logic [5:0] stage_clock,
  input  logic [4:0] stage_active,
  input  logic [10:0] beat_column,
  input  logic [10:0] beat_row,
  input  logic [9:0] beat_intensity,
  input  logic [10:0] frame_width,
  input  logic [10:0] frame_height,
  input  logic [27:0] omega_reciprocal,
  output logic memory_read,
  output logic memory_write,
  output logic [9:0] memory_address,
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data,
  output logic [9:0] dark,
  output logic centre_inside,
  output logic [9:0] transmission
);

  function automatic logic [9:0] minimum(input logic [9:0] left, input logic [9:0] right);
    return (left < right) ? left : right;
  endfunction

  // Place the beat in the frame
  logic column_inside;
  logic top_row;
  logic row_inside_now;
  logic write_column;
  logic centre_in_frame;

  assign column_inside = beat_column < frame_width;
  assign top_row = beat_row == 11'd0;
  assign row_inside_now = beat_row < frame_height;
  assign write_column = beat_column != 11'd0 && beat_column <= frame_width;
  assign centre_in_frame = beat_column >= 11'd2 && beat_column <= frame_width + 11'd1
                        && beat_row >= 11'd2 && beat_row <= frame_height + 11'd1;

  // Carry position flags
  logic write_pending;
  logic [9:0] write_address;

  always_ff @(posedge stage_clock[0]) begin
    write_pending <= write_column;
    write_address <= beat_column[9:0] - 10'd1;
  end

  for (genvar k = 1; k <= 3; k++) begin : cycle
    logic row_zero;
    logic row_inside;
    logic column_zero;
    logic flush;
    logic centre;
    logic [9:0] intensity;

    if (k == 1) begin : gen_load
      always_ff @(posedge stage_clock[0]) begin
        row_zero <= top_row;
        row_inside <= row_inside_now;
        column_zero <= beat_column == 11'd0;
        flush <= !column_inside;
        centre <= centre_in_frame;
        intensity <= beat_intensity;
      end
    end else begin : gen_shift
      always_ff @(posedge stage_clock[k-1]) begin
        row_zero <= cycle[k-1].row_zero;
        row_inside <= cycle[k-1].row_inside;
        column_zero <= cycle[k-1].column_zero;
        flush <= cycle[k-1].flush;
        centre <= cycle[k-1].centre;
        intensity <= cycle[k-1].intensity;
      end
    end
  end

  // Read this column, write the previous one a cycle later
  // The write takes the intensity from cycle 2, which still holds the
  // previous beat because beats are at least two cycles apart.
  logic [49:0] stored_rows;

  assign stored_rows = memory_read_data[49:0];
  assign memory_read = stage_active[0] && column_inside && !top_row;
  assign memory_write = stage_active[1] && write_pending;
  assign memory_address = memory_write ? write_address : beat_column[9:0];

  always_comb begin
    if (cycle[1].row_zero) begin
      memory_write_data = {4'd0, {6{cycle[2].intensity}}};
    end else if (!cycle[1].row_inside) begin
      memory_write_data = {4'd0, stored_rows, stored_rows[9:0]};
    end else begin
      memory_write_data = {4'd0, stored_rows, cycle[2].intensity};
    end
  end

  // Copy the top-row flag for each half of the column
  // The flag selects most of the column, so it is held in separate
  // registers to keep each fanout small. The keep attribute stops their merge.
  logic [1:0] top_copy;

  for (genvar g = 0; g < 2; g++) begin : gen_top_copy
    (* keep *) always_ff @(posedge stage_clock[2]) begin
      top_copy[g] <= cycle[2].row_zero;
    end
  end

  // Form the column of rows y to y-4
  logic [9:0] column [5];

  always_comb begin
    column[0] = cycle[3].row_inside ? cycle[3].intensity : memory_read_data[9:0];
    for (int k = 1; k < 5; k++) begin
      column[k] = top_copy[k / 3] ? cycle[3].intensity : memory_read_data[10*(k-1) +: 10];
    end
  end

  // Take the window minimum
  logic [9:0] window_minimum [4];
  logic [9:0] column_minimum;
  logic [9:0] older_minimum;
  logic [9:0] dark_next;

  assign column_minimum = minimum(minimum(minimum(column[0], column[1]), column[2]),
                                  minimum(column[3], column[4]));

  // Take the older columns a cycle early
  // The window holds only earlier beats, which are complete by cycle 2
  // because beats are at least two cycles apart.
  always_ff @(posedge stage_clock[2]) begin
    older_minimum <= minimum(minimum(window_minimum[0], window_minimum[1]),
                             minimum(window_minimum[2], window_minimum[3]));
  end
  assign dark_next = cycle[3].flush ? older_minimum : minimum(column_minimum, older_minimum);

  always_ff @(posedge stage_clock[3]) begin
    if (cycle[3].column_zero) begin
      for (int k = 0; k < 4; k++) begin
        window_minimum[k] <= column_minimum;
      end
    end else begin
      window_minimum[0] <= cycle[3].flush ? window_minimum[0] : column_minimum;
      for (int k = 1; k < 4; k++) begin
        window_minimum[k] <= window_minimum[k-1];
      end
    end
    dark <= dark_next;
    centre_inside <= cycle[3].centre;
  end

  // Scale by omega over the airlight
  // The product is formed in two cycles from one set of partial products.
  // Cycle 4 registers the low five bits of the dark channel times R, and
  // cycle 5 adds the high five bits times R to it. R is held from cycle 4,
  // because the airlight estimator can replace it between the two halves.
  logic high_half;
  logic [4:0] dark_half;
  logic [27:0] held_reciprocal;
  logic [27:0] reciprocal;
  logic [32:0] product_low;
  logic [37:0] product;
  logic [19:0] haze;

  // Mark cycle 5 in a copy of the active bit
  // The copy keeps the wide operand select off the loads of the lane's own
  // bit. It has no reset, so it clears at the first clock edge of a reset.
  (* keep *) always_ff @(posedge clk) begin
    high_half <= stage_active[4];
  end

  assign dark_half = high_half ? dark[9:5] : dark[4:0];
  assign reciprocal = high_half ? held_reciprocal : omega_reciprocal;

  // Sum the partial products
  always_comb begin
    product = high_half ? {5'd0, product_low} : 38'd0;
    for (int k = 0; k < 5; k++) begin
      product = product + ({10'd0, dark_half[k] ? reciprocal : 28'd0} << (k + 5));
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    product_low <= product[37:5];
    held_reciprocal <= omega_reciprocal;
  end

  assign haze = product[37:18];

  always_ff @(posedge stage_clock[5]) begin
    if (haze >= 20'd1024) begin
      transmission <= 10'd0;
    end else if (haze == 20'd0) begin
      transmission <= 10'd1023;
    end else begin
      transmission <= 10'(11'd1024 - haze[10:0]);
    end
  end

endmodule
