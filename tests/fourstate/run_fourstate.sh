#!/usr/bin/env bash
# Four-state simulation of a netlist
set -euo pipefail
netlist="$1"
work="$2"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
here="$(cd "$(dirname "$0")" && pwd)"
mkdir -p "$work"

# Compile the netlist with the kit's models
echo "fourstate: compiling $netlist"
iverilog -g2012 -DFUNCTIONAL -o "$work/fourstate.vvp" -s fourstate_tb \
  "$here/fourstate_tb.v" "$netlist" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Run and judge by the closing line
vvp -n "$work/fourstate.vvp" | tee "$work/fourstate.log"
grep -q "^fourstate: PASS$" "$work/fourstate.log"
