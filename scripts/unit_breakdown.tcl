# Synthesis by unit
# Runs the synthesis script's steps with the hierarchy kept, so that the
# statistics list each unit. Flattening lets ABC merge across units, so the
# total is a few percent above the flat count of make synth.
yosys -import
source flow/settings.tcl
set build $::env(FLOW_BUILD)
file mkdir $build
lassign [dict get $corners $timing_corner] cell_lib sram_lib
set dont_use {}
foreach cell $synth_dont_use { lappend dont_use -dont_use $cell }

# Read cells, macros and RTL
read_liberty -lib -overwrite $cell_lib
read_liberty -lib -overwrite $sram_lib
read_slang --keep-hierarchy -D SYNTHESIS --threads $threads --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Map as make synth does
synth -top $design -booth -noabc -run :check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
techmap -map $platform/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -liberty $cell_lib {*}$dont_use -constr $build/abc.constr -D $abc_period_ps
opt_clean -purge
tee -o $build/unit_stat.txt stat -liberty $cell_lib -liberty $sram_lib
