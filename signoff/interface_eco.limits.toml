# Interface ECO port budgets
# These entries come ahead of the locked limits, because the first matching
# port entry applies.

# Pixel input, west edge
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Fused output, north edge in the western third
[[timing.port]]
name = ["fused_*"]
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20.0
