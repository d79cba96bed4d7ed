# Macro placement
source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set master [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

# Space the six columns evenly between the end channels
set free [expr {$core_ux - $core_lx - $west_channel - $east_channel - 6 * $macro_width}]
set column_pitch [expr {$macro_width + floor($free / 5 / $site_width) * $site_width}]
set channel [expr {$column_pitch - $macro_width}]
puts [format "flow: macro %.2f x %.2f um, channel %.2f um, band %.2f um" \
  $macro_width $macro_height $channel [expr {$core_uy - $core_ly - 2 * $macro_height - 2 * $macro_halo}]]
if {$channel < 2 * $macro_halo} {
  error "channel of $channel um is narrower than two halos"
}

# Place each macro in its lane's column
# North macros face their pins down (R0), south macros are mirrored (MX) to face up.
set macros [macro_instances]
if {[llength $macros] != 12} {
  error "expected 12 macros of $sram_master, found [llength $macros]"
}
set slots {}
foreach inst $macros {
  lassign [macro_slot $inst] lane role column row
  if {[dict exists $slots $column,$row]} {
    error "[$inst getName] and [dict get $slots $column,$row] both map to column $column $row"
  }
  dict set slots $column,$row [$inst getName]
  set x [expr {$core_lx + $west_channel + $column * $column_pitch}]
  if {$row eq "north"} {
    set y [expr {$core_uy - $macro_height}]
    set orientation R0
  } else {
    set y $core_ly
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "flow: %-40s lane %d %-6s column %d %s %s at (%.2f, %.2f)" \
    [$inst getName] $lane $role $column $row $orientation $x $y]
}

# Keep cells out of the halos
set halo [dbu $macro_halo]
foreach inst $macros {
  $inst setHalo $halo $halo $halo $halo 0
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Remove the rows between macro columns
# Channel rows are narrow and crossed by few TopMetal1 straps, and logic placed
# there crowds the channel mouths, so the channels carry only routes.
set channels {}
for {set column 0} {$column < 5} {incr column} {
  set x1 [expr {$core_lx + $west_channel + $column * $column_pitch + $macro_width}]
  lappend channels [list $x1 [expr {$x1 + $channel}]]
}
# The row at the south edge stays for the diodes of the pins there, under a
# blockage that keeps global placement out of it.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach span $channels {
    if {[$box xMin] >= [dbu [lindex $span 0]] && [$box xMax] <= [dbu [lindex $span 1]]} {
      if {[$box yMin] == [$core yMin]} {
        create_blockage -region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      } else {
        odb::dbRow_destroy $row
        incr removed
      }
      break
    }
  }
}
puts "flow: removed $removed channel rows"

# Keep the interface channel mouth sparse
# The interface ECO brings the fused output north between the first two north
# macros. Below that channel the band holds only sparse logic, so its Metal2 and
# Metal4 tracks stay free for those routes.
lassign [lindex $channels 0] x1 x2
set band_top [expr {$core_uy - $macro_height - $macro_halo}]
set mouth [list $x1 [expr {$band_top - $eco_mouth_depth}] $x2 $band_top]
create_blockage -region $mouth -max_density $eco_channel_density
puts [format "flow: interface channel mouth %.2f %.2f %.2f %.2f" {*}$mouth]

# Check macro legality
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] + $halo && [$far xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$far yMax] + $halo && [$far yMin] < [$box yMax] + $halo} {
      error "[$inst getName] reaches into the halo of [$other getName]"
    }
  }
}

save_stage 2_macros
