# Layout picture of the placed design
source flow/common.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "8_place"}]
load_stage $stage

set block [ord::get_db_block]
set die [$block getDieArea]
set width 1400
set scale [expr {double([$die dx]) / $width}]
set height [expr {int(ceil([$die dy] / $scale))}]

# Colours: background, core, macro, blockage, flip-flops of lanes 0 to 2, other cells, pin
set palette [list \
  [binary format c3 {255 255 255}] [binary format c3 {236 236 236}] [binary format c3 {150 150 160}] \
  [binary format c3 {250 215 150}] [binary format c3 {40 90 200}] [binary format c3 {30 150 60}] \
  [binary format c3 {220 110 20}] [binary format c3 {60 60 60}] [binary format c3 {220 20 20}]]
set pixels [lrepeat [expr {$width * $height}] 0]

proc paint {box colour} {
  paint_area [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour
}

proc paint_area {left bottom right top colour} {
  upvar #0 pixels pixels width width height height scale scale
  set x1 [expr {max(0, int($left / $scale))}]
  set x2 [expr {min($width - 1, int(($right - 1) / $scale))}]
  set y1 [expr {max(0, int($bottom / $scale))}]
  set y2 [expr {min($height - 1, int(($top - 1) / $scale))}]
  for {set y $y1} {$y <= $y2} {incr y} {
    set row [expr {($height - 1 - $y) * $width}]
    for {set x $x1} {$x <= $x2} {incr x} { lset pixels [expr {$row + $x}] $colour }
  }
}

# Paint the core, blockages, macros, cells and pins
paint [$block getCoreArea] 1
foreach blockage [$block getBlockages] { paint [$blockage getBBox] 3 }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    paint [$inst getBBox] 2
  } elseif {[[$inst getMaster] isSequential] && [regexp {^u_lane([0-2])[./]} [$inst getName] -> lane]} {
    paint [$inst getBBox] [expr {4 + $lane}]
  } elseif {![[$inst getMaster] isFiller]} {
    paint [$inst getBBox] 7
  }
}

# Mark the interface ECO's repeaters like pins
foreach inst [$block getInsts] {
  if {![string match eco_*_repeater* [$inst getName]]} continue
  set box [$inst getBBox]
  set reach [expr {2 * $scale}]
  paint_area [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] 8
}
foreach pin [$block getBTerms] {
  if {[$pin getSigType] in {POWER GROUND}} continue
  foreach bpin [$pin getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {2 * $scale}]
    paint_area [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}] 8
  }
}

# Write the PNG
proc chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set raw ""
for {set y 0} {$y < $height} {incr y} {
  append raw \x00
  foreach colour [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]] {
    append raw [lindex $palette $colour]
  }
}
set picture $reports/$stage.png
set channel [open $picture wb]
puts -nonewline $channel "\x89PNG\r\n\x1a\n"
puts -nonewline $channel [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $channel [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $channel [chunk IEND ""]
close $channel
puts "flow: wrote $picture ($width x $height)"
