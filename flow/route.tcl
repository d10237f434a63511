source $::env(FLOW_DIR)/setup.tcl
read_stage 7_grt
read_constraints 1

set block [ord::get_db_block]
set report [open $::env(OUT_DIR)/8_route.rpt w]
set failures {}
set started [clock seconds]
proc step_done {report name} {
    global started
    report_line $report [format "%s: %d s" $name [expr {[clock seconds] - $started}]]
    set started [clock seconds]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)

# FILL
# Plain fill cells only: decap cells break Metal1 spacing here. Placed before detailed routing,
# they route clean.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DETAILED ROUTE
# The router's report file lists at most 10,000 markers of a kind, so the count is the router's
# own last 'Number of violations' line.
proc router_markers {text} {
    set counts [regexp -all -inline {Number of violations = (\d+)} $text]
    if {![llength $counts]} { error "the router printed no count of violations" }
    return [lindex $counts end]
}
utl::teeStringBegin
detailed_route -output_drc $::env(OUT_DIR)/8_route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -drc_report_iter_step 10 -verbose 1
set markers [router_markers [utl::teeStringEnd]]
step_done $report "detailed_route"
report_line $report "router violations: $markers"

# ANTENNAS
# A repair here costs another detailed route, so it runs only on what the router left, and only
# once the route is clean: on a route with markers the wires that it judges are not final.
set violations [check_antennas -report_file $::env(OUT_DIR)/8_route_antennas.rpt]
report_line $report "antenna violations after routing: $violations"
if {$violations && !$markers} {
    # The fill placed above leaves no room for diodes, so it comes out for the repair and goes
    # back in after it.
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    utl::teeStringBegin
    detailed_route -output_drc $::env(OUT_DIR)/8_route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    set markers [router_markers [utl::teeStringEnd]]
    set violations [check_antennas -report_file $::env(OUT_DIR)/8_route_antennas.rpt]
    report_line $report "antenna violations after repair: $violations"
    step_done $report "antenna repair"
    report_line $report "router violations after antenna repair: $markers"
} elseif {$violations} {
    report_line $report "antenna repair not run: the route has $markers router violations"
}

# CHECKS
if {$markers} { lappend failures "$markers router violations" }
if {$violations} { lappend failures "$violations antenna violations" }
global_connect

write_stage 8_route

# REPORTS
# Extraction drops the router's patches, so it comes after the database is written.
# The timer takes extracted parasitics only from SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/8_route.spef
read_corner_spefs $::env(OUT_DIR)/8_route.spef
report_stage_timing $report 8_route
foreach failure $failures { report_line $report "OPEN $failure" }
close $report
