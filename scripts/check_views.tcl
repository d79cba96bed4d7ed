# Hand-off view check
source flow/settings.tcl
set views $::env(CHECK_VIEWS)
set revision $::env(CHECK_REVISION)
puts "check: $revision views in $views"

set failures 0
proc fail {message} {
  incr ::failures
  puts "check: FAIL $message"
}
proc pass {message} {
  puts "check: pass $message"
}
proc finish {} {
  if {$::failures} {
    puts "check: $::failures failures"
    exit 1
  }
  puts "check: no failures"
  exit 0
}

# Liberty arcs against static timing
# With CHECK_CORNER set, this part runs in OpenSTA on the netlist, parasitics
# and functional constraints of the views. A model's arcs start at its clock
# pins, without the SDC's derates and port loads, so the clock ports are timed
# undriven and the derates and loads are removed here too.
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  set tolerance_ps 2.0

  # Read the design at one corner
  set view_corners [dict merge $corners [dict create typ [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib]]]
  foreach library [dict get $view_corners $corner] { read_liberty $library }
  read_verilog $views/$design.v
  link_design $design
  source flow/view_constraints.tcl
  set undriven [read_sdc_undriven_clocks $views/${design}_func.sdc]
  puts "check: no driving cell on [join $undriven {, }]"
  unset_timing_derate
  set_load 0 [all_outputs]
  # Read the parasitics after the load is changed, because a load set later
  # is timed with stale reduced parasitics.
  set spef [dict get [list slow ${design}_slow.spef typ $design.spef fast ${design}_fast.spef] $corner]
  read_spef $views/$spef
  puts "check: timing $revision at $corner from $design.v, $spef and ${design}_func.sdc"

  # Read the Liberty arcs related to clk
  # Each entry is PIN,TYPE,EDGE: a value list and, for delays, the load axis.
  set library_file $views/${design}_$corner.lib
  if {![file exists $library_file]} {
    fail "$library_file is missing"
    finish
  }
  set arcs {}
  set capacitance {}
  set pin ""
  set channel [open $library_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
      if {$group eq "bus"} { set pin "" }
      set related ""
      set type ""
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> value] && $pin ne ""} {
      dict set capacitance $pin $value
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
      set axis {}
      set values {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> text]} {
      set axis [split [string map {" " ""} $text] ,]
    } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> text]} {
      set values [split [string map {" " ""} $text] ,]
      if {$related eq "clk" && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
        set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
        dict set arcs $pin,$type,$edge [list $values $axis]
      }
    }
  }
  close $channel
  puts "check: read [dict size $arcs] arc tables from $library_file"

  # Interpolate a delay table at a load
  proc table_value {values axis load} {
    if {[llength $values] == 1} { return [lindex $values 0] }
    set last [expr {[llength $axis] - 1}]
    set index 0
    while {$index < $last - 1 && $load > [lindex $axis [expr {$index + 1}]]} { incr index }
    set x0 [lindex $axis $index]
    set x1 [lindex $axis [expr {$index + 1}]]
    set y0 [lindex $values $index]
    set y1 [lindex $values [expr {$index + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }

  # Find the latest arrival at an output, in ns from the clock edge
  proc output_arrival {port edge} {
    set ends [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "" }
    return [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
  }

  # Find the setup of an input against the clk rising edge, in ns
  # Each path end gives its delay from the port less the capture clock's
  # latency, plus the register's setup time, as the model forms it.
  proc input_setup {port edge} {
    set worst ""
    set ends [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 100000 -endpoint_path_count 2]
    foreach end $ends {
      if {![$end is_check] && ![$end is_gated_clock]} continue
      set clock_edge [$end target_clk_edge]
      if {[get_name [$clock_edge clock]] ne "clk" || [$clock_edge transition] ne "^"} continue
      set path [$end path]
      set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
      set setup [expr {($delay - [$end target_clk_delay] + [$end margin]) * 1e9}]
      if {$worst eq "" || $setup > $worst} { set worst $setup }
    }
    return $worst
  }

  # Compare each port's arcs
  set rows {}
  set outputs [get_ports {fused_valid fused_frame fused_line fused_pixel[*]}]
  set inputs [get_ports {pix_valid pix_frame pix_line pix_slice0[*] pix_slice1[*] pix_slice2[*]}]
  set worst_difference 0.0
  set worst_model {}
  foreach {ports kind type} [list $outputs clock-to-output rising_edge $inputs setup setup_rising] {
    foreach port $ports {
      set name [get_full_name $port]
      set row [list $name $kind]
      set row_difference 0.0
      foreach edge {rise fall} {
        if {$kind eq "setup"} {
          set timing [input_setup $port $edge]
        } else {
          set timing [output_arrival $port $edge]
        }
        set model ""
        if {[dict exists $arcs $name,$type,$edge]} {
          lassign [dict get $arcs $name,$type,$edge] values axis
          if {$kind eq "setup"} {
            set model [lindex $values 0]
          } elseif {[dict exists $capacitance $name]} {
            set model [table_value $values $axis [dict get $capacitance $name]]
          }
        }
        if {$model ne "" && (![dict exists $worst_model $kind] || $model > [lindex [dict get $worst_model $kind] 0])} {
          dict set worst_model $kind [list $model $name $edge]
        }
        if {$model eq ""} {
          fail "$name has no $type $edge arc in ${design}_$corner.lib"
          lappend row - [expr {$timing eq "" ? "-" : [format %.4f $timing]}]
          continue
        }
        if {$timing eq ""} {
          fail "$name has no $edge $kind path in static timing"
          lappend row [format %.4f $model] -
          continue
        }
        set difference [expr {abs($model - $timing) * 1000}]
        set row_difference [expr {max($row_difference, $difference)}]
        if {$difference > $tolerance_ps} {
          fail [format "%s %s %s: Liberty %.4f ns, timing %.4f ns" $name $kind $edge $model $timing]
        }
        lappend row [format %.4f $model] [format %.4f $timing]
      }
      lappend row [format %.2f $row_difference]
      lappend rows $row
      set worst_difference [expr {max($worst_difference, $row_difference)}]
    }
  }

  # Print the table
  puts ""
  puts [format "%-16s %-16s %9s %9s %9s %9s %7s" port "$corner arc" "lib rise" "sta rise" "lib fall" "sta fall" "diff ps"]
  foreach row $rows {
    puts [format "%-16s %-16s %9s %9s %9s %9s %7s" {*}$row]
  }
  puts ""
  dict for {kind worst} $worst_model {
    lassign $worst model name edge
    puts [format "check: largest %s in the %s model %.4f ns, %s %s" $kind $corner $model $name $edge]
  }
  if {![llength $rows]} { fail "no fused_* or pix_* ports in $design.v" }
  set message [format "%d ports at %s, largest difference %.2f ps against %.1f ps" \
    [llength $rows] $corner $worst_difference $tolerance_ps]
  if {$failures} { puts "check: $message" } else { pass $message }
  finish
}

# Files of the views
set expected [list $design.odb $design.gds $design.v $design.spef ${design}_slow.spef ${design}_fast.spef \
  ${design}_slow.lib ${design}_typ.lib ${design}_fast.lib $design.lef ${design}_func.sdc ${design}_shift.sdc $design.pins]
set missing 0
foreach file $expected {
  if {![file exists $views/$file] || [file size $views/$file] == 0} {
    fail "$file is missing or empty"
    incr missing
  }
}
if {!$missing} { pass "all [llength $expected] view files present" }

# Check the capacitance scale of each parasitics file
source flow/extract.tcl
foreach {corner file scale} [list typ $design.spef 1 slow ${design}_slow.spef [dict get $capacitance_scale slow] \
    fast ${design}_fast.spef [dict get $capacitance_scale fast]] {
  if {![file exists $views/$file]} continue
  set channel [open $views/$file]
  set head [read $channel 2000]
  close $channel
  if {![regexp -line {^\*C_UNIT (\S+) PF} $head -> unit] || $unit != $scale} {
    fail "$file does not carry the capacitance scale $scale of the $corner corner"
  } else {
    pass "$file carries the capacitance unit $unit pF"
  }
}
if {![file exists $views/$design.odb] || ![file exists $views/$design.lef]} { finish }

# Read the database and the abstract
read_db $views/$design.odb
read_lef -library $views/$design.lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$design.lef holds no macro $design"
  finish
}
puts "check: read $design.odb and $design.lef"

# Find the edge that a box touches within an outline
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc box_edge {box x0 y0 x1 y1} {
  set gaps [list west [expr {[$box xMin] - $x0}] east [expr {$x1 - [$box xMax]}] \
    south [expr {[$box yMin] - $y0}] north [expr {$y1 - [$box yMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  if {[dict get $gaps $edge] > 0} { return area }
  return $edge
}
proc along {edge box x0 y0} {
  if {$edge in {north south}} { return [microns [expr {[$box xCenter] - $x0}]] }
  return [microns [expr {[$box yCenter] - $y0}]]
}

# Check the die size
set die [$block getDieArea]
set die_size [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]
set lef_size [format "%.3f x %.3f" [microns [$master getWidth]] [microns [$master getHeight]]]
if {$die_size ne $lef_size} {
  fail "die $die_size um, abstract $lef_size um"
} else {
  pass "die and abstract $die_size um"
}

# Collect the database's pins
set database_pins {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  set layers {}
  foreach pin $pins {
    foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  set layers [lsort -unique $layers]
  set box [$bterm getBBox]
  set edge [box_edge $box [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  dict set database_pins [$bterm getName] [list [string tolower [$bterm getIoType]] $edge $layers \
    [along $edge $box [$die xMin] [$die yMin]] [llength $pins]]
}

# Collect the abstract's pins
set lef_pins {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
  }
  set box [$mterm getBBox]
  set edge [box_edge $box 0 0 [$master getWidth] [$master getHeight]]
  dict set lef_pins [$mterm getName] [list [string tolower [$mterm getIoType]] $edge [lsort -unique $layers] \
    [along $edge $box 0 0]]
}

# Compare the pins
if {[dict size $database_pins] != [dict size $lef_pins]} {
  fail "database has [dict size $database_pins] pins, abstract [dict size $lef_pins]"
} else {
  pass "database and abstract have [dict size $lef_pins] pins each"
}
dict for {name pin} $database_pins {
  if {![dict exists $lef_pins $name]} {
    fail "pin $name is missing from the abstract"
    continue
  }
  lassign $pin direction edge layers position
  lassign [dict get $lef_pins $name] lef_direction lef_edge lef_layers lef_position
  if {$direction ne $lef_direction || $edge ne $lef_edge || $layers ne $lef_layers} {
    fail "pin $name is $direction $edge on $layers in the database, $lef_direction $lef_edge on $lef_layers in the abstract"
  } elseif {abs($position - $lef_position) > 0.0015} {
    fail "pin $name is at $position um in the database, $lef_position um in the abstract"
  }
}
dict for {name pin} $lef_pins {
  if {![dict exists $database_pins $name]} { fail "abstract pin $name is not in the database" }
}

# Check the obstruction layers
# The block's shapes reach TopMetal1, its supply straps, and TopMetal2 stays
# with the top level.
set top_layer TopMetal1
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set wanted {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} { lappend wanted [$layer getName] }
}
set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
foreach layer $wanted {
  if {$layer ni $obstructed} { fail "abstract has no obstruction on $layer" }
}
foreach layer $obstructed {
  if {$layer ni $wanted} { fail "abstract has an obstruction on $layer, above $top_layer" }
}
pass "abstract obstructs [join $obstructed {, }]"

# Check the pin order against the database
set pin_order {}
set channel [open $views/$design.pins]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[llength $line] != 6} {
    fail "$design.pins line $line_number has [llength $line] fields: $line"
    continue
  }
  dict set pin_order [lindex $line 0] [lrange $line 1 end]
}
close $channel
set edge_lists {}
dict for {name pin} $database_pins {
  lassign $pin direction edge layers position shapes
  if {$edge eq "area"} continue
  if {$shapes != 1} { fail "pin $name has $shapes shapes in the database" }
  dict lappend edge_lists $edge [list $name $position]
}
set signal_count 0
dict for {edge pins} $edge_lists {
  set order 0
  foreach entry [lsort -real -index 1 $pins] {
    lassign $entry name position
    incr order
    incr signal_count
    lassign [dict get $database_pins $name] direction edge layers
    if {![dict exists $pin_order $name]} {
      fail "pin $name is missing from $design.pins"
      continue
    }
    lassign [dict get $pin_order $name] file_direction file_edge file_layer file_position file_order
    if {$file_direction ne $direction || $file_edge ne $edge || $file_layer ne $layers || $file_order != $order} {
      fail "pin $name is $direction $edge $layers number $order, $design.pins has $file_direction $file_edge $file_layer number $file_order"
    } elseif {abs($file_position - $position) > 0.0015} {
      fail "pin $name is at $position um, $design.pins has $file_position um"
    }
  }
}
if {[dict size $pin_order] != $signal_count} {
  fail "$design.pins has [dict size $pin_order] pins, the database $signal_count signal pins"
} else {
  pass "$design.pins lists the $signal_count signal pins"
}

# Print the pins by edge and layer
set counts {}
foreach {source pins} [list database $database_pins abstract $lef_pins] {
  dict for {name pin} $pins {
    set key "[lindex $pin 1] [join [lindex $pin 2] +]"
    dict incr counts $key,$source
  }
}
dict for {name pin} $pin_order {
  dict incr counts "[lindex $pin 1] [lindex $pin 2],pins"
}
set keys [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
puts ""
puts [format "%-20s %9s %9s %9s" "edge and layer" database abstract "pin order"]
foreach key $keys {
  set row [list $key]
  foreach source {database abstract pins} {
    lappend row [expr {[dict exists $counts $key,$source] ? [dict get $counts $key,$source] : 0}]
  }
  puts [format "%-20s %9s %9s %9s" {*}$row]
}
puts "die in um: database $die_size, abstract $lef_size"
puts ""
finish
