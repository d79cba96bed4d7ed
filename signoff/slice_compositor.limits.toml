# Slice compositor limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Pixel clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Configuration ring clock, asynchronous to the pixel clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Scan shift at 20 MHz on both clocks
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# Pixel input, west edge
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Fused output, east edge
[[timing.port]]
name = ["fused_*"]
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Configuration ring, south edge at the west end
[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update", "ring_out"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Drive and load of every other port
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# One fused pixel every two cycles
[[goal]]
figure = "bench_cycles_per_pixel"
max = 2.0

# Input to fused pixel within 3r lines and 3r pixels plus 60 cycles
[[goal]]
figure = "bench_pipeline_cycles"
max = 60

# Outline at RTL freeze: 52% utilization, about four to one
[[goal]]
figure = "die_area_um2"
max = 10272300
