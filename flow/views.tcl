# Hand-off views
# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
set_thread_count $threads

# Read the final database with one corner
set view_corners [dict merge $corners [dict create typ [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib]]]
define_corners $corner
foreach library [dict get $view_corners $corner] { read_liberty -corner $corner $library }
read_db $build/13_final.odb
set ::clock_tree_built 1
set ::leave_test_controls_free 1
read_sdc constraints/func.sdc
read_spef $build/[dict get {slow 13_final_slow.spef typ 13_final.spef fast 13_final_fast.spef} $corner]

# Write the timing model
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the abstract, netlist, parasitics, constraints and pin order once
if {$corner eq $timing_corner} {
  file copy -force $build/13_final.v $build/13_final.spef $build/13_final_slow.spef $build/13_final_fast.spef $views
  write_sdc -no_timestamp $views/$design.sdc
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set channel [open $views/$design.pins w]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getBTerms]] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      puts $channel [format "%-16s %-6s %s %.3f %.3f" [$bterm getName] [$bterm getIoType] \
        [[[lindex [$pin getBoxes] 0] getTechLayer] getName] \
        [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    }
  }
  close $channel
  puts "views: wrote $views/$design.lef and $views/$design.pins"
}
