#!/usr/bin/env python3
"""Unit table from the statistics of scripts/unit_breakdown.tcl."""
import collections
import re
import sys

text = open(sys.argv[1]).read()
units = collections.OrderedDict()
pattern = re.compile(r"=== (\S+) ===(.*?)Chip area for module '\\(\S+)': ([0-9.]+)", re.S)
for match in pattern.finditer(text):
    name, body, _, area = match.groups()

    def count(cell):
        found = re.search(r"\n\s+(\d+)\s+\S+\s+" + cell + r"\b", body)
        return int(found.group(1)) if found else 0

    cells = int(re.search(r"\n\s+(\d+)\s+\S+\s+cells", body).group(1))
    logic = cells - count("RM_IHPSG13_1P_1024x64_c2_bm_bist") - count("sg13g2_buf_1")
    module, _, instance = name.partition("$")
    if module == "pipeline_divider":
        module += " (fusion)" if "u_fusion" in instance else " (recovery)"
    row = units.setdefault(module, [0, 0, 0, 0.0])
    row[0] += 1
    row[1] += logic
    row[2] += count("sg13g2_dfrbpq_1")
    row[3] += float(area)

if not units:
    sys.exit("unit_table: no module statistics in " + sys.argv[1])
print(f"{'unit':32s} {'instances':>9s} {'logic':>7s} {'flops':>6s} {'area_um2':>10s}")
for module, (instances, logic, flops, area) in units.items():
    print(f"{module:32s} {instances:9d} {logic:7d} {flops:6d} {area:10.0f}")
print(f"{'total':32s} {'':9s} {sum(r[1] for r in units.values()):7d} {sum(r[2] for r in units.values()):6d}")
