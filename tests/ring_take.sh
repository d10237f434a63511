#!/usr/bin/env bash
# Builds and runs tb/ring_take_tb.sv on the RTL: the ring answer words at short clk_dsp resets.
# Usage: tests/ring_take.sh [RTL_FOLDER], by default rtl (make ring-take-bad passes another).
set -euo pipefail
rtl=${1:-rtl}
out=${RING_TAKE_OUT:-build/ring_take}
jobs=${THREADS:-4}
fail() { echo "$1"; echo "RING TAKE FAIL"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# KIT MODELS
. tests/kit_models.sh

# SOURCES
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[ -n "$design" ] || fail "design.json names no design files"
design=$(sed "s#\brtl/#$rtl/#g" <<< "$design")
for file in $design; do test -f "$file" || fail "no design file $file"; done

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module ring_take_tb \
    --Mdir "$out/obj" -o bench -j "$jobs" $srams "$out/slgcp.v" "$out/udp.v" $design tb/ring_take_tb.sv \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the bench did not build"; }

# RUN
status=0
"$out/obj/bench" +verilator+seed+1 +verilator+quiet > "$out/run.log" 2>&1 || status=$?
grep -E "^(ring_take|RING TAKE)" "$out/run.log" | head -20 || true
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status"
last=$(grep -v "^- " "$out/run.log" | tail -n 1)
[ "$last" = "RING TAKE PASS" ] || fail "the last line is '$last'"
