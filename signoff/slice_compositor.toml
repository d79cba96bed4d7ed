# Slice compositor sign-off configuration

include = ["signoff/slice_compositor.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/13_final.odb"
gds = "build/flow/13_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
# and frames with and without a lane enabled back to back
# The design check takes at most twelve bench runs, which the locked runs fill.
[[extra_bench]]
top = "slice_compositor_tb"
files = ["tb/slice_compositor_tb.sv"]
plusargs = ["+test=constants", "+test=probe_lastline", "+test=probe_longline", "+test=lane_edges"]
