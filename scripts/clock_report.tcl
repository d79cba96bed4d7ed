# Clock tree report
source flow/common.tcl
read_views
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
load_constraints [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  # Each corner reads its own scaled copy, SPEF_CORNER.spef
  foreach corner [dict keys $corners] {
    set spef [file rootname $::env(CLOCK_SPEF)]_$corner.spef
    if {![file exists $spef]} { error "no parasitics $spef for corner $corner" }
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ([file rootname $::env(CLOCK_SPEF)]_CORNER.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock: reading $::env(CLOCK_DB), parasitics $parasitics"

# Limits of the specification
lassign $macro_clock_advance advance_min advance_max
set port_skew_limit 0.5

set failures 0
set lines {}
proc note {line} {
  lappend ::lines $line
  puts "clock: $line"
}

# Collect register latencies by corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

# Report insertion delay and spread of each clock
foreach clock {clk ring_clk} {
  foreach corner [dict keys $corners] {
    set times {}
    dict for {pin by_corner} [dict get $latencies $clock] { lappend times [expr {1e9 * [dict get $by_corner $corner]}] }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "%-8s %-4s registers %5d insertion min %.3f mean %.3f max %.3f ns" \
      $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    dict set means $clock $corner $mean
  }
}

# Check the macro clock advance against each lane's registers
foreach corner [dict keys $corners] {
  set sums {}
  dict for {pin by_corner} [dict get $latencies clk] {
    if {[regexp {^u_lane([0-2])\.} [sta::get_full_name $pin] -> lane]} {
      dict lappend sums $lane [expr {1e9 * [dict get $by_corner $corner]}]
    }
  }
  foreach macro [macro_instances] {
    lassign [macro_slot $macro] lane role column row
    set lane_mean [expr {[tcl::mathop::+ {*}[dict get $sums $lane]] / [llength [dict get $sums $lane]]}]
    set vertex [lindex [[sta::find_pin [$macro getName]/A_CLK] vertices] 0]
    set arrival [expr {1e9 * [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]}]
    set advance [expr {$lane_mean - $arrival}]
    set verdict pass
    if {$corner eq $timing_corner && ($advance < $advance_min || $advance > $advance_max)} {
      set verdict FAIL
      incr failures
    }
    note [format "macro %-30s %-4s clock %.3f ns, lane %d registers %.3f ns, advance %.3f ns %s" \
      [$macro getName] $corner $arrival $lane $lane_mean $advance $verdict]
  }
}

# Check the registers on port paths against the mean
# Find the registers behind a port through combinational cells
proc port_registers {port direction} {
  set found {}
  set seen {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "in" && ![$iterm isInputSignal]} continue
      if {$direction eq "out" && ![$iterm isOutputSignal]} continue
      if {[$master isSequential] || [$master isBlock]} {
        lappend found [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
        if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

set register_latency {}
foreach clock {clk ring_clk} {
  dict for {pin by_corner} [dict get $latencies $clock] {
    dict set register_latency [string map {\\ {}} [get_full_name [$pin instance]]] [list $clock $by_corner]
  }
}
set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(pix_|fused_|ring_in|ring_shift|ring_update|ring_out)} $port]} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach name [string map {\\ {}} [port_registers $port $direction]] {
    if {[dict exists $register_latency $name]} { dict set port_registers $name [dict get $register_latency $name] }
  }
}
foreach corner [dict keys $corners] {
  set worst 0
  set worst_name ""
  dict for {name entry} $port_registers {
    lassign $entry clock by_corner
    set offset [expr {1e9 * [dict get $by_corner $corner] - [dict get $means $clock $corner]}]
    if {abs($offset) > abs($worst)} { set worst $offset; set worst_name $name }
  }
  set verdict [expr {abs($worst) <= $port_skew_limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  note [format "port registers %-4s %d registers, largest offset from the mean %.3f ns at %s %s" \
    $corner [dict size $port_registers] $worst $worst_name $verdict]
}

# Write the report
set channel [open $reports/clock_report.txt w]
puts $channel [join $lines "\n"]
close $channel
if {$failures} {
  puts "clock: FAIL $failures"
  exit 1
}
puts "clock: PASS"
