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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)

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

# WEAK DRIVERS ON LONG NETS
# Setup repair here resizes cells but cannot buffer (every buffering move fails with RSZ-0075), so a
# gate that has no larger size keeps its long net: at faea8f1 an o21ai_1 of the driver model's
# multiplier drove 72 fF over 488 um of routed wire (0.93 ns) on the worst path after two rounds
# (runs/rc_corners.rst). On every path that misses the ECO's setup margin, a stage slower than
# ECO_WEAK_STAGE ns whose driver is not a buffer gets ECO_WEAK_BUFFER beside its output pin, and
# the buffer takes over the net's loads. So does every driver over its capacitance limit, which
# repair_design reported and left: the basis SRAM's B_DOUT[19] drove 96.6 fF against 64 through a
# detour to a buffer 205 um away.
set weak_pins [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    set previous_arrival ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_arrival ne "" && [get_property $pin direction] eq "output" &&
            $arrival - $previous_arrival > $::env(ECO_WEAK_STAGE) &&
            ![string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set weak_pins [get_full_name $pin] [format "%.3f ns" [expr {$arrival - $previous_arrival}]]
        }
        set previous_arrival $arrival
    }
}
proc capacitance_violators {} {
    utl::teeStringBegin
    report_check_types -max_capacitance -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin slack]} { lappend pins $pin $slack }
        if {[string match "*VIOLATED*" $line] && ![regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line]} {
            error "unread capacitance line: $line"
        }
    }
    return $pins
}
foreach {name slack} [capacitance_violators] {
    if {![dict exists $weak_pins $name]} { dict set weak_pins $name "capacitance slack $slack pF" }
}
set weak_master [[ord::get_db] findMaster $::env(ECO_WEAK_BUFFER)]
set weak_count 0
dict for {name reason} $weak_pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || $iterm eq ""} { error "weak driver pin $name is not in the database" }
    set net [$iterm getNet]
    set driver [$iterm getInst]
    set buffer [odb::dbInst_create $block $weak_master eco_weak_${output}_$weak_count]
    set loads [odb::dbNet_create $block eco_weak_net_${output}_$weak_count]
    foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        $load disconnect
        $load connect $loads
    }
    foreach bterm [$net getBTerms] { $bterm disconnect; $bterm connect $loads }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $loads
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$driver getLocation] x y }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    report_line $report "weak driver $name ([[$driver getMaster] getName], $reason): [$buffer getName] takes its loads"
    incr weak_count
}
global_connect
report_line $report "weak drivers buffered: $weak_count"

# Pin swaps are left out: a swapped pin loses its place in the extracted parasitics, so the
# repair judged the swapped nets by wire load. At the views run of release 1.1 the third round's
# repair read the worst path at +0.106 ns after five swaps and one resize, and the new extraction
# gave -0.014 ns (runs/area_recovery.rst).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -skip_last_gasp -skip_pin_swap
# The setup misses that the repair leaves get useful skew (flow/eco_skew.tcl) before the hold
# repair, which then sees the moved clock edges.
source $::env(FLOW_DIR)/eco_skew.tcl
eco_skew $report $output $before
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
# So does every clock net that the useful skew took a register from or gave one to.
foreach net $::eco_skew_rewired { dict set touched [$net getName] $net }
# The clk_dsp trunk's nets lose their wires in every round too. Routed with their wide rule in an
# ECO round and read back in the next, 55 of them had pins that the router no longer reached, and it
# stopped (DRT-0206, runs/clk_dsp_trunk.rst); routed afresh in each round they complete.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { dict set touched [$net getName] $net }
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
eco_skew_clear_loads

report_line $report "router violations: $markers"
if {$markers} { lappend failures "$markers router violations" }
if {$violations} { lappend failures "$violations antenna violations" }

write_stage $output

extract
report_stage_timing $report $output
foreach failure $failures { report_line $report "OPEN $failure" }
close $report
