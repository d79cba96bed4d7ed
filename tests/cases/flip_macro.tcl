# Placed database with one north macro flipped
source flow/common.tcl
read_views
read_db $::env(CHECK_DB)

# Flip the first north macro in place, its pins away from the logic band
foreach inst [macro_instances] {
  if {[lindex [macro_slot $inst] 3] eq "north"} {
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts "fault: flipped [$inst getName] to MX"
    break
  }
}
write_db $::env(FLIPPED_DB)
