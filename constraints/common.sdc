# Shared clock margins and port electrical constraints

# Clock uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Fanout limit
# The IHP cells are characterized up to a fanout of 8, so every net is held to it.
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
