# Database with the fused pins moved to the north edge
source flow/common.tcl
read_views
read_db $::env(START_DB)
set block [ord::get_db_block]
set fault [expr {[info exists ::env(PIN_FAULT)] ? $::env(PIN_FAULT) : "east"}]

# Find the first two north macros
set die [$block getDieArea]
set north {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[$box yMin] > [$die yMax] / 2} { lappend north [list [microns [$box xMin]] [microns [$box xMax]]] }
}
set north [lsort -real -index 0 $north]
set channel_left [lindex $north 0 1]
set channel_right [lindex $north 1 0]

# Choose the pin order, place and layer
# The order mode places the pins as the ECO must, in the channel in order.
# The faults put them above the second macro, swap two of them, put them on
# TopMetal1, or keep them in order and move rst_n along the south edge.
set order {fused_valid fused_frame fused_line}
for {set i 0} {$i < 12} {incr i} { lappend order "fused_pixel\[$i\]" }
set first [expr {$channel_left + 100.0}]
set layer $pin_ver_layer
set size {0.2 0.72}
set pitch [expr {4 * $site_width}]
switch -- $fault {
  order - other {}
  east { set first [expr {$channel_right + 50.0}] }
  swap { set order [list {*}[lrange $order 1 1] {*}[lrange $order 0 0] {*}[lrange $order 2 end]] }
  layer {
    set layer TopMetal1
    set size {1.64 1.64}
    set pitch 4.0
  }
  default { error "unknown PIN_FAULT $fault" }
}

# Place the fused pins
set top [microns [$die yMax]]
for {set i 0} {$i < [llength $order]} {incr i} {
  set x [expr {$first + $i * $pitch}]
  place_pin -pin_name [lindex $order $i] -layer $layer -location [list $x $top] -pin_size $size -force_to_die_boundary
}

# Move rst_n by ten sites
if {$fault eq "other"} {
  set box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
  set x [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] + 10 * $site_width}]
  place_pin -pin_name rst_n -layer $pin_ver_layer -location [list $x 0.0] -pin_size {0.2 0.72} -force_to_die_boundary
  puts [format "fault: moved rst_n to %.2f um" $x]
}
puts [format "fault: placed %s to %s from %.2f um on the north edge on %s, mode %s" \
  [lindex $order 0] [lindex $order end] $first $layer $fault]
write_db $::env(FAULT_DB)
