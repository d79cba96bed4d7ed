# Hand-off views
# Each corner's timing model is written in a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output.
source flow/settings.tcl
set revision $::env(VIEW_REVISION)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
file mkdir $views
set_thread_count $threads
puts "views: $revision $mode at $corner from $::env(VIEW_DB)"

# Read the final database with one corner
set view_corners [dict merge $corners [dict create typ [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib]]]
define_corners $corner
foreach library [dict get $view_corners $corner] { read_liberty -corner $corner $library }
read_db $::env(VIEW_DB)
set spef_root $::env(VIEW_SPEF)
set spef [dict get [list slow ${spef_root}_slow.spef typ $spef_root.spef fast ${spef_root}_fast.spef] $corner]
read_spef $spef

# Write the timing model
# The test controls are held by case analysis, so the model has no scan arcs.
# The flow itself closed with them free. The output loads are cleared and the
# parasitics read again before the model is written. The model leaves out the
# constraints' loads, but parasitics reduced with a load keep it until they are
# read again, which put its clock-to-output up to 91 ps late at slow.
set ::clock_tree_built 1
if {$mode eq "model"} {
  if {[info exists ::env(VIEW_KEEP_CLOCK_DRIVER)]} {
    # Keep the clock driver only to plant a fault for the view check
    read_sdc $::env(VIEW_SDC)
    puts "views: clock ports keep the driving cell of $::env(VIEW_SDC)"
  } else {
    source flow/view_constraints.tcl
    set undriven [read_sdc_undriven_clocks $::env(VIEW_SDC)]
    puts "views: no driving cell on [join $undriven {, }]"
  }
  set_load 0 [all_outputs]
  read_spef $spef
  write_timing_model -library_name ${design}_${revision}_$corner $views/${design}_$corner.lib
  puts "views: wrote $views/${design}_$corner.lib from $spef"
  exit
}

# Write the mode's constraints as sign-off reads them
# The port budgets name the register nearest the mean clock arrival, which can
# differ by corner, so the constraints are written at the timing corner only.
if {$corner ne $timing_corner} { error "views: constraints are written at $timing_corner, not $corner" }
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $views/${design}_$mode.sdc
puts "views: wrote $views/${design}_$mode.sdc"
if {$mode ne "func"} { exit }

# Copy the layout, netlist and parasitics
set copies [list $::env(VIEW_DB) $design.odb $::env(VIEW_GDS) $design.gds $::env(VIEW_NETLIST) $design.v \
  $spef_root.spef $design.spef ${spef_root}_slow.spef ${design}_slow.spef ${spef_root}_fast.spef ${design}_fast.spef]
foreach {source target} $copies {
  exec cp -L -f $source $views/$target
  puts "views: copied $source to $views/$target"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: wrote $views/$design.lef"

# Find the die edge that a pin touches
set block [ord::get_db_block]
set die [$block getDieArea]
proc pin_edge {box} {
  set gaps [list \
    west [expr {[$box xMin] - [$::die xMin]}] east [expr {[$::die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] north [expr {[$::die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  if {[dict get $gaps $edge] > 0} { return "" }
  return $edge
}

# Collect the signal pins by edge
set edges {north {} east {} south {} west {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { error "pin $name has [llength $pins] shapes" }
  set box [[lindex $pins 0] getBBox]
  set edge [pin_edge $box]
  if {$edge eq ""} { error "pin $name touches no edge of the die" }
  if {$edge in {north south}} {
    set position [expr {double([$box xCenter] - [$die xMin]) / [$block getDbUnitsPerMicron]}]
  } else {
    set position [expr {double([$box yCenter] - [$die yMin]) / [$block getDbUnitsPerMicron]}]
  }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  dict lappend edges $edge [list $name [string tolower [$bterm getIoType]] $layer $position]
}

# Write the pin order
# Positions count from the die's south-west corner, west to east on the north
# and south edges and south to north on the east and west edges.
set channel [open $views/$design.pins w]
dict for {edge pins} $edges {
  set order 0
  foreach pin [lsort -real -index 3 $pins] {
    lassign $pin name direction layer position
    puts $channel [format "%-16s %-6s %-5s %-9s %9.3f %3d" $name $direction $edge $layer $position [incr order]]
  }
}
close $channel
puts "views: wrote $views/$design.pins"
