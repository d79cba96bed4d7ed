# Clock wire comparison
source flow/common.tcl
read_views
read_db $::env(START_DB)
set start [ord::get_db_block]
puts "check: reading start $::env(START_DB)"
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_DB)
set eco [[$eco_db getChip] getBlock]
puts "check: reading ECO $::env(ECO_DB)"

set failures 0
proc fail {message} {
  incr ::failures
  puts "check: FAIL $message"
}
proc pass {message} {
  puts "check: pass $message"
}

# Clock nets of a block
# The trace walks from the clock ports through buffers, inverters and the
# clock input of clock gates. Any other input pin ends it as a sink.
set clock_ports {clk ring_clk}
proc clock_nets {block label} {
  set nets {}
  set pending {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock port $port missing in the $label database"
      continue
    }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set buffer [regexp {^sg13g2_(buf|inv|dlygate)} $master]
      set gate [expr {[regexp {^sg13g2_s?lgcp_} $master] && [[$term getMTerm] getName] eq "CLK"}]
      if {!$buffer && !$gate} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $nets
}

# Driver and sink pins of a net
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set role [expr {[$term isOutputSignal] ? "driver" : "sink"}]
    lappend pins "$role [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "sink"}]
    lappend pins "$role port [$bterm getName]"
  }
  return [lsort $pins]
}

# Patches of a regular wire
# The path iterator skips patch rectangles, and the decoder's getRect takes
# reference arguments that Tcl can't pass. Read each offset from the raw wire
# data instead and anchor it at the point and layer the decoder is on.
set rect_opcode 14
set decoder [odb::dbWireDecoder]
proc wire_patches {wire} {
  set offsets {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == $::rect_opcode} {
      lappend offsets [lmap k {0 1 2 3} { $wire getData [expr {$i + $k}] }]
    }
  }
  if {![llength $offsets]} { return {} }
  set patches {}
  $::decoder begin $wire
  while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_RECT} continue
    lassign [$::decoder getPoint] x y
    lassign [lindex $offsets [llength $patches]] left bottom right top
    lappend patches "rect [[$::decoder getLayer] getName] [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]"
  }
  if {[llength $patches] != [llength $offsets]} {
    fail "[[$wire getNet] getName] has [llength $offsets] patches in its data, [llength $patches] decoded"
  }
  return $patches
}

# Routed shapes of a net, regular and special wires
# Regular wires are read through the path iterator, which gives each segment
# as its drawn rectangle, extensions and non-default widths included.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::paths begin $wire
    while {[$::paths getNextPath $::path]} {
      while {[$::paths getNextShape $::path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $::path_shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set point [odb::dbWirePathShape_point_get $::path_shape]
          lappend shapes "via [$via getName] [$point getX] [$point getY]"
        } else {
          lappend shapes "rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
    lappend shapes {*}[wire_patches $wire]
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set point [$box getViaXY]
        lappend shapes "via [$via getName] [$point getX] [$point getY]"
      } else {
        lappend shapes "rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort -unique $shapes]
}

# Trace both databases
set start_nets [clock_nets $start start]
set eco_nets [clock_nets $eco ECO]
set sinks 0
dict for {name net} $start_nets {
  foreach pin [net_pins $net] { if {[string match sink* $pin]} { incr sinks } }
}
if {[dict size $start_nets] == 0} {
  fail "no clock net traced in the start database"
} else {
  pass "traced [dict size $start_nets] clock nets with $sinks load pins from $clock_ports"
}
set extra [lmap name [dict keys $eco_nets] { if {[dict exists $start_nets $name]} continue; set name }]
if {[llength $extra]} {
  fail "[llength $extra] clock nets only in the ECO: [lrange $extra 0 4]"
}

# Compare wires and pins net by net
set compared 0
set shape_count 0
set special_nets 0
set bad {}
dict for {name net} $start_nets {
  set start_shapes [wire_shapes $net]
  if {![llength $start_shapes]} {
    lappend bad "$name has no wire in the start database"
    continue
  }
  set other [$eco findNet $name]
  if {$other eq "NULL"} {
    lappend bad "$name missing in the ECO"
    continue
  }
  if {[llength [$other getSWires]]} { incr special_nets }
  set eco_shapes [wire_shapes $other]
  incr compared
  incr shape_count [llength $start_shapes]
  if {[net_pins $net] ne [net_pins $other]} {
    lappend bad "$name connects other pins in the ECO"
  }
  if {$start_shapes ne $eco_shapes} {
    set lost [lmap shape $start_shapes { if {$shape in $eco_shapes} continue; set shape }]
    set gained [lmap shape $eco_shapes { if {$shape in $start_shapes} continue; set shape }]
    set message "$name wire differs, [llength $lost] shapes lost, [llength $gained] gained"
    if {[llength $lost]} { append message ", first lost {[lindex $lost 0]}" }
    if {[llength $gained]} { append message ", first gained {[lindex $gained 0]}" }
    lappend bad $message
  }
}

# Report
puts "check: compared $compared clock nets and $shape_count shapes, $special_nets hold special wires in the ECO"
if {[llength $bad]} {
  foreach line [lrange $bad 0 9] { fail $line }
  if {[llength $bad] > 10} { fail "[expr {[llength $bad] - 10}] more clock nets differ" }
} elseif {$compared == 0 || $shape_count == 0} {
  fail "no clock wire compared"
} else {
  pass "$compared clock nets with the same pins and $shape_count identical shapes"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: clock wires unchanged"
