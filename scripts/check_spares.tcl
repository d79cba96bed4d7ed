# Spare cell and input diode check
source flow/common.tcl
read_views
read_db $::env(CHECK_DB)
puts "check: reading $::env(CHECK_DB)"

# Limits
set group_roles {
  inv sg13g2_inv_2 buf sg13g2_buf_2 nand2_a sg13g2_nand2_2 nand2_b sg13g2_nand2_2
  nor2 sg13g2_nor2_2 a21oi sg13g2_a21oi_2 mux2 sg13g2_mux2_2 tie_a sg13g2_tielo tie_b sg13g2_tielo
}
set grid_pitch 200.0
set max_group_spread 60.0
set min_share 0.8
set max_share 1.5
set max_diode_distance 40.0

set failures 0
proc fail {message} {
  incr ::failures
  puts "check: FAIL $message"
}

set block [ord::get_db_block]
proc centre_um {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sort the cells
set groups [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
  if {[regexp {^spare_([0-9]+)_([0-9]+)_(.+)$} [$inst getName] -> row column role]} {
    dict set groups "$row $column" $role $inst
  } else {
    incr cells
  }
}
puts "check: [dict size $groups] spare groups, $cells other cells"

# Check each group
set spares 0
set used 0
set largest_spread 0.0
set columns {}
set rows {}
dict for {key members} $groups {
  lassign $key row column
  lappend rows $row
  lappend columns $column
  foreach {role master_name} $group_roles {
    if {![dict exists $members $role]} {
      fail "group $key has no $role"
      continue
    }
    set inst [dict get $members $role]
    incr spares
    if {[[$inst getMaster] getName] ne $master_name} {
      fail "[$inst getName] is [[$inst getMaster] getName], not $master_name"
    }
    if {![$inst isDoNotTouch]} {
      fail "[$inst getName] is not dont_touch"
    }
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
    }
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set net [$term getNet]
      if {[$term isInputSignal]} {
        # Inputs must be tied low by a tie cell of the same group
        set driver NULL
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
          }
        }
        if {$driver eq "NULL" || ![string match "spare_${row}_${column}_tie_*" [$driver getName]]} {
          fail "[$inst getName]/[[$term getMTerm] getName] is not tied low in its group"
        }
      } elseif {$net ne "NULL" && ![string match tie_* $role]} {
        incr used
      }
    }
  }
  set first [dict get $members inv]
  lassign [centre_um [$first getBBox]] x0 y0
  dict for {role inst} $members {
    lassign [centre_um [$inst getBBox]] x y
    set largest_spread [expr {max($largest_spread, abs($x - $x0) + abs($y - $y0))}]
  }
}
if {$largest_spread > $max_group_spread} {
  fail "a spare group spreads over [format %.1f $largest_spread] um, above $max_group_spread um"
}

# Check the grid
set column_count [llength [lsort -unique $columns]]
set row_count [llength [lsort -unique $rows]]
set core [$block getCoreArea]
set expected_columns [expr {int(([microns [$core xMax]] - [microns [$core xMin]]) / $grid_pitch)}]
if {$column_count != $expected_columns || [dict size $groups] != $column_count * $row_count} {
  fail "spare grid has [dict size $groups] groups in $column_count columns and $row_count rows, expected $expected_columns full columns"
}
set share [expr {100.0 * $spares / ($spares + $cells)}]
if {$share < $min_share || $share > $max_share} {
  fail "spare cells are [format %.2f $share]% of the cells, outside $min_share to $max_share%"
}
puts "check: $spares spare cells in $column_count x $row_count groups, [format %.2f $share]% of the cells, $used outputs in use, group spread [format %.1f $largest_spread] um"

# Check the input diodes
set inputs 0
set largest_distance 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  incr inputs
  set net [$bterm getNet]
  set diode NULL
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] getName] eq "sg13g2_antennanp" && [string match input_diode_* [[$term getInst] getName]]} {
      set diode [$term getInst]
    }
  }
  if {$diode eq "NULL"} {
    fail "input [$bterm getName] has no diode on its net"
    continue
  }
  if {![$diode isDoNotTouch]} {
    fail "[$diode getName] is not dont_touch"
  }
  lassign [centre_um [$bterm getBBox]] px py
  lassign [centre_um [$diode getBBox]] dx dy
  set distance [expr {abs($px - $dx) + abs($py - $dy)}]
  set largest_distance [expr {max($largest_distance, $distance)}]
  if {$distance > $max_diode_distance} {
    fail "diode of [$bterm getName] is [format %.1f $distance] um from its pin, above $max_diode_distance um"
  }
}
puts "check: $inputs input ports with a diode, farthest [format %.1f $largest_distance] um from its pin"

if {$failures} {
  puts "check: FAIL spares and diodes, $failures failures"
  exit 1
}
puts "check: PASS spares and diodes"
