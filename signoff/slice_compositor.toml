# Slice compositor sign-off configuration

include = "signoff/slice_compositor.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/7_place.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL"
