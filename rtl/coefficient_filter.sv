// Coefficient box sums and contrast of stage C

module coefficient_filter (
  input  logic clk,
  input  logic reset_n,
  input  logic [29:9] stage_clock,
  input  logic [25:24] stage_active,
  input  logic [5:0] phase,
  input  logic beat_valid,
  input  logic beat_first,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic [29:0] laplacian_rows,
  input  logic signed [15:0] coefficient_a,
  input  logic signed [15:0] coefficient_b,
  output logic memory_read,
  output logic memory_write,
  output logic [9:0] memory_address,
  output logic [63:0] memory_write_data_near,
  output logic [63:0] memory_write_data_far,
  input  logic [63:0] memory_read_data_near,
  input  logic [63:0] memory_read_data_far,
  output logic signed [32:0] refined_sum,
  output logic [9:0] centre_intensity,
  output logic signed [14:0] laplacian
);

  // Count the beat position at this stage
  logic [10:0] latched_width;
  logic [10:0] latched_height;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic [10:0] next_column;
  logic [10:0] next_row;
  logic [10:0] column;
  logic [10:0] row;

  assign column = beat_first ? 11'd0 : next_column;
  assign row = beat_first ? 11'd0 : next_row;
  assign frame_width = beat_first ? cfg_width : latched_width;
  assign frame_height = beat_first ? cfg_height : latched_height;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      latched_width <= cfg_width;
      latched_height <= cfg_height;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_column <= 11'd0;
      next_row <= 11'd0;
    end else if (beat_valid) begin
      if ({1'b0, column} == {1'b0, frame_width} + 12'd5) begin
        next_column <= 11'd0;
        next_row <= row + 11'd1;
      end else begin
        next_column <= column + 11'd1;
        next_row <= row;
      end
    end
  end

  // Place the stage C column, four behind the beat
  logic [11:0] width_limit;
  logic [11:0] height_limit;
  logic read_column;
  logic write_pending;
  logic [9:0] write_address;
  assign width_limit = {1'b0, frame_width} + 12'd4;
  assign height_limit = {1'b0, frame_height} + 12'd4;
  assign read_column = column >= 11'd4 && {1'b0, column} < width_limit && row >= 11'd5;

  always_ff @(posedge stage_clock[24]) begin
    write_pending <= column >= 11'd5 && {1'b0, column} <= width_limit && row >= 11'd4;
    write_address <= column[9:0] - 10'd5;
  end

  // Carry flags, a and b to the stage
  // The column register for a and b holds on flush beats, so the last
  // column repeats.
  for (genvar k = 25; k <= 27; k++) begin : cycle
    logic row_zero;
    logic row_inside;
    logic column_zero;
    logic flush;
    logic [31:0] coefficients;

    if (k == 25) begin : gen_load
      always_ff @(posedge stage_clock[24]) begin
        row_zero <= row == 11'd4;
        row_inside <= {1'b0, row} < height_limit;
        column_zero <= column == 11'd4;
        flush <= {1'b0, column} >= width_limit;
        coefficients <= {coefficient_b, coefficient_a};
      end
    end else begin : gen_shift
      always_ff @(posedge stage_clock[k-1]) begin
        row_zero <= cycle[k-1].row_zero;
        row_inside <= cycle[k-1].row_inside;
        column_zero <= cycle[k-1].column_zero;
        flush <= cycle[k-1].flush;
        if (k != 27 || !cycle[k-1].flush) begin
          coefficients <= cycle[k-1].coefficients;
        end
      end
    end
  end

  // Read when b arrives, write the previous column a cycle later
  logic [31:0] newest;

  assign memory_read = stage_active[24] && read_column;
  assign memory_write = stage_active[25] && write_pending;
  assign memory_address = memory_write ? write_address : 10'(column[9:0] - 10'd4);
  assign newest = cycle[25].row_inside ? cycle[26].coefficients : memory_read_data_near[31:0];

  always_comb begin
    if (cycle[25].row_zero) begin
      memory_write_data_near = {2{cycle[26].coefficients}};
      memory_write_data_far = {2{cycle[26].coefficients}};
    end else begin
      memory_write_data_near = {memory_read_data_near[31:0], newest};
      memory_write_data_far = {memory_read_data_far[31:0], memory_read_data_near[63:32]};
    end
  end

  // Form the columns of rows y-4 to y-8
  logic [31:0] stored [4];
  logic signed [15:0] column_a [5];
  logic signed [15:0] column_b [5];
  logic [31:0] entry;

  assign stored[0] = memory_read_data_near[31:0];
  assign stored[1] = memory_read_data_near[63:32];
  assign stored[2] = memory_read_data_far[31:0];
  assign stored[3] = memory_read_data_far[63:32];

  // Copy the row and column flags for each window column
  // These flags select every window bit, so they are held in separate
  // registers to keep each fanout small. The keep attribute stops their merge.
  logic [4:1] zero_row;
  logic [3:1] zero_column;
  logic zero_laplacian;

  for (genvar k = 1; k <= 4; k++) begin : flag_copy
    (* keep *) always_ff @(posedge stage_clock[26]) begin
      zero_row[k] <= cycle[26].row_zero;
    end

    if (k < 4) begin : gen_column
      (* keep *) always_ff @(posedge stage_clock[26]) begin
        zero_column[k] <= cycle[26].column_zero;
      end
    end
  end

  (* keep *) always_ff @(posedge stage_clock[26]) begin
    zero_laplacian <= cycle[26].column_zero;
  end

  always_comb begin
    entry = cycle[27].row_inside ? cycle[27].coefficients : stored[0];
    column_a[0] = entry[15:0];
    column_b[0] = entry[31:16];
    for (int k = 1; k < 5; k++) begin
      entry = zero_row[k] ? cycle[27].coefficients : stored[k-1];
      column_a[k] = entry[15:0];
      column_b[k] = entry[31:16];
    end
  end

  // Sum the a box in cycle 27 and the b box in cycle 28
  // Each window keeps the total of its four columns, so the box is one sum
  // of five terms and that total. The newest column is recovered from the
  // box a cycle later, and the total is left out at the first column so that
  // its box, which is never output, restarts the window from its own terms.
  logic signed [15:0] column_term [5];
  logic signed [20:0] window_term;
  logic signed [20:0] box_sum;
  logic signed [18:0] window_a [4];
  logic signed [18:0] window_b [4];
  logic signed [20:0] total_a;
  logic signed [20:0] total_b;
  logic signed [20:0] sum_a;
  logic signed [20:0] sum_b_pipe;
  logic zero_window;
  logic zero_window_late;

  (* keep *) always_ff @(posedge stage_clock[26]) begin
    zero_window <= cycle[26].column_zero;
  end

  always_ff @(posedge stage_clock[28]) begin
    zero_window_late <= zero_window;
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      column_term[k] = phase[k] ? column_a[k] : column_b[k];
    end
  end

  assign window_term = zero_window ? 21'sd0 : (phase[5] ? total_a : total_b);
  assign box_sum = 21'(column_term[0]) + 21'(column_term[1]) + 21'(column_term[2]) + 21'(column_term[3])
                 + 21'(column_term[4]) + window_term;

  always_ff @(posedge stage_clock[27]) begin
    sum_a <= box_sum;
  end

  always_ff @(posedge stage_clock[28]) begin
    sum_b_pipe <= box_sum;
  end

  // Recover the newest column and the next total
  // The a window updates in cycle 28 and the b window in cycle 29, so both
  // share one pair of subtractors.
  logic update_a;
  logic recent_zero;
  logic signed [20:0] recent_sum;
  logic signed [20:0] recent_total;
  logic signed [18:0] recent_oldest;
  logic signed [18:0] recent_column;
  logic signed [20:0] next_total;

  (* keep *) always_ff @(posedge clk) begin
    update_a <= phase[5];
  end

  assign recent_zero = update_a ? zero_window : zero_window_late;
  assign recent_sum = update_a ? sum_a : sum_b_pipe;
  assign recent_total = update_a ? total_a : total_b;
  assign recent_oldest = update_a ? window_a[3] : window_b[3];
  assign recent_column = recent_zero ? 19'(recent_sum) : 19'(recent_sum - recent_total);
  assign next_total = recent_zero ? recent_sum <<< 2 : recent_sum - 21'(recent_oldest);

  // Shift the windows
  always_ff @(posedge stage_clock[28]) begin
    window_a[0] <= recent_column;
    for (int k = 1; k < 4; k++) begin
      window_a[k] <= zero_column[k] ? recent_column : window_a[k-1];
    end
    total_a <= next_total;
  end

  always_ff @(posedge stage_clock[29]) begin
    window_b[0] <= recent_column;
    for (int k = 1; k < 4; k++) begin
      window_b[k] <= zero_window_late ? recent_column : window_b[k-1];
    end
    total_b <= next_total;
  end

  // Carry rows y-5 to y-7 to the stage
  // Every register holds its beat for two cycles, because beats are at
  // least two cycles apart, so one register every other cycle is enough.
  for (genvar k = 10; k <= 26; k += 2) begin : intensity_cycle
    logic [29:0] rows;

    if (k == 10) begin : gen_load
      always_ff @(posedge stage_clock[9]) begin
        rows <= laplacian_rows;
      end
    end else begin : gen_shift
      always_ff @(posedge stage_clock[k-1]) begin
        rows <= intensity_cycle[k-2].rows;
      end
    end
  end

  // Take the Laplacian of columns x-5 to x-7
  logic [29:0] window_intensity [3];
  logic [13:0] neighbours;
  logic [9:0] centre;

  assign centre = window_intensity[1][19:10];
  assign neighbours = 14'(window_intensity[0][9:0]) + 14'(window_intensity[0][19:10])
                    + 14'(window_intensity[0][29:20]) + 14'(window_intensity[1][9:0])
                    + 14'(window_intensity[1][29:20]) + 14'(window_intensity[2][9:0])
                    + 14'(window_intensity[2][19:10]) + 14'(window_intensity[2][29:20]);

  always_ff @(posedge stage_clock[27]) begin
    if (zero_laplacian) begin
      for (int k = 0; k < 3; k++) begin
        window_intensity[k] <= intensity_cycle[26].rows;
      end
    end else begin
      window_intensity[0] <= intensity_cycle[26].rows;
      window_intensity[1] <= window_intensity[0];
      window_intensity[2] <= window_intensity[1];
    end
    laplacian <= $signed({2'd0, centre, 3'd0}) - $signed({1'b0, neighbours});
    centre_intensity <= centre;
  end

  // Multiply the a sum by the centre intensity
  // The product is formed in two cycles from one set of partial products.
  // Cycle 28 registers the a sum times the low five bits of the centre
  // intensity, and cycle 29 adds the high five bits and the b sum. Both
  // operands load in cycle 27 and hold through cycle 29, because the next beat
  // arrives two cycles later at the earliest.
  logic low_half;
  logic [4:0] centre_half;
  logic signed [26:0] refined_low;
  logic signed [32:0] refined_total;

  // Mark cycle 28 in its own copy
  // The subtractor select update_a holds the same value. Both registers carry
  // the keep attribute, because synthesis would otherwise merge them and hang
  // the subtractor fanout on the product path.
  (* keep *) always_ff @(posedge clk) begin
    low_half <= phase[5];
  end

  assign centre_half = low_half ? centre_intensity[4:0] : centre_intensity[9:5];

  // Sum the partial products
  always_comb begin
    refined_total = low_half ? 33'sd0 : 33'(refined_low) + (33'(sum_b_pipe) <<< 10);
    for (int k = 0; k < 5; k++) begin
      refined_total = refined_total + (centre_half[k] ? 33'(sum_a) <<< (k + 5) : 33'sd0);
    end
  end

  always_ff @(posedge stage_clock[28]) begin
    refined_low <= refined_total[31:5];
  end

  always_ff @(posedge stage_clock[29]) begin
    refined_sum <= refined_total;
  end

endmodule
