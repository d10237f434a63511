source $::env(FLOW_DIR)/setup.tcl

# GLOBAL ROUTE, SECOND SESSION
# The routes of the first session (flow/grt_route.tcl) are read back and timed.
read_db $::env(OUT_DIR)/7_grt_routed.odb
read_constraints 1

set block [ord::get_db_block]
set report [open $::env(OUT_DIR)/7_grt.rpt a]
set failures {}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)
# The incremental routes of the repair below use the first session's layer adjustments.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_global_route_segments $::env(OUT_DIR)/7_grt.segments

# ANTENNAS
# Repair here reroutes every net that gets a jumper or a diode with the full congestion iterations:
# one round on 375 violations had not ended after 20 minutes, and a count on the global routes
# alone ran for more than 9. So antennas are checked and repaired once detailed routing has made
# the real wires.

# PARASITICS AND SETUP REPAIR
# Setup is repaired here on the global routes, as the stock flow does: from the tree's estimate to
# the global route the clk_dsp setup slack fell by 0.44 to 0.48 ns (release 1.2 and its repair
# trial), while the routed ECO can only resize. Only setup is repaired: repair_design on the
# global routes of this design had not finished its first pass after 16 minutes, and hold repair
# stopped the incremental router here (GRT-0232, congestion too high), since this session routes
# on the SRAMs' kit abstracts; hold is repaired on the extracted parasitics in the ECO. In the
# trial the repair took 13 s and moved clk_dsp from -0.297 to -0.054 ns.
estimate_parasitics -global_routing
report_stage_timing $report 7_grt_before_repair
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

# SUPPLIES
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { lappend failures "$unconnected supply pins on no net" }

# REPORTS
report_stage_timing $report 7_grt

if {[llength $failures]} {
    foreach failure $failures { report_line $report "FAIL $failure" }
    close $report
    write_db $::env(OUT_DIR)/7_grt_failed.odb
    error "grt: [llength $failures] checks failed"
}
write_stage 7_grt
close $report
