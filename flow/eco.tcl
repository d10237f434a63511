source $::env(FLOW_DIR)/setup.tcl
# The ECO runs in rounds, each a session of its own (ECO_INPUT to ECO_OUTPUT, see the Makefile):
# the router's patches are lost from the database in memory once it is extracted, so each round
# repairs on the SPEF that the round before it extracted from its written database.
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_stage $input
read_constraints 1

# TIMING ECO ON THE ROUTED DATABASE
# Hold and setup are repaired on parasitics extracted from the routed wires, since the global
# route's estimate and the placement estimate disagreed by up to 0.5 ns on short paths. Cells that
# repair leaves alone stay where they are; new and resized cells are legalized around them, the
# nets whose pins changed or moved lose their wires, and the router completes them.
set block [ord::get_db_block]
set report [open $::env(OUT_DIR)/$output.rpt w]
set failures {}
set started [clock seconds]
proc step_done {report name} {
    global started
    report_line $report [format "%s: %d s" $name [expr {[clock seconds] - $started}]]
    set started [clock seconds]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The timer takes extracted parasitics only from SPEF, and extraction drops the router's patches
# from the database in memory. So the repair reads the SPEF that the routing stage extracted from
# its database after writing it, and this stage extracts again only after writing its own.
proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    global output
    write_spef $::env(OUT_DIR)/$output.spef
    read_corner_spefs $::env(OUT_DIR)/$output.spef
}
read_corner_spefs $::env(OUT_DIR)/$input.spef
report_stage_timing $report ${output}_before

if {!$::env(ECO_REPAIR)} {
    report_line $report "ECO not run (ECO_REPAIR = 0): the routed database passes on unchanged"
    write_stage $output
    file copy -force $::env(OUT_DIR)/$input.spef $::env(OUT_DIR)/$output.spef
    close $report
    exit
}

# Each cell's master and place before the repair.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
step_done $report "repair on extracted parasitics"

# LEGALIZATION
# Only new and resized cells move: the others are locked around the placer and released after.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
report_line $report "cells added or resized by the ECO: [llength $changed]"

# Every net on a cell that was added, resized or moved loses its detailed wires.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
report_line $report "nets rerouted: [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/${output}_congestion.rpt
step_done $report "legalization and incremental global route"

# DETAILED ROUTE
proc router_markers {text} {
    set counts [regexp -all -inline {Number of violations = (\d+)} $text]
    if {![llength $counts]} { error "the router printed no count of violations" }
    return [lindex $counts end]
}
utl::teeStringBegin
detailed_route -output_drc $::env(OUT_DIR)/${output}_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set markers [router_markers [utl::teeStringEnd]]
step_done $report "detailed route"

set violations [check_antennas -report_file $::env(OUT_DIR)/${output}_antennas.rpt]
report_line $report "antenna violations after the ECO route: $violations"
if {$violations} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
    utl::teeStringBegin
    detailed_route -output_drc $::env(OUT_DIR)/${output}_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    set markers [router_markers [utl::teeStringEnd]]
    set violations [check_antennas -report_file $::env(OUT_DIR)/${output}_antennas.rpt]
    report_line $report "antenna violations after repair: $violations"
    step_done $report "antenna repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_line $report "router violations: $markers"
if {$markers} { lappend failures "$markers router violations" }
if {$violations} { lappend failures "$violations antenna violations" }

write_stage $output

extract
report_stage_timing $report $output
foreach failure $failures { report_line $report "OPEN $failure" }
close $report
