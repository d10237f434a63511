source $::env(FLOW_DIR)/setup.tcl
read_stage 5_scan
read_constraints

set block [ord::get_db_block]
set report [open $::env(OUT_DIR)/6_cts.rpt w]
set failures {}
set started [clock seconds]
proc step_done {report name} {
    global started
    report_line $report [format "%s: %d s" $name [expr {[clock seconds] - $started}]]
    set started [clock seconds]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TREES
# The kit limits every net to a fanout of 8, the clock nets too, so leaf clusters hold 8 sinks.
# The root buffers carry the trunk across the die at the set distance.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
step_done $report "clock_tree_synthesis"

# EARLY SRAM CLOCKS
# The SRAMs' read data has the shorter path, and their inputs the tighter hold, so each SRAM clock
# pin moves from its leaf buffer's output to that buffer's input, one stage earlier.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        set upstream [[$driver findITerm A] getNet]
        $iterm disconnect
        $iterm connect $upstream
        report_line $report "[$inst getName]/[[$iterm getMTerm] getName]: from [$net getName] to [$upstream getName]"
        incr moved
    }
}
report_line $report "SRAM clock pins moved one stage up: $moved"

# TIMING REPAIR
# The tree replaces the skew allowance and the port budgets follow the mean arrival, so the
# constraints are read again. Reading them again keeps the earlier case analysis, so the scan
# controls are released first. Setup is repaired first, then hold at both corners with a margin.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
read_constraints 1
estimate_parasitics -placement

# The scan enable, test mode and scan chain nets were constants or unstitched at placement, so
# they get their buffers here. repair_design leaves a net that a port drives alone, so each input
# port gets a buffer first (scan_en alone drives every scan flop).
buffer_ports -inputs
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
step_done $report "repair_design"

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -skip_last_gasp
step_done $report "repair_timing setup"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
step_done $report "repair_timing hold"
detailed_placement
check_placement
estimate_parasitics -placement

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
report_stage_timing $report 6_cts

if {[llength $failures]} {
    foreach failure $failures { report_line $report "FAIL $failure" }
    close $report
    write_db $::env(OUT_DIR)/6_cts_failed.odb
    error "cts: [llength $failures] checks failed"
}
write_stage 6_cts
close $report
