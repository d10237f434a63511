source $::env(FLOW_DIR)/setup.tcl
read_stage 6_cts
read_constraints 1

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(OUT_DIR)/7_grt.rpt w]
set failures {}
set started [clock seconds]
proc step_done {report name} {
    global started
    report_line $report [format "%s: %d s" $name [expr {[clock seconds] - $started}]]
    set started [clock seconds]
}

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM ANTENNAS
# The SRAM abstracts carry no antenna figures, so the router cannot see the gates behind their
# inputs or protect the gates that their outputs drive. Each such pin gets a diode beside it.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0
proc add_diode {block master net x y} {
    global diodes
    set inst [odb::dbInst_create $block $master "sram_antenna_$diodes"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $block $diode_master $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $block $diode_master $net $x $y
            }
        }
    }
}
report_line $report "diodes at SRAM pins and the gates that SRAMs drive: $diodes"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
# The router's capacity model reads no horizontal Metal5 room in the gcells of some TopMetal1
# straps over the SRAM columns, even with the straps' via stacks taken out, while the tracks there
# are free. So global routing may end with overflow in those gcells. The overflow is counted from
# the congestion report and recorded, and detailed routing is judged on its own markers.
global_route -congestion_iterations $::env(ROUTING_ITERATIONS) -allow_congestion \
    -congestion_report_file $::env(OUT_DIR)/7_grt_congestion.rpt -verbose
proc overflow_total {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set total 0
    foreach {match overflow} [regexp -all -inline {overflow:(\d+)} [read $channel]] { incr total $overflow }
    close $channel
    return $total
}
report_line $report "global route overflow: [overflow_total $::env(OUT_DIR)/7_grt_congestion.rpt]"
step_done $report "global_route"

# ANTENNAS
# Repair here reroutes every net that gets a jumper or a diode with the full congestion iterations:
# one round on 375 violations had not ended after 20 minutes, and a count on the global routes
# alone ran for more than 9. So antennas are checked and repaired once detailed routing has made
# the real wires.

# PARASITICS
# No repair runs here: repair_design on the global routes of this design had not finished its
# first pass after 16 minutes. Timing is repaired after the tree and judged once routed.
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
