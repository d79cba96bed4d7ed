# Scan replacement
source flow/common.tcl
load_stage 3_pins

# Count flip-flops by master
proc flop_census {} {
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
      dict incr census [$master getName]
    }
  }
  return $census
}
puts "flow: flip-flops before [flop_census]"

# Replace every flip-flop by its scan twin
# On IHP scan_replace crashes once the power grid exists, so it runs here.
scan_replace
set census [flop_census]
puts "flow: flip-flops after $census"

# Check that no plain flip-flop is left
dict for {master count} $census {
  if {![string match sg13g2_sdf* $master]} {
    error "$count flip-flops of $master have no scan twin"
  }
}

# Tie the scan pins until the chains are stitched
# Each flip-flop shifts its own output back in, so no scan input floats and no
# tie cell is added for pins that stitching will take over.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set tied 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_q"]
    $output connect $net
  }
  [$inst findITerm SCD] connect [$output getNet]
  [$inst findITerm SCE] connect $scan_enable
  incr tied
}
puts "flow: tied the scan pins of $tied flip-flops"

report_design_area
save_stage 4_scan
