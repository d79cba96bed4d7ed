// Four-state reset check
`timescale 1ns/1ps

module fourstate_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg pix_valid = 1'b0;
  reg pix_frame = 1'b0;
  reg pix_line = 1'b0;
  reg [9:0] pix_slice0 = 10'd0;
  reg [9:0] pix_slice1 = 10'd0;
  reg [9:0] pix_slice2 = 10'd0;
  reg ring_in = 1'b0;
  reg ring_shift = 1'b0;
  reg ring_update = 1'b0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire fused_valid;
  wire fused_frame;
  wire fused_line;
  wire [11:0] fused_pixel;
  wire ring_out;
  wire [8:0] scan_out;
  integer cycle;
  integer failures = 0;

  slice_compositor dut (
    .clk(clk), .rst_n(rst_n),
    .pix_valid(pix_valid), .pix_frame(pix_frame), .pix_line(pix_line),
    .pix_slice0(pix_slice0), .pix_slice1(pix_slice1), .pix_slice2(pix_slice2),
    .fused_valid(fused_valid), .fused_frame(fused_frame), .fused_line(fused_line),
    .fused_pixel(fused_pixel),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in(ring_in), .ring_shift(ring_shift), .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #5 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // Hold both resets for their joint minimum
  initial begin
    $display("fourstate: both resets low for 8 clk and 4 ring_clk cycles");
    #200;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("fourstate: resets released");
  end

  // Check control outputs after release
  initial begin
    #300;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if ((^{fused_valid, fused_frame, fused_line, fused_pixel, ring_out}) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 5)
          $display("fourstate: unknown output: valid=%b frame=%b line=%b pixel=%b ring_out=%b",
                   fused_valid, fused_frame, fused_line, fused_pixel, ring_out);
      end
    end
    if (failures == 0) begin
      $display("fourstate: 200 cycles after reset, no output unknown");
      $display("fourstate: PASS");
    end else begin
      $display("fourstate: %0d cycles with an unknown output", failures);
      $display("fourstate: FAIL");
    end
    $finish;
  end

endmodule
