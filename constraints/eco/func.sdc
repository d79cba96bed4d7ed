# Functional mode constraints of the interface ECO

# Pixel clock
create_clock -name clk -period 10.0 [get_ports clk]

# Configuration ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Test controls
# Scan enable and test mode are held low in functional operation, so the scan
# inputs of the flip-flops and the test enables of the clock gates stay idle.
set test_controls [get_ports {scan_en scan_mode}]
if {![info exists ::leave_test_controls_free]} {
  set_case_analysis 0 $test_controls
} else {
  # The implementation flow leaves them free to buffer the scan enable tree and
  # repair hold on scan paths. Their paths get the 50 ns shift period instead of
  # the pixel clock period, into both clock domains.
  set_max_delay 50.0 -from $test_controls
}

source constraints/common.sdc

# Reference arrivals
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Pixel input
set pixel_inputs [get_ports {pix_valid pix_frame pix_line pix_slice0[*] pix_slice1[*] pix_slice2[*]}]
set_input_delay {*}$pixel_clock -max 5.5 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs

# Fused output
set fused_outputs [get_ports {fused_valid fused_frame fused_line fused_pixel[*]}]
set_output_delay {*}$pixel_clock -max 5.0 $fused_outputs
set_output_delay {*}$pixel_clock -min 0.0 $fused_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# Test ports
# The chains are idle in this mode, but their ports keep the shift budget so that
# no scan path is left unconstrained.
set_input_delay {*}$pixel_clock -max 10.0 $test_controls
set_input_delay {*}$pixel_clock -min 0.0 $test_controls
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pixel_clock -max 10.0 $pixel_scan_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_scan_inputs
set_output_delay {*}$pixel_clock -max 10.0 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_outputs
set_input_delay {*}$ring_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# Scan ports
# The chains shift only in the shift mode, at 50 ns. Here scan_in reaches only
# the idle scan inputs of the first flip-flops and scan_out is not observed, so
# their paths keep the shift period as their bound.
set_max_delay 50.0 -from [get_ports {scan_in[*]}]
set_max_delay 50.0 -to [get_ports {scan_out[*]}]

source constraints/crossings.sdc
