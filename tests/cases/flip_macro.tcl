# Placed database with one north macro flipped
source flow/common.tcl
read_views
read_db $::env(CHECK_DB)

# Flip the first north macro to face away from the logic band
foreach inst [macro_instances] {
  if {[lindex [macro_slot $inst] 3] eq "north"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    puts "fault: flipped [$inst getName] to MX"
    break
  }
}
write_db $::env(FLIPPED_DB)
