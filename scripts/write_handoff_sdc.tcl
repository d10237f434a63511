proc fail {text} {
    puts "HANDOFF FAIL: $text"
    exit 1
}

foreach name {HANDOFF_MODE HANDOFF_DB HANDOFF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(HANDOFF_MODE)
switch $mode {
    func { set case_value 0 }
    shift { set case_value 1 }
    default { fail "unknown mode $mode" }
}

# DESIGN AND PARASITICS
# The reference pins are chosen at the slow and fast corners together, as in the flow's sessions,
# on the extraction that this target wrote.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_STDCELL_LIB)
read_liberty -corner fast $::env(FAST_STDCELL_LIB)
foreach library $::env(SLOW_SRAM_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_SRAM_LIBS) { read_liberty -corner fast $library }
if {![file readable $::env(HANDOFF_DB)]} { fail "missing database $::env(HANDOFF_DB)" }
read_db $::env(HANDOFF_DB)
set top [[ord::get_db_block] getName]
set folder $::env(HANDOFF_DIR)
proc read_parasitics {} {
    foreach corner {slow fast} {
        set spef $::folder/${::top}_$corner.spef
        if {![file readable $spef]} { fail "missing parasitics $spef" }
        read_spef -corner $corner $spef
    }
}
read_parasitics

# RESTATEMENT CHECK
# A handed-off SDC restates the project's constraints with fixed reference pins, so read alone it
# must time the final database as the project's SDC does: every path group's worst setup and hold
# slack at each corner within 1 ps. With HANDOFF_SDC_CHECK set, the session times that file, clears
# the timing data, times the mode's own files and writes nothing. The handed-off SDC must come
# first: the sign-off's sdc.tcl, which ports.tcl sources, refuses a second input delay with a
# reference pin on a port, and its record of them survives the clearing.
proc worst_slacks {} {
    set slacks {}
    foreach group [lsort [sta::path_group_names]] {
        if {$group eq "unconstrained"} continue
        foreach corner {slow fast} {
            foreach check {setup hold} side {max min} {
                set paths [find_timing_paths -path_group [list $group] -corner $corner -path_delay $side]
                if {[llength $paths]} { dict set slacks [list $corner $group $check] [get_property [lindex $paths 0] slack] }
            }
        }
    }
    return $slacks
}

if {[info exists ::env(HANDOFF_SDC_CHECK)]} {
    set restated_sdc $::env(HANDOFF_SDC_CHECK)
    if {![file readable $restated_sdc]} { fail "missing constraints $restated_sdc" }
    read_sdc $restated_sdc
    set restated [worst_slacks]
    sta::clear_sta
    read_parasitics
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set project [worst_slacks]
    if {![dict size $project]} { fail "constraints/$mode.sdc times no path" }
    set misses 0
    foreach key [lsort -unique [concat [dict keys $project] [dict keys $restated]]] {
        lassign $key corner group check
        set project_slack [expr {[dict exists $project $key] ? [dict get $project $key] : "none"}]
        set restated_slack [expr {[dict exists $restated $key] ? [dict get $restated $key] : "none"}]
        if {"none" in [list $project_slack $restated_slack] || abs($restated_slack - $project_slack) > 0.001} {
            set verdict MISS
            incr misses
        } else {
            set verdict ok
        }
        puts "RESTATED $mode $corner {$group} $check: project $project_slack, handed off $restated_slack, $verdict"
    }
    if {$misses} { fail "$restated_sdc: $misses worst slacks differ from constraints/$mode.sdc by more than 1 ps" }
    puts "HANDOFF restated $restated_sdc: [dict size $project] worst slacks within 1 ps of constraints/$mode.sdc"
    exit 0
}

# PROJECT CONSTRAINTS
# Read with the tree built and the mode's case analysis, as sign-off reads them. Periods,
# uncertainties, budgets and the crossing bound are taken from the variables that the mode's files
# set; derates, driver and load are written as constraints/clocks.tcl and ports.tcl give them.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set clocks {clk_dsp clk_conv clk_sys clk_ring}
foreach clock $clocks {
    set reference($clock) [at_mean_arrival $clock]
    if {[lsearch -exact $reference($clock) -reference_pin] < 0} { fail "$clock has no reference pin" }
}

proc names {objects} {
    return [lsort [lmap object $objects {get_full_name $object}]]
}

proc object_list {command objects} {
    set names [names $objects]
    if {![llength $names]} { fail "$command matches nothing" }
    return "\[$command \{\n    [join $names "\n    "]\n\}\]"
}

proc at_reference {clock} {
    lassign $::reference($clock) - name - pin
    return "-clock $name -reference_pin \[get_pins \{[get_full_name $pin]\}\]"
}

set sdc [open $folder/${top}_$mode.sdc w]
puts $sdc "# Written by make handoff from constraints/$mode.sdc and the final database."

# CLOCKS
puts $sdc "\n# CLOCKS"
puts $sdc "# The four clocks are asynchronous to one another. Every crossing keeps a bound below."
foreach clock $clocks {
    puts $sdc "create_clock -name $clock -period $period($clock) \[get_ports $clock\]"
}
puts $sdc "set_propagated_clock \[all_clocks\]"

puts $sdc "\n# UNCERTAINTY"
puts $sdc "# Source jitter and margin only, since the clocks are propagated through the built tree."
foreach clock $clocks {
    puts $sdc "set_clock_uncertainty -setup $setup_uncertainty($clock) \[get_clocks $clock\]"
}
foreach clock $clocks {
    puts $sdc "set_clock_uncertainty -hold $hold_uncertainty \[get_clocks $clock\]"
}

puts $sdc "\n# DERATES"
puts $sdc "set_timing_derate -early 0.95 -cell_delay"
puts $sdc "set_timing_derate -late 1.05 -cell_delay"
puts $sdc "set_timing_derate -early 0.95 -net_delay"
puts $sdc "set_timing_derate -late 1.05 -net_delay"

# MODE
puts $sdc "\n# MODE"
if {$mode eq "func"} {
    puts $sdc "# Scan enable and test mode are low in functional operation: every flop takes its functional"
    puts $sdc "# input, the reset synchronizers drive the reset nets and the root gate follows the stop controller."
} else {
    puts $sdc "# Scan enable and test mode are high in shift: every flop takes its scan input, the root gate is"
    puts $sdc "# open and the reset pins drive the reset nets."
}
puts $sdc "set_case_analysis $case_value \[get_ports scan_en\]"
puts $sdc "set_case_analysis $case_value \[get_ports test_mode\]"

# PORTS
puts $sdc "\n# DRIVERS AND LOADS"
puts $sdc "set_driving_cell -lib_cell sg13g2_buf_2 -pin X \[all_inputs\]"
puts $sdc "set_load 0.020 \[all_outputs\]"

puts $sdc "\n# BUDGETS"
puts $sdc "# Each budget counts from its clock's arrival at the named register clock pin, the one nearest"
puts $sdc "# the mean arrival over the clock's registers at the slow and fast corners of the final layout."
proc write_inputs {clock delay ports} {
    puts $::sdc "set_input_delay [at_reference $clock] -max $delay \[get_ports \{$ports\}\]"
    puts $::sdc "set_input_delay [at_reference $clock] -min 0.0 \[get_ports \{$ports\}\]"
}
proc write_outputs {clock delay ports} {
    puts $::sdc "set_output_delay [at_reference $clock] -max $delay \[get_ports \{$ports\}\]"
    puts $::sdc "set_output_delay [at_reference $clock] -min 0.0 \[get_ports \{$ports\}\]"
}
puts $sdc "# CONVERTER, clk_conv"
write_inputs clk_conv $budget(conv_in) {conv_tx_* conv_rx_*}
puts $sdc "# FRAMER BUS, clk_sys"
write_inputs clk_sys $budget(bus_in) bus_in_*
write_outputs clk_sys $budget(bus_out) bus_out_*
puts $sdc "# CANCELLED SAMPLES AND STOP ACKNOWLEDGE, clk_dsp"
write_outputs clk_dsp $budget(canc_out) {canc_* dsp_stop_ack}
puts $sdc "# REGISTER RING, clk_ring"
write_inputs clk_ring $budget(ring_in) ring_in_*
write_outputs clk_ring $budget(ring_out) ring_out_*
puts $sdc "# SCAN, $budget(scan_pct)% of the period: chains 0 to 4 on clk_dsp, 5 on clk_conv, 6 on clk_sys, 7 on clk_ring"
foreach {clock chains} {clk_dsp {0 1 2 3 4} clk_conv 5 clk_sys 6 clk_ring 7} {
    set delay [expr {round($budget(scan_pct) * $period($clock) * 1e4) / 1e6}]
    foreach chain $chains {
        write_inputs $clock $delay "scan_in\[$chain\]"
        write_outputs $clock $delay "scan_out\[$chain\]"
    }
}

# CROSSINGS
puts $sdc "\n# CROSSINGS"
puts $sdc "# Every crossing between the asynchronous clocks, and every asynchronous input, is bounded to the"
puts $sdc "# shortest period of the mode ($crossing_bound ns) without clock latency, and its hold check is"
puts $sdc "# dropped. A synchronizer or a held word has no hold relation to the far clock, while the bound"
puts $sdc "# keeps Gray pointer bits and held words within one cycle of the faster side."

puts $sdc "\n# The stop request enters through the two-stage synchronizer u_clock.u_stop_sync."
puts $sdc "set_max_delay -ignore_clock_latency $crossing_bound -from \[get_ports dsp_stop_req\]"
puts $sdc "set_false_path -hold -from \[get_ports dsp_stop_req\]"

puts $sdc "\n# Reset pins assert asynchronously and are released through their domain's reset synchronizer."
puts $sdc "set_max_delay -ignore_clock_latency $crossing_bound -from \[get_ports rst_*_n\]"
puts $sdc "set_false_path -hold -from \[get_ports rst_*_n\]"

puts $sdc "\n# The first stage of every synchronizer takes a signal of another domain: FIFO pointers and flush"
puts $sdc "# handshakes, the accepting handshake, ring request, acknowledge, ready and stop state."
set pins [object_list get_pins $sync_inputs]
puts $sdc "set_max_delay -ignore_clock_latency $crossing_bound -to $pins"
puts $sdc "set_false_path -hold -to $pins"

puts $sdc "\n# The FIFO entries are written in clk_conv and read in clk_dsp only once the write pointer has"
puts $sdc "# passed the pointer synchronizer, so they are stable for at least four clk_dsp cycles."
set cells [object_list get_cells [get_cells u_fifo.entries*]]
puts $sdc "set_max_delay -ignore_clock_latency $crossing_bound -from $cells -to \[get_clocks clk_dsp\]"
puts $sdc "set_false_path -hold -from $cells -to \[get_clocks clk_dsp\]"

puts $sdc "\n# The ring node holds type, address and data from before its request rises until the acknowledge"
puts $sdc "# has fallen, and the responder samples them only behind the request synchronizer."
set cells [object_list get_cells $ring_held]
puts $sdc "set_max_delay -ignore_clock_latency $crossing_bound -from $cells -to \[get_clocks clk_dsp\]"
puts $sdc "set_false_path -hold -from $cells -to \[get_clocks clk_dsp\]"

puts $sdc "\n# The responder holds status and read data until the request falls, and the ring node samples"
puts $sdc "# them only behind the acknowledge synchronizer."
set cells [object_list get_cells $answer_held]
puts $sdc "set_max_delay -ignore_clock_latency $crossing_bound -from $cells -to \[get_clocks clk_ring\]"
puts $sdc "set_false_path -hold -from $cells -to \[get_clocks clk_ring\]"
close $sdc
puts "HANDOFF $folder/${top}_$mode.sdc"
