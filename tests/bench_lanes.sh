#!/usr/bin/env bash
# Runs one testbench run on a copy of the top whose LANES default is 4.
# Usage: tests/bench_lanes.sh [PLUSARGS...], by default +test=cancel.
set -euo pipefail
out=${BENCH_LANES_OUT:-build/bench_lanes}
jobs=${THREADS:-4}
[ "$#" -gt 0 ] || set -- +test=cancel
fail() { echo "$1"; echo "BENCH LANES FAIL"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# TOP WITH FOUR LANES
sed -E 's/^(\s*parameter int LANES = )3\b/\14/' rtl/canastero_ec.sv > "$out/canastero_ec.sv"
[ "$(grep -cE '^\s*parameter int LANES = 4\b' "$out/canastero_ec.sv")" -eq 1 ] || fail "no LANES default of 3 to change in rtl/canastero_ec.sv"

# KIT MODELS
. tests/kit_models.sh

# SOURCES
read -r timescale period < <(python3 -c 'import json; d = json.load(open("design.json")); print(d["bench"].get("timescale", "1ns/1ps"), d["clocks"][0]["period_ns"])')
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
[ -n "$design" ] && [ -n "$bench" ] || fail "design.json names no design or bench files"
design=$(sed "s#rtl/canastero_ec.sv#$out/canastero_ec.sv#" <<< "$design")
grep -q "$out/canastero_ec.sv" <<< "$design" || fail "design.json does not name rtl/canastero_ec.sv"

# BUILD
verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module canastero_ec_tb \
    --Mdir "$out/obj" -o bench -j "$jobs" $srams "$out/slgcp.v" "$out/udp.v" $design $bench \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the bench did not build"; }

# RUN
status=0
"$out/obj/bench" +verilator+seed+1 +verilator+quiet "$@" +period_ns="$period" > "$out/run.log" 2>&1 || status=$?
grep -E "^(cancel|FIGURE|summary|BENCH)" "$out/run.log" || true
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status"
grep -q "^canastero_ec_tb: test .* clk_dsp" "$out/run.log" || fail "the bench did not start"
last=$(grep -v "^- " "$out/run.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "the last line is '$last'"
grep -qE "^cancel: 4 lanes" "$out/run.log" || [ "$*" != "+test=cancel" ] || fail "the block did not report 4 lanes"
