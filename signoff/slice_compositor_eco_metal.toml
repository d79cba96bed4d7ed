# Held fused pixel sign-off configuration, interface ECO revision

include = ["signoff/interface_eco.limits.toml", "signoff/slice_compositor.limits.toml", "signoff/power_sources.toml"]
design = "build/metal/design.json"

[files]
synth = "build/metal_synth/synth.v"
odb = "build/flow/18_eco_metal.odb"
gds = "build/flow/18_eco_metal.gds"

# Metal and via layers only, on the taped-out 1.1 layout
[frozen]
start = "build/flow/16_eco_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.2 holds the fused pixel between beats by rewiring spare gates of the taped-out 1.1 interface ECO"

# Metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The kit's main DRC rules, as at a release of a block above 10,000 cells.
# The extra rules take over an hour on this die.
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_out is tied low in the RTL"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["config_request", "u_crossing.config_acknowledge", "u_crossing.status_acknowledge", "u_crossing.status_request"]
reason = "request and acknowledge toggles of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["hold"]
to = ["pending"]
reason = "the hold register is stable while a configuration request is outstanding, and the pixel side loads pending only after the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.snapshot"]
to = ["ring_status"]
reason = "the status snapshot is stable while a status request is outstanding, and the ring side loads it only after the synchronized request toggles"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_pixel_reset.first_stage", "u_pixel_reset.second_stage", "u_pixel_sync_reset.first_stage", "u_pixel_both_reset.first_stage", "u_pixel_both_reset.second_stage", "u_ring_both_reset.first_stage", "u_ring_both_reset.second_stage"]
reason = "the pixel reset is asserted without a clock and released through synchronizers in each domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_sync_reset.first_stage", "u_pixel_both_reset.first_stage", "u_pixel_both_reset.second_stage", "u_ring_both_reset.first_stage", "u_ring_both_reset.second_stage"]
reason = "the ring reset is asserted without a clock and released through synchronizers in each domain"

[[coverage.exclude]]
module = "coefficient_divider"
text = ["end else if (shifted < -18'sd32768) begin"]
reason = "b before its clamp is at least -32742, because Sp >= 0, a <= 32767 and SI <= 25575, so the lower clamp is never taken"

# Frame constants at the shortest blanking, flush lines after a slow last line or a long line,
# the held pixel over gaps, resets, disabled lanes and ring traffic, and frames with and
# without a lane enabled back to back
# The design check takes at most twelve bench runs, which the locked runs fill.
[[extra_bench]]
top = "slice_compositor_tb"
files = ["build/metal/tb/slice_compositor_tb.sv"]
plusargs = ["+test=constants", "+test=probe_lastline", "+test=probe_longline", "+test=held_gaps", "+test=held_reset", "+test=held_lanes", "+test=held_ring", "+test=lane_edges"]

# The select taken from fused_valid must fail the patched bench
[[fault]]
name = "select_on_fused_valid"
build = "make metal-source && patch -d build/metal -p1 < tests/cases/select_on_fused_valid.patch"
fails = "bench"
