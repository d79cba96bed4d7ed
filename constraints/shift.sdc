# Scan shift mode constraints

# Shift clocks
# Both chains shift at 20 MHz, the pixel clock's chains and the ring clock's own chain alike.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Test controls
# Shift mode is defined by scan enable and test mode both high, so every flip-flop
# takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc

# Reference arrivals
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Pixel clock ports
set pixel_inputs [get_ports {pix_valid pix_frame pix_line pix_slice0[*] pix_slice1[*] pix_slice2[*] scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pixel_outputs [get_ports {fused_valid fused_frame fused_line fused_pixel[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pixel_clock -max 10.0 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 10.0 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs

# Ring clock ports
set ring_inputs [get_ports {ring_in ring_shift ring_update scan_in[8]}]
set ring_outputs [get_ports {ring_out scan_out[8]}]
set_input_delay {*}$ring_clock -max 10.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 10.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

source constraints/crossings.sdc
