# Floorplan and scan check
source flow/common.tcl
read_views
read_db $::env(CHECK_DB)
puts "check: reading $::env(CHECK_DB)"
set revision [expr {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) ne "" ? $::env(CHECK_REVISION) : "base"}]
if {$revision ni {base eco}} {
  puts "check: FAIL unknown CHECK_REVISION $revision, expected base or eco"
  exit 1
}

# Targets of the specification
set target_utilization 52.0
set utilization_tolerance 3.0
set prefreeze_max_utilization 70.0
set min_aspect 3.5
set max_aspect 4.5
set min_halo 40.0
set min_channel 80.0
set min_west_channel 100.0
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set unused_layer TopMetal2
set pixel_chains 8
set ring_chains 1

set failures 0
proc fail {message} {
  incr ::failures
  puts "check: FAIL $message"
}
proc pass {message} {
  puts "check: pass $message"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Check the flow settings
if {$macro_halo < $min_halo} { fail "setting macro_halo $macro_halo um is below $min_halo um" }
if {$west_channel < $min_west_channel} { fail "setting west_channel $west_channel um is below $min_west_channel um" }
lassign [split $signal_layers -] low_layer high_layer
if {[[$tech findLayer $high_layer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
  fail "setting signal_layers $signal_layers reaches above $top_signal_layer"
}

# Check the outline
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
if {$aspect < $min_aspect || $aspect > $max_aspect} {
  fail [format "core aspect %.2f is outside %.1f to %.1f" $aspect $min_aspect $max_aspect]
} else {
  pass [format "core %.1f x %.1f um, aspect %.2f" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect]
}

# Check utilization
set cell_area 0
set macro_area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
  $utilization $cell_area $macro_area $core_area $target_utilization]
# The 52% target binds the outline set at RTL freeze. Until then the outline
# is the plan's estimate, and only the placement bound applies.
if {$::rtl_frozen} {
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail $message
  } else {
    pass $message
  }
} elseif {$utilization > $prefreeze_max_utilization} {
  fail "$message, above the pre-freeze bound of $prefreeze_max_utilization%"
} else {
  puts "check: open $message, applies from RTL freeze (now within the pre-freeze bound of $prefreeze_max_utilization%)"
}

# Check macro rows, orientation and lane columns
set macros [macro_instances]
if {[llength $macros] != 12} {
  fail "expected 12 macros, found [llength $macros]"
}
set columns [lsort -real -unique [lmap inst $macros { microns [[$inst getBBox] xMin] }]]
set before $failures
foreach inst $macros {
  set name [$inst getName]
  lassign [macro_slot $inst] lane role column row
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set found [lsearch -exact -real $columns [microns [$box xMin]]]
  if {$found != $column} {
    fail "$name of lane $lane ($role) sits in column $found, not $column"
  }
  if {$row eq "north"} {
    if {$orientation ne "R0"} { fail "$name is $orientation, north macros must be R0" }
    if {[$box yMax] != [$core yMax]} { fail "$name is not flush with the north core edge" }
  } else {
    if {$orientation ne "MX"} { fail "$name is $orientation, south macros must be MX" }
    if {[$box yMin] != [$core yMin]} { fail "$name is not flush with the south core edge" }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
}
if {[llength $columns] != 6} {
  fail "macros stand in [llength $columns] columns, not 6"
} elseif {$failures == $before} {
  pass "12 macros in 6 lane columns, north R0 and south MX, flush with the core edges"
}

# Check channels and the west end
set master [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set narrowest 1e9
for {set i 0} {$i < [llength $columns] - 1} {incr i} {
  set gap [expr {[lindex $columns [expr {$i + 1}]] - [lindex $columns $i] - $macro_width}]
  set narrowest [expr {min($narrowest, $gap)}]
}
if {$narrowest < $min_channel} {
  fail [format "narrowest channel %.2f um is below %.0f um" $narrowest $min_channel]
} else {
  pass [format "channels at least %.2f um" $narrowest]
}
set west [expr {[lindex $columns 0] - $core_lx}]
if {$west < $min_west_channel} {
  fail [format "west channel %.2f um is below %.0f um" $west $min_west_channel]
} else {
  pass [format "west channel %.2f um" $west]
}

# Check halos and rows
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [microns [$halo xMin]] < $min_halo || [microns [$halo yMin]] < $min_halo ||
      [microns [$halo xMax]] < $min_halo || [microns [$halo yMax]] < $min_halo} {
    fail "[$inst getName] has no halo of $min_halo um"
  }
  set reach [dbu $min_halo]
  lappend halo_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
proc inside_any {boxes left bottom right top} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} { return 1 }
  }
  return 0
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  if {[inside_any $halo_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr intruders }
}
set rows_in_halos 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[inside_any $halo_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr rows_in_halos }
}
if {$intruders || $rows_in_halos} {
  fail "$intruders cells and $rows_in_halos rows lie within $min_halo um of a macro"
} else {
  pass "no cell or row within $min_halo um of a macro"
}

# Check the interface channel
set north [lsort -real -index 0 [lmap inst $macros {
  if {[lindex [macro_slot $inst] 3] ne "north"} continue
  list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] [microns [[$inst getBBox] yMin]]
}]]
lassign [lindex $north 0] -> channel_left channel_bottom
set channel_right [lindex $north 1 0]
set channel [list [dbu $channel_left] [dbu [expr {$channel_bottom - $min_halo}]] [dbu $channel_right] [$core yMax]]
set crowding 0
foreach inst $cells {
  set box [$inst getBBox]
  if {[inside_any [list $channel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { incr crowding }
}
set mouth_blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= [dbu $channel_left] && [$box xMax] <= [dbu $channel_right] &&
      [$box yMax] <= [lindex $channel 1] && [$blockage getMaxDensity] > 0 &&
      [$blockage getMaxDensity] <= $eco_channel_density} {
    incr mouth_blockages
  }
}
set open_layers 1
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ni {Metal2 Metal4}} continue
      if {[inside_any [list $channel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { set open_layers 0 }
    }
  }
}
set channel_text [format "interface channel %.2f to %.2f um" $channel_left $channel_right]
if {$crowding} { fail "$crowding cells in the $channel_text" }
if {!$mouth_blockages} { fail "no partial blockage of at most $eco_channel_density% below the $channel_text" }
if {!$open_layers} { fail "supply wires on Metal2 or Metal4 in the $channel_text" }
if {!$crowding && $mouth_blockages && $open_layers} {
  pass "$channel_text empty, mouth blocked to $eco_channel_density%, Metal2 and Metal4 open"
}

# Check pin sides
set band_bottom [expr {$core_ly + $macro_height + $min_halo}]
set band_top [expr {$core_uy - $macro_height - $min_halo}]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_place $name] x y
  if {[string match pix_* $name]} {
    set good [expr {$x <= 1.0 && $y >= $band_bottom && $y <= $band_top}]
  } elseif {[string match fused_* $name] && $revision eq "eco"} {
    set good [expr {$y >= $die_height - 1.0 && $x >= $channel_left && $x <= $channel_right && $x <= $die_width / 3}]
  } elseif {[string match fused_* $name]} {
    set good [expr {$x >= $die_width - 1.0 && $y >= $band_bottom && $y <= $band_top}]
  } elseif {$name in {clk rst_n}} {
    set good [expr {$y <= 1.0 && abs($x - $die_width / 2) <= $die_width * 0.05}]
  } elseif {[string match ring_* $name]} {
    set good [expr {$y <= 1.0 && $x <= $core_lx + $min_west_channel}]
  } elseif {[string match scan_* $name]} {
    set good [expr {$y <= 1.0 && $x <= $die_width / 3}]
  } else {
    set good 0
  }
  if {!$good} { lappend misplaced [format "%s (%.1f, %.1f)" $name $x $y] }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        lappend misplaced "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[llength $misplaced]} {
  fail "pins off their sides: [join $misplaced {, }]"
} elseif {$revision eq "eco"} {
  pass "pixel pins west, fused pins north in the $channel_text, clock south centre, ring and scan pins south-west"
} else {
  pass "pixel pins west, fused pins east, clock south centre, ring and scan pins south-west"
}

# Check routing and supply layers
set level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $level || [$block getMaxRoutingLayer] <= 0} {
  fail "routing layers end at level [$block getMaxRoutingLayer], not at $top_signal_layer or below"
} else {
  pass "signal routing [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
}
set unused 0
set high_signals 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $unused_layer} { incr unused }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} { incr high_signals }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  if {[lsort -unique $layers] ne $supply_pin_layer} {
    fail "$supply pins on [lsort -unique $layers], not $supply_pin_layer"
  }
}
if {$unused || $high_signals} {
  fail "$unused shapes on $unused_layer, $high_signals signal shapes above $top_signal_layer"
} else {
  pass "nothing on $unused_layer, supply pins on $supply_pin_layer"
}

# Check scan cells
set plain 0
set scan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
  if {![string match sg13g2_sdf* [$master getName]]} {
    incr plain
    continue
  }
  lappend scan $inst
}
if {$plain} {
  fail "$plain flip-flops have no scan input"
} else {
  pass "all [llength $scan] flip-flops are scan cells"
}

# Check scan enables
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}
proc through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}
set floating 0
set foreign_enables 0
foreach inst $scan {
  set enable_net [[$inst findITerm SCE] getNet]
  if {[[$inst findITerm SCD] getNet] eq "NULL" || $enable_net eq "NULL"} {
    incr floating
  } elseif {[[through_buffers $enable_net] getName] ne "scan_en"} {
    incr foreign_enables
  }
}
if {$floating || $foreign_enables} {
  fail "$floating scan cells with a floating scan pin, $foreign_enables with an enable other than scan_en"
} else {
  pass "every scan cell takes its enable from scan_en"
}

# Clock port and edge of a net
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [expr {$inversions % 2 ? "~[$bterm getName]" : [$bterm getName]}]
        }
      }
      return unknown
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return unknown
    }
  }
  return unknown
}

# Scan cells and output ports that a net shifts into, through buffers
proc shift_targets {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend flops $inst
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$inst getMaster] findMTerm X]
        if {$output ne "NULL" && [[$inst getITerm $output] getNet] ne "NULL"} {
          lappend pending [[$inst getITerm $output] getNet]
        }
      }
    }
  }
  return [list $flops $ports]
}

# Check chains
# Each chain is traced from its scan input through scan data and outputs to
# its scan output. Every first stage of a synchronizer must shift into the
# flip-flop that its output feeds, and no chain may end on one.
set chain_count [expr {$pixel_chains + $ring_chains}]
set on_chain [dict create]
set pixel_lengths {}
set broken 0
set mixed 0
set split_stages {}
set end_stages {}
for {set k 0} {$k < $chain_count} {incr k} {
  set expected [expr {$k < $pixel_chains ? "clk" : "ring_clk"}]
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set clocks {}
  set ending ""
  while {$net ne "NULL" && [llength $flops] <= [llength $scan]} {
    lassign [shift_targets $net] targets ports
    if {[llength $targets] == 0 && [llength $ports] == 0} {
      set ending "no scan input"
      break
    }
    if {[llength $targets] + [llength $ports] > 1} {
      set ending "a fork into [llength $targets] scan cells and [llength $ports] scan outputs"
      break
    }
    if {[llength $ports]} {
      set ending [lindex $ports 0]
      break
    }
    set inst [lindex $targets 0]
    lappend flops $inst
    dict incr on_chain $inst
    dict incr clocks [clock_root [[$inst findITerm CLK] getNet]]
    set net [[$inst findITerm Q] getNet]
  }
  set length [llength $flops]
  set last [expr {$length ? [[lindex $flops end] getName] : "none"}]
  if {$ending ne "scan_out\[$k\]"} {
    incr broken
    if {$ending eq ""} { set ending [expr {$net eq "NULL" ? "an open pin" : "a loop"}] }
    fail "chain $k from scan_in\[$k\] ends at $ending after $length cells"
    continue
  }
  if {[dict keys $clocks] ne $expected} {
    incr mixed
    fail "chain $k holds cells on [join [lmap {clock count} $clocks { string cat "$count $clock" }] {, }], not only $expected"
  }
  for {set i 0} {$i < $length} {incr i} {
    set inst [lindex $flops $i]
    if {![string match *first_stage* [$inst getName]]} continue
    if {$i == $length - 1} {
      lappend end_stages [$inst getName]
    } elseif {[through_buffers [[[lindex $flops [expr {$i + 1}]] findITerm D] getNet]] ne [[$inst findITerm Q] getNet]} {
      lappend split_stages [$inst getName]
    }
  }
  if {$k < $pixel_chains} { lappend pixel_lengths $length }
  puts "check: chain $k on $expected, $length cells, last $last"
}

# Check coverage and balance
set missing 0
set repeated 0
foreach inst $scan {
  if {![dict exists $on_chain $inst]} {
    incr missing
  } elseif {[dict get $on_chain $inst] > 1} {
    incr repeated
  }
}
if {$broken == 0 && $mixed == 0} {
  pass "$pixel_chains chains on clk and $ring_chains on ring_clk, each from scan_in to scan_out on one clock edge"
}
if {$missing || $repeated} {
  fail "$missing scan cells on no chain, $repeated on more than one"
} else {
  pass "all [llength $scan] scan cells on exactly one chain"
}
if {[llength $pixel_lengths] != $pixel_chains} {
  fail "only [llength $pixel_lengths] of $pixel_chains clk chains traced, balance not judged"
} elseif {[tcl::mathfunc::max {*}$pixel_lengths] - [tcl::mathfunc::min {*}$pixel_lengths] > 1} {
  fail "clk chain lengths $pixel_lengths differ by more than one"
} else {
  pass "clk chain lengths $pixel_lengths differ by at most one"
}
if {[llength $end_stages] || [llength $split_stages]} {
  fail "chains end on synchronizer first stages {$end_stages}, first stages not followed by their second {$split_stages}"
} elseif {$broken == 0} {
  pass "no chain ends on a synchronizer's first stage, each first stage shifts into its own second stage"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan targets met"
