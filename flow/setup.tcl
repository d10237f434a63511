# CORNERS
define_corners slow fast
read_liberty -corner slow $::env(SLOW_STDCELL_LIB)
read_liberty -corner fast $::env(FAST_STDCELL_LIB)
foreach lib $::env(SLOW_SRAM_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_SRAM_LIBS) { read_liberty -corner fast $lib }

proc read_stage {name} {
    read_db $::env(OUT_DIR)/$name.odb
}

proc write_stage {name} {
    write_db $::env(OUT_DIR)/$name.odb.tmp
    file rename -force $::env(OUT_DIR)/$name.odb.tmp $::env(OUT_DIR)/$name.odb
}

# Warnings while the constraints are read are kept, since one of them means an object name that
# matches nothing. Once the tree is built the clocks are propagated and the port budgets follow the
# mean arrival, and the scan controls are left free so that repair also sees the shift paths.
proc read_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    set ::flow_scan_free $tree_built
    utl::teeStringBegin
    read_sdc constraints/func.sdc
    set messages [utl::teeStringEnd]
    set ::sdc_warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING STA-}]
    source $::env(PLATFORM_DIR)/setRC.tcl
    scale_corner_rc
    set_dont_use $::env(DONT_USE_CELLS)
    set_dont_use $::env(REPAIR_DONT_USE)
}

# RC CORNERS
# Sign-off times the slow corner with its extracted capacitance 12% above nominal and the fast one
# 12% below (the max and min RC corners, RC_SCALE_SLOW and RC_SCALE_FAST). The flow's estimates and
# extracted parasitics follow the same corners. On the routed database of c89c396 the flow read the
# driver model's worst path at -0.348 ns on nominal parasitics and sign-off at -0.746 ns; with the
# sign-off corner's capacitance the flow's timer gave -0.746 ns too (runs/rc_corners.rst).
proc scale_corner_rc {} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file
    foreach corner {slow fast} scale [list $::env(RC_SCALE_SLOW) $::env(RC_SCALE_FAST)] {
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
            if {![regexp -- {-capacitance\s+(\S+)} $line -> capacitance]} continue
            regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $scale}] -corner $corner" line
            eval $line
        }
    }
}

# Extracted parasitics are written once at nominal, and each corner reads a copy whose capacitance
# unit carries that corner's scale.
proc read_corner_spefs {spef} {
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} { error "$spef: no capacitance unit of 1 PF to scale" }
    foreach corner {slow fast} scale [list $::env(RC_SCALE_SLOW) $::env(RC_SCALE_FAST)] {
        set copy [file rootname $spef]_$corner.spef
        set file [open $copy w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner $copy
    }
}

# UNITS
# Every cell belongs to the unit whose instance path it carries, and each unit has its band.
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^u_dsp\.g_lane\[(\d+)\]\.} $name -> lane]} { return lane$lane }
    if {[string match u_dsp.u_driver.* $name]} { return driver }
    foreach prefix {u_conv. u_fifo. u_framer_in. u_reset_conv. u_reset_sys.} {
        if {[string match $prefix* $name]} { return west }
    }
    if {[string match u_framer_out.* $name]} { return east }
    return centre
}

# Each stage report opens with its own lines and ends with the figures.
proc report_line {file text} {
    puts $text
    puts $file $text
}

# STAGE REPORTS
# Worst paths by corner, cell count and area, and each clock's worst and total slack.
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

proc report_stage_timing {report stage} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
        > $::env(OUT_DIR)/${stage}_setup.rpt
    report_checks -corner slow -path_delay min -group_path_count 3 -digits 3 > $::env(OUT_DIR)/${stage}_hold_slow.rpt
    report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 > $::env(OUT_DIR)/${stage}_hold_fast.rpt

    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    report_line $report [format "standard cells: %d, area %.0f um2" $cells $area]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set macro_area [[odb::dbDoubleProperty_find $block macro_area_um2] getValue]
    report_line $report [format "utilization of placed cells and macros: %.1f%%" [expr {100.0 * ($area + $macro_area) / $core_area}]]

    foreach clock {clk_dsp clk_conv clk_sys clk_ring} {
        report_line $report [format "%-9s setup WNS %s TNS %s ns (slow), hold WNS %s ns (slow), %s ns (fast)" $clock \
            [worst_slack $clock slow max] [negative_slack $clock slow] \
            [worst_slack $clock slow min] [worst_slack $clock fast min]]
    }
}
