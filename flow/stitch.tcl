# Scan chains, spare cells and input diodes
source flow/common.tcl
load_stage 6_global_place

set block [ord::get_db_block]
set pixel_chains 8
set chain_count [expr {$pixel_chains + 1}]

# Clock root of a net
# Buffers and clock gates keep the edge and inverters flip it. The answer is
# the input port and the number of inversions, or nothing if the trace stops
# at any other cell.
set clock_roots {}
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  set inversions 0
  set root {}
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [list [$bterm getName] $inversions] }
      }
      break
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
      break
    }
  }
  dict set ::clock_roots $start $root
  return $root
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the flip-flops by clock
set domains [dict create clk {} ring_clk {}]
set unclassified {}
set falling {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
  if {![string match sg13g2_sdf* [$master getName]]} {
    lappend plain [$inst getName]
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq {} || ![dict exists $domains [lindex $root 0]]} {
    lappend unclassified [$inst getName]
  } elseif {[lindex $root 1] % 2} {
    lappend falling [$inst getName]
  } else {
    dict lappend domains [lindex $root 0] $inst
  }
}
if {[llength $plain]} {
  error "[llength $plain] flip-flops have no scan input, first [lindex $plain 0]"
}
if {[llength $unclassified]} {
  error "[llength $unclassified] flip-flops trace to no clock port, first [lindex $unclassified 0]"
}
# Every chain shifts on the rising edge of one clock, so no lockup latch is
# placed. A falling-edge flip-flop would need one and stops the stage instead.
if {[llength $falling]} {
  error "[llength $falling] flip-flops clock on the falling edge and need a lockup latch, first [lindex $falling 0]"
}
puts "stitch: [llength [dict get $domains clk]] flip-flops on clk, [llength [dict get $domains ring_clk]] on ring_clk, all on the rising edge"

# Pair each synchronizer's stages
# A first stage shifts straight into its own second stage, so in functional
# mode its output reaches no new cell.
set second_stage {}
foreach inst [concat {*}[dict values $domains]] {
  if {![string match *first_stage* [$inst getName]]} continue
  set followers {}
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$term getInst] getMaster] getName]]} {
      lappend followers [$term getInst]
    }
  }
  if {[llength $followers] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $followers] flip-flops, not one"
  }
  dict set second_stage $inst [lindex $followers 0]
  puts "stitch: synchronizer [$inst getName] -> [[lindex $followers 0] getName]"
}

# Build the units to order
# A unit is one flip-flop, or a synchronizer pair at its first stage's place.
set units [dict create clk {} ring_clk {}]
set followers [dict values $second_stage]
dict for {clock insts} $domains {
  foreach inst $insts {
    if {$inst in $followers} continue
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
      set next [dict get $second_stage $inst]
      if {$next ni $insts} {
        error "synchronizer [$inst getName] and [$next getName] are on different clocks"
      }
      lappend members $next
    }
    dict lappend units $clock [list {*}[centre $inst] $members]
  }
}

# Order units as a loop from the scan ports
# The lower half runs east and the upper half back west, and the loop is cut
# where it passes the ports, so both ends of a chain lie near them.
set port_x [lindex [centre [$block findBTerm "scan_in\[0\]"]] 0]
proc loop_order {units} {
  set by_height [lsort -integer -index 1 $units]
  set half [expr {[llength $by_height] / 2}]
  set east [lsort -integer -index 0 [lrange $by_height 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 0 [lrange $by_height $half end]]
  set start 0
  while {$start < [llength $east] && [lindex $east $start 0] < $::port_x} { incr start }
  set loop [concat [lrange $east $start end] $west [lrange $east 0 [expr {$start - 1}]]]
  return [concat {*}[lmap unit $loop { lindex $unit 2 }]]
}

# Cut the pixel clock's flip-flops into balanced slabs by height
set pixel_units [lsort -integer -index 1 [dict get $units clk]]
set total [llength [dict get $domains clk]]
set chains {}
set slab {}
set filled 0
for {set i 0} {$i < [llength $pixel_units]} {incr i} {
  set target [expr {$total / $pixel_chains + ([llength $chains] < $total % $pixel_chains)}]
  set unit [lindex $pixel_units $i]
  set size [llength [lindex $unit 2]]

  # Swap in the next single flip-flop where a pair would overfill the chain
  if {$filled + $size > $target} {
    set j [expr {$i + 1}]
    while {$j < [llength $pixel_units] && [llength [lindex $pixel_units $j 2]] != 1} { incr j }
    if {$j == [llength $pixel_units]} {
      error "no single flip-flop left to fill chain [llength $chains]"
    }
    set single [lindex $pixel_units $j]
    set pixel_units [lreplace $pixel_units $j $j $unit]
    set unit $single
  }
  lappend slab $unit
  incr filled [llength [lindex $unit 2]]
  if {$filled == $target} {
    lappend chains [loop_order $slab]
    set slab {}
    set filled 0
  }
}
lappend chains [loop_order [dict get $units ring_clk]]
puts "stitch: ordered [llength $chains] chains"

# Remove buffers left without a load
# Placement repair buffered some outputs on the way to their own scan input,
# and a buffer that fed only that pin is taken out.
proc remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term } elseif {[$term isInputSignal]} { incr loads }
    }
    if {$loads || $driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

# Connect the chains
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set clock_names [concat [lrepeat $pixel_chains clk] ring_clk]
set unloaded 0
set removed_ties 0
set table {}
for {set k 0} {$k < $chain_count} {incr k} {
  set flops [lindex $chains $k]
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  lassign [centre $port] x y
  set wire 0
  foreach inst $flops {
    set scan_input [$inst findITerm SCD]
    set old [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm Q]
    if {$old ne [$output getNet]} { incr unloaded [remove_unloaded $old] }
    set net [$output getNet]
    lassign [centre $inst] next_x next_y
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }

  # Replace the scan output's tie by a buffer from the last flip-flop
  set port [$block findBTerm "scan_out\[$k\]"]
  set port_net [$port getNet]
  foreach term [$port_net getITerms] {
    if {![$term isOutputSignal]} continue
    set tie [$term getInst]
    $term disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
      incr removed_ties
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  lassign [centre $port] next_x next_y
  set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]

  lappend table [list $k [lindex $clock_names $k] [llength $flops] [format %.0f [microns $wire]] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "stitch: chain $k on [lindex $clock_names $k], [llength $flops] flip-flops"
}
puts "stitch: removed $unloaded buffers without a load and $removed_ties tie cells"
global_connect

# Check the pixel chains' balance
set lengths [lmap row [lrange $table 0 [expr {$pixel_chains - 1}]] { lindex $row 2 }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "pixel chains differ in length by more than one: $lengths"
}

# Write the chain table
set format "%-5s %-8s %6s %8s  %-44s %s"
set lines [list [format $format chain clock length wire_um first last]]
foreach row $table {
  lappend lines [format $format {*}$row]
}
lappend lines "lockup latches: 0"
set channel [open $reports/scan_chains.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# Add spare cells and input diodes
source flow/spares.tcl
source flow/input_diodes.tcl
global_connect

save_stage 7_stitch
