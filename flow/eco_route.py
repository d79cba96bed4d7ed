# Interface ECO routing with held wires
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
threads = int(os.environ.get("FLOW_THREADS", "8"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_master = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef",
        f"{platform}/lef/{sram_master}.lef"]
placed_def = f"{build}/14_eco_place.def"
scratch_def = f"{build}/15_eco_route_scratch.def"
routed_def = f"{build}/15_eco_route.def"
reports = f"{build}/reports"
release_reach = 3000
start = time.time()


def say(text):
    print(f"eco: {text} ({time.time() - start:.0f} s)", flush=True)


# Read the placed ECO in a scratch session
# The router reads a routed database back badly at the macros' off-grid pin
# jogs, so this session starts from the DEF.
tech = Tech()
design = Design(tech)
for lef in lefs:
    design.evalTclString(f"read_lef {lef}")
design.evalTclString(f"read_def {placed_def}")
design.evalTclString(f"set_thread_count {threads}")
block = design.getBlock()
with open(f"{build}/14_eco_place.nets") as channel:
    changed = {line.strip().replace("\\", "") for line in channel if line.strip()}
say(f"read {placed_def}, {len(changed)} nets to route")

# Hold every other wire as a special wire
# Special wires are fixed shapes to the router, so neither the clock trunks
# nor any neighbour can be ripped up.
# Router patches are read from the wire's raw data, because the path
# iterator skips them.
RECT_OPCODE = 14
held_nets = 0
held_shapes = 0
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.isSpecial() or net.getName().replace("\\", "") in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            point = path_shape.point
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox.create(swire, via, point.x(), point.y(), "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            held_shapes += 1
    offsets = [[wire.getData(index + k) for k in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & 31 == RECT_OPCODE]
    if offsets:
        decoder.begin(wire)
        patch = 0
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode == odb.dbWireDecoder.RECT:
                x, y = decoder.getPoint()
                left, bottom, right, top = offsets[patch]
                odb.dbSBox.create(swire, decoder.getLayer(), x + left, y + bottom, x + right, y + top, "NONE")
                patch += 1
                held_shapes += 1
            opcode = decoder.next()
        if patch != len(offsets):
            sys.exit(f"eco: {net.getName()} has {len(offsets)} patches in its data, {patch} decoded")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held_nets += 1
say(f"held {held_nets} nets, {held_shapes} shapes")
nets_by_name = {net.getName().replace("\\", ""): net for net in block.getNets()}
missing = [name for name in changed if name not in nets_by_name]
if missing:
    sys.exit(f"eco: nets to route not in the DEF: {missing[:5]}")

# Route the changed nets
# Steer the long runs to Metal4 and Metal5
# The global router does not count the held wires, and Metal2 and Metal3 in
# the band are taken by the base's own routes, while Metal5 carries supply
# straps only over the macros.
design.evalTclString("""
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {Metal2 0.9 Metal3 0.9 Metal4 0.3 Metal5 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
""")
# Violations in the router's report: nets and box in DBU
def violations(report):
    found = []
    with open(report) as channel:
        for line in channel:
            text = line.strip()
            if text.startswith("srcs:"):
                nets = {item[4:].replace("\\", "") for item in text.split()[1:] if item.startswith("net:")}
            elif text.startswith("bbox ="):
                numbers = [float(value) for value in re.findall(r"-?[0-9.]+", text.split("on Layer")[0])]
                found.append((nets, [int(round(value * dbu)) for value in numbers]))
    return found


# Held nets with a shape within a distance of a box
def held_near(box, distance):
    x1, y1, x2, y2 = box[0] - distance, box[1] - distance, box[2] + distance, box[3] + distance
    near = set()
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.xMax() >= x1 and shape.xMin() <= x2 and shape.yMax() >= y1 and shape.yMin() <= y2:
                    near.add(net.getName().replace("\\", ""))
                    break
    return near


# Route, and release held neighbours that block a changed net
# A held clock net is never released. Where a changed net meets one, the
# other held nets beside the marker are released, so that the changed net
# can take another track.
dbu = block.getDbUnitsPerMicron()
drc_report = f"{reports}/15_eco_drc.rpt"
released = set()
for round_index, iterations in enumerate([20, 64, 64, 64]):
    design.evalTclString(
        f"global_route -congestion_report_file {reports}/15_eco_congestion.rpt -verbose")
    design.evalTclString(
        f"detailed_route -output_drc {drc_report} -droute_end_iter {iterations} -verbose 1")
    markers = violations(drc_report)
    blocking = set()
    for nets, box in markers:
        for name in nets - changed:
            net = nets_by_name.get(name)
            if net is None or not net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getSigType() == "CLOCK":
                blocking |= held_near(box, release_reach)
            else:
                blocking.add(name)
    say(f"round {round_index + 1}: {len(markers)} violations, releasing {len(blocking)} held nets")
    if not markers or (not blocking and round_index > 0):
        break
    for name in blocking:
        net = nets_by_name[name]
        for swire in list(net.getSWires()):
            odb.dbSWire.destroy(swire)
        net.clearSpecial()
    released |= blocking
    changed |= blocking
if markers:
    sys.exit(f"eco: {len(markers)} routing violations remain, see {drc_report}")
say(f"routed, {len(released)} held nets released: {' '.join(sorted(released))}")
design.evalTclString(f"check_antennas -report_file {reports}/15_eco.antenna.rpt")
design.evalTclString(f"write_def {scratch_def}")


# Net entries of a DEF's NETS section, by unescaped name
def net_entries(text):
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS", begin)
    body = text[text.index("\n", begin + 1) + 1:end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+).*?;\n", body, re.S | re.M):
        name = match.group(1).replace("\\", "")
        entries[name] = match.group(0)
        order.append(name)
    count = int(text[begin:].split()[1])
    if len(order) != count:
        sys.exit(f"eco: read {len(order)} of {count} nets")
    return begin, end, body, entries, order


# Splice the routed nets into the placed DEF
with open(placed_def) as channel:
    placed = channel.read()
with open(scratch_def) as channel:
    scratch = channel.read()
begin, end, body, placed_entries, order = net_entries(placed)
scratch_entries = net_entries(scratch)[3]
spliced = 0
for name in changed:
    entry = scratch_entries.get(name)
    if entry is None or "+ ROUTED" not in entry:
        sys.exit(f"eco: net {name} has no route in {scratch_def}")
    placed_entries[name] = entry
    spliced += 1
header_end = placed.index("\n", begin + 1) + 1
new_body = "".join(placed_entries[name] for name in order)
with open(routed_def, "w") as channel:
    channel.write(placed[:header_end] + new_body + placed[end + 1:])
say(f"spliced {spliced} routed nets into {routed_def}")
