source $::env(FLOW_DIR)/setup.tcl
read_stage 4_place
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(OUT_DIR)/5_scan.rpt w]

# CLOCK OF EACH FLOP
# A clock net is followed back through buffers and the root clock gate to its port. Any other
# driver leaves the flop unclassified and stops the stage.
proc clock_source {net} {
    set tree free
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $tree] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] && [string match *u_clock.u_root_gate.u_cell [$inst getName]] && $tree eq "free"} {
            set tree gated
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
}

set chain_of [dict create {clk_dsp gated} gated {clk_dsp free} 4 {clk_conv free} 5 {clk_sys free} 6 {clk_ring free} 7]
set sources [dict create]
set members [dict create]
set old_scan_nets {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "scan flop [$inst getName] has no clock" }
    if {![dict exists $sources [$net getName]]} { dict set sources [$net getName] [clock_source $net] }
    set source [dict get $sources [$net getName]]
    if {![dict exists $chain_of $source]} {
        error "scan flop [$inst getName]: clock net [$net getName] traces to '$source', which no chain takes"
    }
    lassign [$inst getLocation] x y
    dict lappend members [dict get $chain_of $source] [list $inst $x $y]
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net ne "NULL"} { lappend old_scan_nets [$scan_net getName] }
}

# ORDER BY LOCATION
# Each chain starts at the flop nearest its scan_in pin and goes on to the nearest flop not yet
# taken. On this design that came out a fifth shorter in total than a serpentine through columns.
proc pin_center {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc nearest_first {flops x y} {
    set ordered {}
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend ordered $flop
        set flops [lreplace $flops $best $best]
        lassign $flop inst x y
    }
    return $ordered
}

# The gated flops are cut into four strips of equal count by x, one chain each.
set gated [lsort -integer -index 1 [dict get $members gated]]
set count [llength $gated]
for {set chain 0} {$chain < 4} {incr chain} {
    dict set members $chain [lrange $gated [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
}
dict unset members gated

# A synchronizer's first stage must not end a chain, so the last other flop takes its place.
proc first_stage {flop} { string match {*stages\[0\]*} [string map {\\ ""} [[lindex $flop 0] getName]] }
set chains [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    if {![dict exists $members $chain]} { error "chain $chain has no flops" }
    lassign [pin_center [$block findBTerm "scan_in\[$chain\]"]] x y
    set order [nearest_first [dict get $members $chain] $x $y]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
    set order [list {*}[lreplace $order $index $index] [lindex $order $index]]
    dict set chains $chain $order
}

# STITCHING
# scan_in[k] feeds the first flop, each flop's output feeds the next flop's scan input, and a new
# buffer drives scan_out[k] in place of the tie cell.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
dict for {chain order} $chains {
    set scan_in [$block findNet "scan_in\[$chain\]"]
    set scan_out [$block findNet "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan_in or scan_out net for chain $chain" }

    set previous $scan_in
    set position [pin_center [$block findBTerm "scan_in\[$chain\]"]]
    set length 0
    foreach flop $order {
        lassign $flop inst x y
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        set length [expr {$length + abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
        set position [list $x $y]
    }

    foreach iterm [$scan_out getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} { error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell" }
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out
    $buffer setLocation {*}$position
    $buffer setPlacementStatus PLACED
    lassign [pin_center [$block findBTerm "scan_out\[$chain\]"]] out_x out_y
    set length [expr {$length + abs($out_x - [lindex $position 0]) + abs($out_y - [lindex $position 1])}]

    set first [lindex $order 0 0]
    set last [lindex $order end 0]
    lassign [dict get $sources [[[$first findITerm CLK] getNet] getName]] clock tree
    report_line $report [format "chain %d clock %s tree %s flops %d wire %.0f um first %s last %s" $chain $clock $tree \
        [llength $order] [expr {$length / double($dbu)}] [string map {\\ ""} [$first getName]] [string map {\\ ""} [$last getName]]]
}

# UNUSED BUFFERS
# Before stitching, some scan inputs hung on buffers that repair had put on their own flop's
# output. Any such buffer left without a load is removed, back to the flop.
set removed 0
set nets $old_scan_nets
while {[llength $nets]} {
    set next {}
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        lappend next [[[$driver findITerm A] getNet] getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    set nets $next
}
report_line $report "buffers removed: $removed"

# LEGALIZATION
detailed_placement
global_connect
check_placement

write_stage 5_scan
write_verilog $::env(OUT_DIR)/5_scan.v
close $report
