# Input antenna diodes
# Sourced by the stitch stage, after global placement and before detailed
# placement. Each input port's net gets a diode on the row nearest its pin.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]

# Collect fixed cells that a diode must not overlap
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps_taken {x y} {
  foreach box $::taken {
    lassign $box lx ly ux uy
    if {$x < $ux && $lx < $x + $::diode_width && $y < $uy && $ly < $y + $::diode_height} { return 1 }
  }
  return 0
}

# Find the closest free site to a point
proc nearest_site {px py} {
  set best {}
  set best_distance {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    set x [expr {[$box xMin] + $site * round(double(min(max($px, [$box xMin]), [$box xMax] - $::diode_width) - [$box xMin]) / $site)}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
      set candidate [expr {$x + $step * $::diode_width}]
      if {$candidate < [$box xMin] || $candidate + $::diode_width > [$box xMax]} continue
      if {[overlaps_taken $candidate $y]} continue
      set distance [expr {abs($candidate - $px) + abs($y - $py)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [list $candidate $y [$row getOrient]]
        set best_distance $distance
      }
      break
    }
  }
  return $best
}

set diode_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set diode [odb::dbInst_create $block $diode_master input_diode_$name]
  [$diode findITerm A] connect [$bterm getNet]

  # Fix it on the free site nearest the pin
  set box [$bterm getBBox]
  set site [nearest_site [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$site eq {}} {
    error "no free site for the diode of [$bterm getName]"
  }
  lassign $site x y orientation
  $diode setOrient $orientation
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  $diode setDoNotTouch 1
  lappend taken [list $x $y [expr {$x + $diode_width}] [expr {$y + $diode_height}]]
  incr diode_count
}
puts "input_diodes: placed $diode_count diodes"

# Open the channel rows at the south edge
# Their blockage only kept global placement out. Detailed placement checks
# every cell against blockages, so it goes now that the diodes are fixed.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  if {[[$blockage getBBox] yMin] != [[$block getCoreArea] yMin]} continue
  odb::dbBlockage_destroy $blockage
}

