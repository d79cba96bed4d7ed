# Pin placement
source flow/common.tcl
load_stage 2_macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ux [microns [$core xMax]]

# Find the logic band and the south channels from the placed macros
set band_bottom 0
set band_top 1e9
set south_gaps {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[lindex [macro_slot $inst] 3] eq "north"} {
    set band_top [expr {min($band_top, [microns [$box yMin]] - $macro_halo)}]
  } else {
    set band_bottom [expr {max($band_bottom, [microns [$box yMax]] + $macro_halo)}]
    lappend south_gaps [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set south_gaps [lsort -real -index 0 $south_gaps]
set channels {}
for {set i 0} {$i < 5} {incr i} {
  lappend channels [list [lindex $south_gaps $i 1] [lindex $south_gaps [expr {$i + 1}] 0]]
}

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# Pixel input on the west edge
set pixel_pins [concat pix_valid pix_frame pix_line [bits pix_slice0 10] [bits pix_slice1 10] [bits pix_slice2 10]]
set_io_pin_constraint -pin_names $pixel_pins -region left:$band_bottom-$band_top -group -order

# Fused output on the east edge
set fused_pins [concat fused_valid fused_frame fused_line [bits fused_pixel 12]]
set_io_pin_constraint -pin_names $fused_pins -region right:$band_bottom-$band_top -group -order

# Clock and reset at the south centre
# They enter through the south channel nearest the middle of the core.
set centre [expr {($core_lx + $core_ux) / 2}]
set middle [lindex [lsort -real -index 0 [lmap channel $channels {
  list [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2 - $centre)}] {*}$channel
}]] 0]
set x [expr {([lindex $middle 1] + [lindex $middle 2]) / 2}]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$x - 10}]-[expr {$x + 10}] -group -order

# Ring ports at the south-west end
set west_end [expr {$core_lx + $west_channel - $macro_halo}]
set ring_pins {ring_clk ring_rst_n ring_in ring_shift ring_update ring_out}
set_io_pin_constraint -pin_names $ring_pins -region bottom:[expr {$core_lx + 10}]-$west_end -group -order

# Scan ports in the first south channel
# Stitching by location starts and ends the chains in the western third.
lassign [lindex $channels 0] x1 x2
set scan_pins [concat scan_en scan_mode [bits scan_in 9] [bits scan_out 9]]
set_io_pin_constraint -pin_names $scan_pins -region bottom:[expr {$x1 + $macro_halo}]-[expr {$x2 - $macro_halo}] -group -order

# Place the pins
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
puts [format "flow: band %.2f to %.2f um, clock entry at x %.2f um" $band_bottom $band_top $x]

save_stage 3_pins
