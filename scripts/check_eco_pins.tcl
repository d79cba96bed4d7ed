# ECO pin placement check
source flow/common.tcl
read_views
read_db $::env(START_DB)
set start [ord::get_db_block]
puts "check: reading start $::env(START_DB)"
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_DB)
set eco [[$eco_db getChip] getBlock]
puts "check: reading ECO $::env(ECO_DB)"

set top_signal_layer Metal5

set failures 0
proc fail {message} {
  incr ::failures
  puts "check: FAIL $message"
}
proc pass {message} {
  puts "check: pass $message"
}

# Compare the outline
foreach {what method} {die getDieArea core getCoreArea} {
  set before [$start $method]
  set after [$eco $method]
  set box_before [list [$before xMin] [$before yMin] [$before xMax] [$before yMax]]
  set box_after [list [$after xMin] [$after yMin] [$after xMax] [$after yMax]]
  if {$box_before ne $box_after} {
    fail "$what changed from {$box_before} to {$box_after}"
  } else {
    pass "$what unchanged {$box_after}"
  }
}
set die [$eco getDieArea]
set die_top [$die yMax]
set west_third [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 3.0}]

# Find the interface channel
# The north row is the macros above the die's middle, taken west to east.
set north {}
foreach inst [$eco getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
    lappend north [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set north [lsort -integer -index 0 $north]
if {[llength $north] < 2} {
  fail "found [llength $north] north macros of $sram_master, need two"
  puts "check: $failures failures"
  exit 1
}
lassign [lindex $north 0] -> channel_left west_macro
lassign [lindex $north 1] channel_right -> east_macro
puts [format "check: channel %.2f to %.2f um between %s and %s, west third ends at %.2f um" \
  [microns $channel_left] [microns $channel_right] $west_macro $east_macro [microns $west_third]]

# Pin boxes of a port
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

# Take the pin order from the start database
# The fused group runs up the east edge in the team's pin order, so its order
# by y in the start database must match the order named here.
set expected {fused_valid fused_frame fused_line}
set bits 0
foreach bterm [$start getBTerms] {
  if {[string match {fused_pixel\[*\]} [$bterm getName]]} { incr bits }
}
for {set i 0} {$i < $bits} {incr i} { lappend expected "fused_pixel\[$i\]" }
set start_order {}
foreach name $expected {
  set bterm [$start findBTerm $name]
  if {$bterm eq "NULL" || ![llength [pin_boxes $bterm]]} {
    fail "$name has no pin in the start database"
    continue
  }
  lassign [lindex [pin_boxes $bterm] 0] layer left bottom right top
  lappend start_order [list $name [expr {($bottom + $top) / 2}]]
}
set start_order [lmap entry [lsort -integer -index 1 $start_order] { lindex $entry 0 }]
if {$bits != 12 || $start_order ne $expected} {
  fail "start pin order {$start_order} with $bits pixel bits is not {$expected}"
} else {
  pass "start order by y [lindex $expected 0] to [lindex $expected end], [llength $expected] pins"
}

# Check each fused pin
set level [[[$eco getTech] findLayer $top_signal_layer] getRoutingLevel]
set placed {}
set bad {}
foreach name $expected {
  set bterm [$eco findBTerm $name]
  if {$bterm eq "NULL" || ![llength [pin_boxes $bterm]]} {
    lappend bad "$name has no pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend bad "$name is [$bpin getPlacementStatus]" }
  }
  foreach box [pin_boxes $bterm] {
    lassign $box layer left bottom right top
    set where [format "%s on %s (%.3f %.3f %.3f %.3f)" $name $layer \
      [microns $left] [microns $bottom] [microns $right] [microns $top]]
    set routing_level [[[$eco getTech] findLayer $layer] getRoutingLevel]
    if {$routing_level < 1 || $routing_level > $level} { lappend bad "$where above $top_signal_layer" }
    if {$top != $die_top} { lappend bad "$where off the north edge" }
    if {$left < $channel_left || $right > $channel_right} { lappend bad "$where outside the channel" }
    if {$right > $west_third} { lappend bad "$where east of the west third" }
  }
  lassign [lindex [pin_boxes $bterm] 0] layer left bottom right top
  lappend placed [list $name [expr {($left + $right) / 2}]]
}
if {[llength $bad]} {
  foreach line [lrange $bad 0 9] { fail $line }
  if {[llength $bad] > 10} { fail "[expr {[llength $bad] - 10}] more pin faults" }
} else {
  set xs [lmap entry $placed { lindex $entry 1 }]
  pass [format "%d fused pins on the north edge from %.2f to %.2f um, on %s or below" \
    [llength $placed] [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::max {*}$xs]] $top_signal_layer]
}

# Check the order west to east
set order [lmap entry [lsort -integer -index 1 $placed] { lindex $entry 0 }]
set distinct [llength [lsort -unique [lmap entry $placed { lindex $entry 1 }]]]
if {$distinct != [llength $placed]} {
  fail "[llength $placed] fused pins stand at only $distinct distinct x positions"
} elseif {$order ne $expected} {
  set position [lsearch -exact [lmap a $order b $expected { expr {$a eq $b} }] 0]
  fail "fused pins out of order west to east, place $position holds [lindex $order $position], not [lindex $expected $position]"
} else {
  pass "fused pins in the team's order west to east"
}

# Compare every other port
set changed {}
set other_count 0
foreach bterm [$start getBTerms] {
  set name [$bterm getName]
  if {[string match fused_* $name]} continue
  incr other_count
  set other [$eco findBTerm $name]
  if {$other eq "NULL"} {
    lappend changed "$name missing"
  } elseif {[pin_boxes $bterm] ne [pin_boxes $other]} {
    lappend changed "$name {[pin_boxes $bterm]} became {[pin_boxes $other]}"
  }
}
foreach bterm [$eco getBTerms] {
  set name [$bterm getName]
  if {[string match fused_* $name] ? $name ni $expected : [$start findBTerm $name] eq "NULL"} {
    lappend changed "$name added"
  }
}
if {$other_count == 0} {
  fail "no other port in the start database"
} elseif {[llength $changed]} {
  fail "[llength $changed] other ports differ: [join [lrange $changed 0 4] {, }]"
} else {
  pass "$other_count other ports keep exactly their pin shapes"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: ECO pins placed"
