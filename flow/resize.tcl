source $::env(FLOW_DIR)/setup.tcl
read_stage 4_1_place
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set report [open $::env(OUT_DIR)/4_place.rpt w]
set failures {}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set started [clock seconds]
proc step_done {report name} {
    global started
    report_line $report [format "%s: %d s" $name [expr {[clock seconds] - $started}]]
    set started [clock seconds]
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
report_line $report "after repair_design: [llength [$block getInsts]] instances"
step_done $report "repair_design"

# TIMING REPAIR
# Setup is repaired at the slow corner before the tree. Hold is only reported here: it is repaired
# once the tree gives real clock arrivals.
# Every violating endpoint gets a bounded number of passes, and the final sizing sweep is skipped,
# since it ran for over six minutes while the worst slack stood still.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -skip_last_gasp
detailed_placement
estimate_parasitics -placement

# WORST PATH
# The first round leaves the worst endpoint stuck after its passes. A second round works on the
# worst path alone until it meets. It runs after legalization, because the cells that the first
# round inserts into the crowded top of lane 0 move up to 100 um there, and the worst path ended
# 0.2 ns worse when both rounds were legalized together.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -phases WNS -max_passes 100 -skip_last_gasp
detailed_placement
check_placement
estimate_parasitics -placement
step_done $report "repair_timing"

# SUPPLIES
# Cells added by repair take their supplies here, and every cell's supply pins must be on a net.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { lappend failures "$unconnected supply pins on no net" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(OUT_DIR)/4_place_$net.errors} message]} {
        lappend failures "grid $net: $message"
    }
}

# REPORTS
report_stage_timing $report 4_place

if {[llength $failures]} {
    foreach failure $failures { report_line $report "FAIL $failure" }
    close $report
    write_db $::env(OUT_DIR)/4_place_failed.odb
    error "place: [llength $failures] checks failed"
}
write_stage 4_place
close $report
