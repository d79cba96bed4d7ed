# Power grid
source flow/common.tcl
load_stage 4_scan

# Connect supplies
# The SRAM's array supply joins the logic supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the straps on the core
# The rows beside the end macros are 60 um wide, so the first and last straps
# keep the same distance from the core edges to reach both.
set core [[ord::get_db_block] getCoreArea]
set span [expr {[microns [$core dx]] - 2 * $strap_offset}]
set offset [expr {$strap_offset + fmod($span, $strap_pitch) / 2}]
set offset [expr {round($offset / 0.005) * 0.005}]
puts "flow: TopMetal1 straps from [format %.3f $offset] um"

# Build the core grid
# TopMetal1 straps over the whole block are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grids
# Metal5 straps cross the SRAM's upright Metal4 supply pins and reach TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check both supplies
# Cells are not placed yet, so only fixed instances and the grid are checked.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 5_pdn
