#!/usr/bin/env bash
# Runs the four-state reset simulation in Icarus; pass extra plusargs as arguments.
set -euo pipefail
out=build/four_state
mkdir -p "$out"
lib="$PDK_ROOT/ihp-sg13g2/libs.ref"
cells="$lib/sg13g2_stdcell/verilog"
sram="$lib/sg13g2_sram/verilog"

# The kit's cell model times its clock gate through specify-block delayed nets, which Icarus
# leaves undriven; a run-time copy of that one cell with the delays taken out is used instead.
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" \
    | sed -e '/specify/,/endspecify/d' -e 's/delayed_//g' > "$out/slgcp.v"
awk '/^primitive ihp_latch/,/^endprimitive/' "$cells/sg13g2_udp.v" > "$out/udp.v"
grep -q "module sg13g2_slgcp_1" "$out/slgcp.v" || { echo "clock gate model not found"; exit 1; }
grep -q "primitive ihp_latch" "$out/udp.v" || { echo "latch primitive not found"; exit 1; }

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s four_state_tb tb/four_state_tb.sv $files \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$out/slgcp.v" "$out/udp.v" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/sim" "$@" | tee "$out/run.log"
! grep -q "^ERROR" "$out/run.log" || { echo "assertion failed in the four-state run"; exit 1; }
grep -qx "FOUR-STATE PASS" "$out/run.log"
