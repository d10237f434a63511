#!/usr/bin/env bash
# Shifts a random pattern through every scan chain of a gate netlist in Icarus.
# Usage: scripts/scan_shift.sh NETLIST [SCAN_REPORT], the report defaulting to 5_scan.rpt beside the netlist.
set -euo pipefail
netlist=${1:?usage: scripts/scan_shift.sh NETLIST [SCAN_REPORT]}
report=${2:-$(dirname "$netlist")/5_scan.rpt}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
seed=${SCAN_SHIFT_SEED:-1}
mkdir -p "$out"
fail() { echo "$1"; echo "SCAN SHIFT FAIL"; exit 1; }
test -f "$netlist" || fail "no netlist $netlist"
test -f "$report" || fail "no scan report $report"

# CHAIN LENGTHS
lengths=$(awk '/^chain [0-9]+ clock .* flops [0-9]+ /{ for (i = 1; i < NF; i++) if ($i == "flops") print "+length" $2 "=" $(i + 1) }' "$report")
[ "$(wc -w <<< "$lengths")" -eq 8 ] || fail "the scan report $report does not give 8 chain lengths"

# CELL MODELS
# A run-time copy of the models drops the specify blocks, whose delays and limits are all zero and
# whose edge-sensitive ifnone paths Icarus does not take, and wires their delayed pins straight
# to the pins. Every flop output gets a delay of 0.1 ns, because with zero-delay models a flop
# behind more clock buffers than its neighbour takes the neighbour's new value and the chain
# loses a bit.
lib="$PDK_ROOT/ihp-sg13g2/libs.ref"
cells="$lib/sg13g2_stdcell/verilog"
sram="$lib/sg13g2_sram/verilog"
sed -E -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' \
    -e 's/buf \((Q|Q_N), (int_fwire_IQN?)\);/buf #0.1 (\1, \2);/' "$cells/sg13g2_stdcell.v" > "$out/cells.v"
delayed=$(grep -c 'buf #0.1 (Q' "$out/cells.v" || true)
[ "$delayed" -ge 14 ] || fail "only $delayed flop outputs got a delay in the cell models"
! grep -q 'delayed_\|specify' "$out/cells.v" || fail "the cell models still hold timing blocks"

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s scan_shift_tb tb/scan_shift_tb.sv "$netlist" \
    "$out/cells.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "the netlist did not compile"; }
vvp -n "$out/sim" +seed="$seed" $lengths | tee "$out/run.log" || fail "the simulator stopped with an error"
[ "$(grep -c '^chain [0-9]*: ' "$out/run.log")" -eq 8 ] || fail "the run did not report 8 chains"
last=$(grep -E '^SCAN SHIFT (PASS|FAIL)$' "$out/run.log" | tail -n 1 || true)
[ "$last" = "SCAN SHIFT PASS" ] || { [ "$last" = "SCAN SHIFT FAIL" ] || echo "SCAN SHIFT FAIL"; exit 1; }
