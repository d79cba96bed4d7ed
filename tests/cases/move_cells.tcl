# Database with placed cells shifted, resized or added
source flow/common.tcl
read_views
read_db $::env(START_DB)
set block [ord::get_db_block]
set count [expr {[info exists ::env(MOVE_COUNT)] ? $::env(MOVE_COUNT) : 801}]
set kind [expr {[info exists ::env(MOVE_KIND)] ? $::env(MOVE_KIND) : "logic"}]

# Split the count
# The mixed kind resizes a third of the count, adds a third and moves the rest.
set resize_count 0
set add_count 0
if {$kind eq "mixed"} {
  set resize_count [expr {$count / 3}]
  set add_count [expr {$count / 3}]
}
set move_count [expr {$count - $resize_count - $add_count}]

# Pick the cells
# Logic cells are combinational cells other than fill, tap, antenna and tie
# cells. The sequential kind takes flip-flops.
set movers {}
set resized {}
foreach inst [$block getInsts] {
  if {[llength $movers] >= $move_count && [llength $resized] >= $resize_count} break
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap|antenna|tie)} $name]} continue
  if {[$master isSequential] != ($kind eq "sequential")} continue
  if {$name eq "sg13g2_inv_1" && [llength $resized] < $resize_count} {
    lappend resized $inst
  } elseif {[llength $movers] < $move_count} {
    lappend movers $inst
  }
}
if {[llength $movers] < $move_count || [llength $resized] < $resize_count} {
  error "found [llength $movers] $kind cells to move and [llength $resized] to resize"
}

# Shift cells one site east
set step [dbu $site_width]
foreach inst $movers {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
  $inst setPlacementStatus $status
}

# Resize inverters
set larger [[ord::get_db] findMaster sg13g2_inv_2]
foreach inst $resized { $inst swapMaster $larger }

# Add unconnected buffers
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set core [$block getCoreArea]
for {set i 0} {$i < $add_count} {incr i} {
  set inst [odb::dbInst_create $block $buffer "disturbance_buffer_$i"]
  $inst setLocation [expr {[$core xMin] + $i * $step * 4}] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "fault: $kind cells, moved $move_count by $site_width um, resized $resize_count, added $add_count"
write_db $::env(FAULT_DB)
