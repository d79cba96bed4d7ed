# Database with a spare group and an input diode broken
source flow/common.tcl
read_views
read_db $::env(START_DB)
set block [ord::get_db_block]

# Free one spare and untie another
set spare [$block findInst spare_0_0_nand2_a]
$spare setDoNotTouch 0
set untied [$block findInst spare_1_1_mux2]
$untied setDoNotTouch 0
[[$untied findITerm S] getNet] setDoNotTouch 0
[$untied findITerm S] disconnect

# Drop one input diode
set diode [$block findInst input_diode_clk]
$diode setDoNotTouch 0
odb::dbInst_destroy $diode
puts "fault: freed spare_0_0_nand2_a, untied spare_1_1_mux2/S, removed input_diode_clk"
write_db $::env(FAULT_DB)
