# Global placement
source flow/common.tcl
load_stage 5_pdn
load_constraints

# Place the cells
global_placement -timing_driven -routability_driven -density $place_density

# Connect the supplies of repair buffers
global_connect

# Estimate timing
estimate_parasitics -placement
report_timing_summary 6_global_place
report_design_area

save_stage 6_global_place
