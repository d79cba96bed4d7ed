// Line memory macro wrapper

module line_memory (
  input  logic clk,
  input  logic read_enable,
  input  logic write_enable,
  input  logic [9:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic request_enable;
  logic request_read;
  logic request_write;
  logic [9:0] request_address;
  logic [63:0] request_data;
  logic read_returning;
  logic [63:0] macro_data;

  // Register the request
  always_ff @(posedge clk) begin
    request_enable <= read_enable | write_enable;
    request_read <= read_enable;
    request_write <= write_enable;
    read_returning <= request_read;
    request_address <= address;
    request_data <= write_data;
  end

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(request_enable),
    .A_WEN(request_write),
    .A_REN(request_read),
    .A_ADDR(request_address),
    .A_DIN(request_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Capture the read word
  // The flops load only after a read, so read_data holds the last word read
  // until the next read returns, three cycles after read_enable.
  always_ff @(posedge clk) begin
    if (read_returning) begin
      read_data <= macro_data;
    end
  end

endmodule
