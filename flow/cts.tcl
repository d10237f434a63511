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

# ROOT GATE
# The kit's clock gates come in one size. Left to the tree builder, the root gate drove 0.16 pF of
# wire to the first buffers of its tree, with 1.0 ns of slew, and made 1.2 ns of the 2.79 ns of
# clk_dsp insertion at the slow corner. A buf_16 beside the gate takes over its loads before the
# tree is built, so that the builder balances the free branch against the faster gated one.
set root_gate [$block findInst u_clock.u_root_gate.u_cell]
if {$root_gate eq "NULL"} { error "no root clock gate u_clock.u_root_gate.u_cell" }
set gated [[$root_gate findITerm GCLK] getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_root_gate]
set root_net [odb::dbNet_create $block clk_root_gate]
$root_net setSigType CLOCK
foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $root_net
}
[$root_buffer findITerm A] connect $gated
[$root_buffer findITerm X] connect $root_net
lassign [$root_gate getLocation] gate_x gate_y
$root_buffer setLocation $gate_x $gate_y
$root_buffer setPlacementStatus PLACED
global_connect
detailed_placement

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

# A leaf buffer whose every load moved up drives nothing and goes, so that it does not count as a
# load of the net above it.
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] > 1} continue
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
report_line $report "leaf buffers left without loads and removed: $removed"

# STRAY LEAF SINKS
# clk_sys has registers only at the west and east edges, and the tree builder's leaf clusters
# mixed them: one leaf net drove a framer stage 1 register at x 119 um and four stage 2 registers
# at x 1,940 um (271 ps of clock slew at the typical corner, sign-off's limit 150). A sink that
# lies more than STRAY_DISTANCE from the median of its leaf's other registers moves to the leaf net of
# the same clock whose registers lie nearest, where that net has room. Both nets are at the same depth.
# Only registers move: the buffers below a leaf net and the builder's dummy loads keep their place
# in its balance, and the shallow trees of the clock gates are left alone.
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}
set stray_limit [expr {round($::env(STRAY_DISTANCE) * [$block getDefUnits])}]
set leaves [dict create]
foreach net [$block getNets] {
    # The builder names a leaf net clknet_D_I__leaf_ROOT, or clknet_D_I_0_ROOT where it adds no leaf
    # level: at release 1.1 every clk_sys leaf had the second form, so neither step below saw one,
    # and a leaf buffer at x 1,225 um drove a framer stage 1 register at x 113 um with four stage 2
    # registers at x 1,778 to 1,806 um (173.9 ps of clock slew at the typical corner).
    if {![regexp {^clknet_(\d+)_\d+_(?:_leaf|\d+)_(.*)$} [$net getName] -> depth root] || $depth < 3} continue
    dict lappend leaves $root $net
}
set strays 0
dict for {root nets} $leaves {
    foreach net $nets {
        set sinks [leaf_sinks $net]
        if {[llength $sinks] < 2} continue
        foreach sink $sinks {
            lassign $sink iterm x y
            set others [lsearch -all -inline -not -exact $sinks $sink]
            set center_x [median [lmap other $others {lindex $other 1}]]
            set center_y [median [lmap other $others {lindex $other 2}]]
            if {abs($x - $center_x) + abs($y - $center_y) <= $stray_limit} continue
            set best ""
            set best_distance $stray_limit
            foreach candidate $nets {
                if {$candidate eq $net} continue
                set candidate_sinks [leaf_sinks $candidate]
                if {![llength $candidate_sinks] || [llength [$candidate getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
                set distance [expr {abs($x - [median [lmap other $candidate_sinks {lindex $other 1}]]) +
                    abs($y - [median [lmap other $candidate_sinks {lindex $other 2}]])}]
                if {$distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                report_line $report "stray sink [[$iterm getInst] getName] on [$net getName]: no leaf of $root nearby with room"
                continue
            }
            $iterm disconnect
            $iterm connect $best
            set sinks [leaf_sinks $net]
            report_line $report [format "stray sink %s moved from %s to %s (%.0f um from its sinks)" \
                [[$iterm getInst] getName] [$net getName] [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
            incr strays
        }
    }
}
report_line $report "stray leaf sinks moved: $strays"

# FAR LEAF BUFFERS
# The tree's leaf buffers stand on a grid over the core, and clk_sys has registers only at its west
# and east edges: at c89c396 a buf_16 at x 1,176 um drove five framer stage 2 registers at x 1,925
# to 1,954 um, whose clock pins had 166.8 ps of slew at the typical corner against sign-off's 150
# (runs/rc_corners.rst). A leaf buffer that stands more than LEAF_DISTANCE from the median of its
# registers moves to that median, so that its parent's wire, driven by a larger stage with few
# loads, carries the distance. Legalization follows with the repairs below.
set core [$block getCoreArea]
set leaf_limit [expr {round($::env(LEAF_DISTANCE) * [$block getDefUnits])}]
set far_leaves 0
dict for {root nets} $leaves {
    foreach net $nets {
        set sinks [leaf_sinks $net]
        if {![llength $sinks]} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [$driver isFixed]} continue
        set center_x [median [lmap sink $sinks {lindex $sink 1}]]
        set center_y [median [lmap sink $sinks {lindex $sink 2}]]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance <= $leaf_limit} continue
        set master [$driver getMaster]
        set new_x [expr {min(max($center_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set new_y [expr {min(max($center_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $driver setLocation $new_x $new_y
        $driver setPlacementStatus PLACED
        report_line $report [format "far leaf buffer %s of %s moved %.0f um to its %d registers" \
            [$driver getName] [$net getName] [expr {$distance / double([$block getDefUnits])}] [llength $sinks]]
        incr far_leaves
    }
}
report_line $report "far leaf buffers moved: $far_leaves"

# FANOUT OF THE TREE NETS
# The kit limits every net to a fanout of 8, and the tree builder keeps it at the leaves. At the
# buffer distance set for clk_dsp, the root buffers of the small clocks drove 32 (clk_ring) and 16
# (clk_conv) buffers. A clock net with more loads than a leaf cluster has its loads split in two
# along the longer side of their box until each group fits, and each group gets a buffer of the
# net's driver's kind at its centre. Every load of the net gains the same one stage.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}
set limit $::env(CTS_CLUSTER_SIZE)
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
    if {([$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]) || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend loads [list $iterm $x $y]
        }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    set master [$driver getMaster]
    foreach group [split_loads $loads $limit] {
        set name "clkbuf_split_${split_buffers}"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "clknet_split_${split_buffers}"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $branch
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr split_buffers
    }
    report_line $report "[$net getName]: [llength $loads] loads split behind [llength [split_loads $loads $limit]] buffers"
    incr split_nets
}
report_line $report "tree nets over the fanout limit split: $split_nets, with $split_buffers buffers"

# USEFUL SKEW
# The longest stage of the driver model's multiplier ends at its sum_1 and carry_1 registers
# (Booth rows and six compressor levels), while the stage after them (one compressor and an
# 18-bit add) had 2.0 ns to spare. The clock pins of SKEW_SINKS on each leaf net move behind one
# SKEW_BUFFER placed among them, which clocks them about 0.14 ns later at the slow corner.
set skew_groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $::env(SKEW_SINKS) { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { error "useful skew: $name has no clock net" }
    dict lappend skew_groups [[$clock_pin getNet] getName] $clock_pin
}
if {![dict size $skew_groups]} { error "useful skew: no register matches $::env(SKEW_SINKS)" }
set skew_master [[ord::get_db] findMaster $::env(SKEW_BUFFER)]
set skew_count 0
set skew_pins 0
dict for {name pins} $skew_groups {
    set buffer [odb::dbInst_create $block $skew_master clkbuf_skew_$skew_count]
    set branch [odb::dbNet_create $block clknet_skew_$skew_count]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        $pin disconnect
        $pin connect $branch
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    incr skew_count
    incr skew_pins [llength $pins]
}
report_line $report "useful skew: $skew_pins clock pins behind $skew_count buffers ($::env(SKEW_BUFFER))"
global_connect
detailed_placement

# CLK_DSP TRUNK
# The trunk is every clk_dsp tree net from the pin to the leaf buffers whose loads are all tree
# buffers or the root gate. It takes a rule of twice the layer width and spacing, and the routing
# stages keep non-leaf clock nets on TRUNK_LAYERS. At the slow corner the root gate's branch spans
# about 2,100 um of reach, so the wire resistance of the trunk is a large part of the insertion.
proc trunk_loads_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $name] && ![string match sg13g2_*lgcp* $name]} { return 0 }
    }
    return 1
}
set trunk {}
set pending [list [[$block findBTerm clk_dsp] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || $net in $trunk || ![trunk_loads_only $net]} continue
    lappend trunk $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
set width_rule {}
set spacing_rule {}
foreach layer $::env(TRUNK_RULE_LAYERS) {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    lappend width_rule $layer [expr {2 * [$tech_layer getWidth] / double([$block getDefUnits])}]
    lappend spacing_rule $layer [expr {2 * [$tech_layer getSpacing] / double([$block getDefUnits])}]
}
create_ndr -name clk_trunk -width $width_rule -spacing $spacing_rule
foreach net $trunk {
    assign_ndr -ndr clk_trunk -net [$net getName]
    $net setSigType CLOCK
    set driver "port"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])" }
    }
    set box [$net getTermBBox]
    report_line $report [format "trunk net %s: driver %s, %d loads, %.0f x %.0f um" [$net getName] $driver \
        [expr {[llength [$net getITerms]] - ($driver ne "port")}] \
        [expr {[$box dx] / double([$block getDefUnits])}] [expr {[$box dy] / double([$block getDefUnits])}]]
}
report_line $report "clk_dsp trunk nets with rule clk_trunk ($width_rule, spacing $spacing_rule): [llength $trunk]"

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
# port gets a buffer first (scan_en alone drives every scan flop). Each output port gets one too, so
# that no port meets logic directly: the first sign-off run found 115 that did.
buffer_ports -inputs
buffer_ports -outputs
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
step_done $report "repair_design"

# Setup is repaired here with the margin TREE_SETUP_MARGIN: the driver model's multiplier read
# 0.66 ns worse at global route than after the tree, and 1.36 ns worse once routed
# (runs/via_rows_pass.rst), while the routed ECO can only resize.
repair_timing -setup -setup_margin $::env(TREE_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_passes $::env(REPAIR_PASSES) -skip_last_gasp
step_done $report "repair_timing setup"

# SRAM INPUT HOLD
# The SRAM inputs need up to 0.4 ns of hold at the fast corner, and hold repair puts its delay
# cells on the driver pin whose loads miss hold. Where a register reached an SRAM pin through a
# fanout buffer shared with logic, the delay went in front of that logic too: on release 1.2's
# global route a dlygate4sd3 of 0.69 ns stood between lane 1's coef_b_wdata[27] and both the coef
# SRAM's B_DIN[27] and its multiplier rows, on the worst clk_dsp path (-0.349 ns). The SRAM inputs
# had 2.1 ns of setup to spare at the slow corner (own clock-tree check, release 1.2). So each SRAM
# input under the hold margin first gets SRAM_HOLD_CELL in front of the pin alone, in up to
# SRAM_HOLD_PASSES passes, and the general repair below finds them met. A reconnected tree of buffers
# (the pins given a branch of their own at the first net back) lost 0.9 ns of setup on the nets it
# lengthened, in a trial of this stage.
set hold_master [[ord::get_db] findMaster $::env(SRAM_HOLD_CELL)]
if {$hold_master eq "NULL"} { error "no master $::env(SRAM_HOLD_CELL)" }
set padded 0
for {set pass 1} {$pass <= $::env(SRAM_HOLD_PASSES)} {incr pass} {
    set short {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin] || [get_property $pin is_clock]} continue
            set slack [get_property $pin slack_min]
            if {![string is double -strict $slack]} { error "SRAM input [get_full_name $pin]: no readable hold slack ('$slack')" }
            if {abs($slack) >= 1e6 || $slack >= $::env(HOLD_MARGIN)} continue
            lappend short $iterm
        }
    }
    report_line $report "SRAM input hold, pass $pass: [llength $short] pins under the margin of $::env(HOLD_MARGIN) ns"
    if {![llength $short]} break
    foreach iterm $short {
        set net [$iterm getNet]
        set cell [odb::dbInst_create $block $hold_master sram_hold_$padded]
        set branch [odb::dbNet_create $block sram_hold_net_$padded]
        $iterm disconnect
        $iterm connect $branch
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $branch
        lassign [$iterm getAvgXY] found x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr padded
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
report_line $report "SRAM input hold: $padded cells $::env(SRAM_HOLD_CELL) in front of SRAM pins"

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
