# Floorplan
source flow/common.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_views
read_verilog $build/synth.v
link_design $design

# Size the core on whole sites and rows
set width [expr {floor($core_width / $site_width) * $site_width}]
set height [expr {floor($core_height / $row_height) * $row_height}]
set die_width [expr {$width + 2 * $core_margin_x}]
set die_height [expr {$height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $width}] [expr {$core_margin_y + $height}]]
puts [format "flow: core %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]

# Make routing tracks
# The platform's tracks miss the cell grid, so Metal1 to Metal5 take the site
# width across and a ninth of the row height upright. The core margins are
# whole sites and rows, so cell pins land on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Set routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Remove synthesis buffers
# ABC buffers for its own load model. Placement-aware repair buffers again later.
set buffers [llength [[ord::get_db_block] getInsts]]
remove_buffers
puts "flow: removed [expr {$buffers - [llength [[ord::get_db_block] getInsts]]}] synthesis buffers"

# Split tie cells by load
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]

report_design_area
save_stage 1_floorplan
