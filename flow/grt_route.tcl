# GLOBAL ROUTE, FIRST SESSION
# The global router runs on the SRAMs' routing views (flow/sram_routing_view.py), and the timer
# cannot take an instance to a master without a Liberty cell: swapping the SRAMs to their views
# with Liberty loaded stops OpenROAD. So this session reads no Liberty and no constraints. It
# places the antenna diodes, routes, puts the kit's SRAMs back, and writes the database and the
# routes for the second session (flow/grt.tcl), which times them. With no timer the router finds
# no clock nets, so the tree's nets are routed with the others, without their priority.
proc report_line {file text} {
    puts $text
    puts $file $text
}
read_db $::env(OUT_DIR)/6_cts.odb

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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)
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
# The router reserves Metal5 above every Metal4 shape of a macro. On the kit's SRAMs that took
# most of the Metal5 room over the columns, where Metal5 is the only layer across, and it pushed
# the crossing nets into detours (runs/channel_pass.rst). For this step each SRAM takes its routing
# view, which has no Metal4 shape, and a block obstruction on Metal4 over its outline in place of
# the bars. Both are undone before the database is written.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set views [glob -nocomplain $::env(OUT_DIR)/grt_views/*_GRT.lef]
if {![llength $views]} { error "no SRAM routing views in $::env(OUT_DIR)/grt_views" }
foreach lef $views { read_lef $lef }
set swapped {}
set obstructions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set view [[ord::get_db] findMaster [$master getName]_GRT]
    if {$view eq "NULL"} { error "no routing view of [$master getName]" }
    if {![$inst swapMaster $view]} { error "[$inst getName] does not take its routing view" }
    lappend swapped [list $inst $master]
    set box [$inst getBBox]
    lappend obstructions [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
report_line $report "SRAMs routed on their routing views: [llength $swapped]"

global_route -congestion_iterations $::env(ROUTING_ITERATIONS) -allow_congestion \
    -congestion_report_file $::env(OUT_DIR)/7_grt_congestion.rpt -verbose

foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
foreach pair $swapped {
    lassign $pair inst master
    if {![$inst swapMaster $master]} { error "[$inst getName] does not take its kit master back" }
}
foreach lib [[ord::get_db] getLibs] {
    if {[string match *_GRT [$lib getName]]} { odb::dbLib_destroy $lib }
}
foreach inst [$block getInsts] {
    if {[string match *_GRT [[$inst getMaster] getName]]} { error "[$inst getName] kept its routing view" }
}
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

write_global_route_segments $::env(OUT_DIR)/7_grt.segments
write_db $::env(OUT_DIR)/7_grt_routed.odb
close $report
