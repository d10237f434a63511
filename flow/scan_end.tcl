source $::env(FLOW_DIR)/setup.tcl
read_stage 8_1_eco

set block [ord::get_db_block]
set report [open $::env(OUT_DIR)/8_2_scan_end.rpt w]
set failures {}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)

# CHAIN ENDS
# A synchronizer stage that ends a chain drives the scan output besides its next stage, which the
# crossings check refuses for every stage but the last. Stitching keeps only first stages off a
# chain's end, and at c04ba39 chain 5 ended on the third of the four stages of a Gray pointer
# synchronizer. The nearest flop back along the chain that is no synchronizer stage then moves to
# the chain's end, so that the chain ends on a flop that no later synchronizer stage follows. Only
# three scan connections change.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc flop_behind {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}
proc inner_stage {inst} { string match {*stages\[*\]*} [string map {\\ ""} [$inst getName]] }

remove_fillers
global_route -start_incremental
set touched [dict create]
set swaps 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "no port scan_out\[$chain\]" }
    set net [$port getNet]
    set end_pin ""
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { error "scan_out\[$chain\] has no driving flop" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} break
        set end_pin [$inst findITerm A]
        set net [$end_pin getNet]
    }
    if {$end_pin eq ""} { error "scan_out\[$chain\] is driven by a flop directly" }
    set last $inst
    if {[inner_stage $last]} {
        # The nearest flop back along the chain that is no synchronizer stage moves to the end:
        # the flop after it takes its scan input, and it takes the last flop's output. Stages of
        # several synchronizers can follow one another at a chain's end, so that swapping the last
        # two flops only turns the end between two stages.
        set follower $last
        set candidate [flop_behind [[$last findITerm SCD] getNet]]
        set passed 0
        while {$candidate ne "" && [inner_stage $candidate]} {
            set follower $candidate
            set candidate [flop_behind [[$candidate findITerm SCD] getNet]]
            incr passed
            if {$passed > 64} { error "chain $chain: more than 64 synchronizer stages before its end" }
        }
        if {$candidate eq ""} { error "chain $chain: no flop before [$last getName] that is no synchronizer stage" }
        set before [[$candidate findITerm SCD] getNet]
        set last_output [[$last findITerm Q] getNet]
        set candidate_output [[$candidate findITerm Q] getNet]
        set follower_input [[$follower findITerm SCD] getNet]
        foreach changed [list $before $last_output $candidate_output $follower_input] {
            dict set touched [$changed getName] $changed
        }
        [$follower findITerm SCD] disconnect
        [$follower findITerm SCD] connect $before
        [$candidate findITerm SCD] disconnect
        [$candidate findITerm SCD] connect $last_output
        $end_pin disconnect
        $end_pin connect $candidate_output
        report_line $report [format "chain %d: %s now ends the chain, after %s (%d synchronizer stages passed)" $chain \
            [string map {\\ ""} [$candidate getName]] [string map {\\ ""} [$last getName]] [expr {$passed + 1}]]
        incr swaps
    }
}
report_line $report "chain ends moved off synchronizer stages: $swaps"

# Buffers that the moves left without a load go, back to the flop.
set removed 0
set nets [dict values $touched]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {[llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
        set driver [driver_of $net]
        if {[llength $loads] || $driver eq "" || [[[$driver getInst] getMaster] isSequential]} continue
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        dict unset touched [$net getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend next $input
        incr removed
    }
    set nets $next
}
report_line $report "buffers left without a load and removed: $removed"

# REROUTE
# The wires are routed again only if a chain end moved or the ECO's database has an antenna
# violation; otherwise they stand as the ECO round routed them. When they are, the clk_dsp trunk's
# nets are routed afresh too, as in every ECO round: read back from an ECO round's database, the
# router left 79 of them open when it routed only the moved connections, and at release 1.2 (no
# move, one antenna violation) the antenna repair's detailed route alone left 57 clock nets open
# and 107 DRC markers on them.
proc router_markers {text} {
    set counts [regexp -all -inline {Number of violations = (\d+)} $text]
    if {![llength $counts]} { error "the router printed no count of violations" }
    return [lindex $counts end]
}
set violations [check_antennas -report_file $::env(OUT_DIR)/8_2_scan_end_antennas.rpt]
report_line $report "antenna violations in the ECO's database: $violations"
set markers 0
if {$swaps || $violations} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { dict set touched [$net getName] $net }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    report_line $report "nets rerouted: [dict size $touched]"
    global_route -end_incremental
    utl::teeStringBegin
    detailed_route -output_drc $::env(OUT_DIR)/8_2_scan_end_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    set markers [router_markers [utl::teeStringEnd]]
    # The router's clean-up can reroute other nets, so antennas are checked on the whole block and
    # repaired as in the ECO.
    set violations [check_antennas -report_file $::env(OUT_DIR)/8_2_scan_end_antennas.rpt]
    report_line $report "router violations: $markers"
    report_line $report "antenna violations after the reroute: $violations"
    if {$violations} {
        repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
        utl::teeStringBegin
        detailed_route -output_drc $::env(OUT_DIR)/8_2_scan_end_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
        set markers [router_markers [utl::teeStringEnd]]
        set violations [check_antennas -report_file $::env(OUT_DIR)/8_2_scan_end_antennas.rpt]
        report_line $report "router violations after antenna repair: $markers"
        report_line $report "antenna violations after repair: $violations"
    }
} else {
    global_route -end_incremental
    report_line $report "nets rerouted: 0 (no chain end moved and no antenna violation)"
}
if {$markers} { lappend failures "$markers router violations" }
if {$violations} { lappend failures "$violations antenna violations" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {[llength $failures]} {
    foreach failure $failures { report_line $report "FAIL $failure" }
    close $report
    write_db $::env(OUT_DIR)/8_2_scan_end_failed.odb
    error "scan end: [llength $failures] checks failed"
}
write_stage 8_2_scan_end
close $report
