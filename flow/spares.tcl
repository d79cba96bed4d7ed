# Spare cells
# Sourced by the stitch stage, after global placement and before detailed
# placement, so that legalization places the groups among the logic.

set block [ord::get_db_block]
set spare_pitch 200.0
set spare_rows 4
set spare_group {
  inv sg13g2_inv_2 buf sg13g2_buf_2 nand2_a sg13g2_nand2_2 nand2_b sg13g2_nand2_2
  nor2 sg13g2_nor2_2 a21oi sg13g2_a21oi_2 mux2 sg13g2_mux2_2
}
# Split the tied inputs over two tie cells to keep each at most 8 loads
set spare_ties {tie_a {inv buf nand2_a nand2_b} tie_b {nor2 a21oi mux2}}

# Find the logic band between the macro rows
set core [$block getCoreArea]
set band_bottom [microns [$core yMin]]
set band_top [microns [$core yMax]]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[lindex [macro_slot $inst] 3] eq "south"} {
    set band_bottom [expr {max($band_bottom, [microns [$box yMax]] + $macro_halo)}]
  } else {
    set band_top [expr {min($band_top, [microns [$box yMin]] - $macro_halo)}]
  }
}
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set columns [expr {int(($core_right - $core_left) / $spare_pitch)}]
set column_step [expr {($core_right - $core_left) / $columns}]
set row_step [expr {($band_top - $band_bottom) / $spare_rows}]
puts "spares: logic band [format %.1f $band_bottom] to [format %.1f $band_top] um, $columns x $spare_rows groups"

# Place one group at each grid point
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_count 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $column_step}]
    set y [expr {$band_bottom + ($row + 0.5) * $row_step}]
    set prefix spare_${row}_${column}
    set members {}
    foreach {role master_name} $spare_group {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$role]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      dict set members $role $inst
      incr spare_count
    }

    # Tie every input low
    foreach {tie roles} $spare_ties {
      set tie_inst [odb::dbInst_create $block $tie_master ${prefix}_$tie]
      $tie_inst setLocation [dbu $x] [dbu $y]
      $tie_inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_${tie}_low]
      [$tie_inst findITerm L_LO] connect $net
      foreach role $roles {
        foreach term [[dict get $members $role] getITerms] {
          if {[$term isInputSignal]} { $term connect $net }
        }
      }
      $net setDoNotTouch 1
      incr spare_count
    }

    # Keep repair away from the group
    foreach inst [concat [dict values $members] [lmap {tie roles} $spare_ties { $block findInst ${prefix}_$tie }]] {
      $inst setDoNotTouch 1
    }
  }
}
puts "spares: placed $spare_count spare cells in [expr {$columns * $spare_rows}] groups"
