source $::env(FLOW_DIR)/setup.tcl
read_stage 3_pdn
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(OUT_DIR)/4_place.rpt w]
set failures {}

# CONSTRAINT CHECKS
# A constraint that matches nothing, an unconstrained endpoint, a loop or an unclocked register
# stops the stage.
if {[llength $::sdc_warnings]} {
    foreach line $::sdc_warnings { report_line $report "constraints: $line" }
    lappend failures "[llength $::sdc_warnings] constraint warnings"
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
    > $::env(OUT_DIR)/4_place_check_setup.rpt
set file [open $::env(OUT_DIR)/4_place_check_setup.rpt]
set setup_findings [split [string trim [read $file]] "\n"]
close $file

# check_setup counts an endpoint reached only from an unclocked input as unconstrained, even where
# a set_max_delay times it (the stop request into its synchronizer). Such an endpoint passes only
# if the timer finds a bounded path to it.
set listing ""
foreach line $setup_findings {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.} $line]} {
        set listing unconstrained
        continue
    }
    if {$listing eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> pin]} {
        set paths [find_timing_paths -path_delay max -to [get_pins $pin]]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e10} {
            report_line $report "constraints: $pin is timed by a set_max_delay alone"
        } else {
            report_line $report "constraints: unconstrained endpoint $pin"
            lappend failures "unconstrained endpoint $pin"
        }
        continue
    }
    if {[string trim $line] ne ""} {
        set listing ""
        report_line $report "check_setup: $line"
        lappend failures "check_setup: $line"
    }
}

# MACRO CHECKS
# Every macro must be fixed inside the core, on the manufacturing grid, and clear of the others.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# GLOBAL PLACEMENT
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Placement starts from the floorplan's seeds in the logic bands.
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
report_line $report "after repair_design: [llength [$block getInsts]] instances"

# TIMING REPAIR
# Setup is repaired at the slow corner before the tree. Hold is only reported here: it is repaired
# once the tree gives real clock arrivals.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES)
detailed_placement
check_placement
estimate_parasitics -placement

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
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > $::env(OUT_DIR)/4_place_setup.rpt
report_checks -corner slow -path_delay min -group_path_count 3 -digits 3 > $::env(OUT_DIR)/4_place_hold_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 > $::env(OUT_DIR)/4_place_hold_fast.rpt

set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
report_line $report [format "standard cells: %d, area %.0f um2" $cells $area]

proc worst_slack {clock corner side} {
    set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -corner $corner -sort_by_slack]
    if {![llength $paths]} { return none }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}
proc negative_slack {clock corner} {
    set total 0.0
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [format %.3f $total]
}
foreach clock {clk_dsp clk_conv clk_sys clk_ring} {
    report_line $report [format "%-9s setup WNS %s TNS %s ns (slow), hold WNS %s ns (slow), %s ns (fast)" $clock \
        [worst_slack $clock slow max] [negative_slack $clock slow] \
        [worst_slack $clock slow min] [worst_slack $clock fast min]]
}

if {[llength $failures]} {
    foreach failure $failures { report_line $report "FAIL $failure" }
    close $report
    write_db $::env(OUT_DIR)/4_place_failed.odb
    error "place: [llength $failures] checks failed"
}
write_stage 4_place
close $report
