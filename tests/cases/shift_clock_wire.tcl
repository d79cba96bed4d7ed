# Database with one clock wire changed
source flow/common.tcl
read_views
read_db $::env(START_DB)
set block [ord::get_db_block]
set fault [expr {[info exists ::env(CLOCK_FAULT)] ? $::env(CLOCK_FAULT) : "shift"}]

# Pick the clock net of the first flip-flop
set net NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm CLK] ne "NULL"} {
    set net [[$inst findITerm CLK] getNet]
    break
  }
}
if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "no routed flip-flop clock net" }
set wire [$net getWire]

# Hang the flip-flop on the next leaf net
if {$fault eq "sink"} {
  set term [$inst findITerm CLK]
  foreach other [$block getNets] {
    if {$other ne $net && [string match clknet_leaf_* [$other getName]]} break
  }
  $term disconnect
  $term connect $other
  puts "fault: moved [$inst getName]/CLK from [$net getName] to [$other getName]"
  write_db $::env(FAULT_DB)
  exit
}

# Strip the wire
if {$fault eq "strip"} {
  odb::dbWire_destroy $wire
  puts "fault: removed the wire of [$net getName]"
  write_db $::env(FAULT_DB)
  exit
}

# Read patch offsets from the raw wire data
set offsets {}
for {set i 0} {$i < [$wire length]} {incr i} {
  if {([$wire getOpcode $i] & 31) == 14} {
    lappend offsets [lmap k {0 1 2 3} { $wire getData [expr {$i + $k}] }]
  }
}

# Decode the wire into steps
set steps {}
set patches 0
set decoder [odb::dbWireDecoder]
$decoder begin $wire
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  switch -- $opcode \
    $odb::dbWireDecoder_PATH {
      lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
    } \
    $odb::dbWireDecoder_JUNCTION {
      lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
    } \
    $odb::dbWireDecoder_RULE {
      lappend steps [list rule [$decoder getRule]]
    } \
    $odb::dbWireDecoder_POINT {
      lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
    } \
    $odb::dbWireDecoder_POINT_EXT {
      lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
    } \
    $odb::dbWireDecoder_VIA {
      lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
    } \
    $odb::dbWireDecoder_TECH_VIA {
      lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
    } \
    $odb::dbWireDecoder_RECT {
      lappend steps [list rect {*}[lindex $offsets $patches]]
      incr patches
    } \
    $odb::dbWireDecoder_ITERM {
      lappend steps [list iterm [$decoder getITerm]]
    } \
    $odb::dbWireDecoder_BTERM {
      lappend steps [list bterm [$decoder getBTerm]]
    } \
    default {
      error "wire of [$net getName] holds opcode $opcode, which this case can't rewrite"
    }
}

# Find a straight path of two points and move it sideways by one site
# A path that is exactly a path start, an optional rule and two points is
# moved, so no via or later branch loses its place.
set moved ""
if {$fault eq "shift"} {
  for {set i 0} {$i < [llength $steps]} {incr i} {
    if {[lindex $steps $i 0] ne "path"} continue
    set first [expr {[lindex $steps [expr {$i + 1}] 0] eq "rule" ? $i + 2 : $i + 1}]
    set second [expr {$first + 1}]
    set after [lindex $steps [expr {$second + 1}] 0]
    if {[lindex $steps $first 0] ne "point" || [lindex $steps $second 0] ne "point"} continue
    if {$after ni {path junction {}}} continue
    lassign [lrange [lindex $steps $first] 2 3] x1 y1
    lassign [lrange [lindex $steps $second] 2 3] x2 y2
    set offset [dbu $site_width]
    set dx [expr {$y1 == $y2 ? 0 : $offset}]
    set dy [expr {$y1 == $y2 ? $offset : 0}]
    lset steps $first 2 [expr {$x1 + $dx}]
    lset steps $first 3 [expr {$y1 + $dy}]
    lset steps $second 2 [expr {$x2 + $dx}]
    lset steps $second 3 [expr {$y2 + $dy}]
    set moved "[[lindex $steps $i 1] getName] segment ($x1 $y1)-($x2 $y2) by ($dx $dy)"
    break
  }
  if {$moved eq ""} { error "no straight two-point path on [$net getName]" }
}

# Write the steps back into a new wire
odb::dbWire_destroy $wire
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set junctions {}
for {set i 0} {$i < [llength $steps]} {incr i} {
  set step [lindex $steps $i]
  set rule [expr {[lindex $steps [expr {$i + 1}] 0] eq "rule" ? [lindex $steps [expr {$i + 1}] 1] : ""}]
  switch -- [lindex $step 0] {
    path {
      if {$rule eq ""} {
        $encoder newPath [lindex $step 1] [lindex $step 2]
      } else {
        $encoder newPath [lindex $step 1] [lindex $step 2] $rule
      }
    }
    junction {
      set start [dict get $junctions [lindex $step 1]]
      if {$rule eq ""} {
        $encoder newPath $start [lindex $step 2]
      } else {
        $encoder newPath $start [lindex $step 2] $rule
      }
    }
    point { dict set junctions [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3]] }
    point_ext { dict set junctions [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3] [lindex $step 4] 0] }
    via { dict set junctions [lindex $step 1] [$encoder addVia [lindex $step 2]] }
    tech_via { dict set junctions [lindex $step 1] [$encoder addTechVia [lindex $step 2]] }
    rect { $encoder addRect {*}[lrange $step 1 4] }
    iterm { $encoder addITerm [lindex $step 1] }
    bterm { $encoder addBTerm [lindex $step 1] }
  }
}
$encoder end
if {$fault eq "shift"} {
  puts "fault: moved the $moved on [$net getName]"
} else {
  puts "fault: rewrote the wire of [$net getName] unchanged, [llength $steps] steps"
}
write_db $::env(FAULT_DB)
