# Clock domain crossings and asynchronous resets

# Pixel and ring clock crossings
# Only toggles pass through synchronizers, and the data beside them is held for at
# least two cycles of the capturing clock. One pixel clock period is therefore
# ample as a bound on every path between the clocks, and hold is not checked on
# an asynchronous transfer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# Both resets are asserted without a clock and released through reset
# synchronizers, so their paths carry the same one-period bound and no hold check.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
