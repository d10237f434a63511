# Sourced by the project's own benches of the top: the kit's SRAM models and the clock gate's
# model, with its specify block taken out and its delayed pins wired to the pins, written into
# the folder "$out". Sets srams, and calls fail (defined by the caller) on a missing file.
lib="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
cells="$lib/sg13g2_stdcell/verilog"
sram="$lib/sg13g2_sram/verilog"
srams="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for model in $srams; do test -f "$model" || fail "no SRAM model $model"; done
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" \
    | sed -e '/specify/,/endspecify/d' -e 's/delayed_//g' > "$out/slgcp.v"
awk '/^primitive ihp_latch /,/^endprimitive/' "$cells/sg13g2_udp.v" > "$out/udp.v"
grep -q "module sg13g2_slgcp_1" "$out/slgcp.v" || fail "clock gate model not found"
grep -q "primitive ihp_latch" "$out/udp.v" || fail "latch primitive not found"
