source $::env(FLOW_DIR)/setup.tcl
read_stage 3_pdn
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(OUT_DIR)/4_1_place.rpt w]
set failures {}

# CONSTRAINT CHECKS
# A constraint that matches nothing, an unconstrained endpoint, a loop or an unclocked register
# stops the stage.
if {[llength $::sdc_warnings]} {
    foreach line $::sdc_warnings { report_line $report "constraints: $line" }
    lappend failures "[llength $::sdc_warnings] constraint warnings"
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
    > $::env(OUT_DIR)/4_1_place_check_setup.rpt
set file [open $::env(OUT_DIR)/4_1_place_check_setup.rpt]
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
set started [clock seconds]
proc step_done {report name} {
    global started
    report_line $report [format "%s: %d s" $name [expr {[clock seconds] - $started}]]
    set started [clock seconds]
}
global_placement -density $::env(PLACE_DENSITY) -overflow 0.2
step_done $report "global placement, free"

# BANDS
# Region fences stop global placement here (GPL-0305): it counts every fixed instance of the core
# against each region, so every band gets a negative free area. Without a fence, half of lane 0
# drifted across its column, because the placer treats a macro as a full bin and not as a wall.
# So each unit's cells are spread over its band in the order that the free placement gave them,
# by rank in x and in y, a second placement starts from there, and the cells that it pushes
# across an SRAM column are put back on their side of it before legalization.
set bands [[odb::dbStringProperty_find $block bands] getValue]
set members [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    dict lappend members [unit_of [$inst getName]] $inst
}
proc spread {cells axis low high} {
    set count [llength $cells]
    set index [expr {$axis eq "x" ? 0 : 1}]
    set rank 0
    foreach cell [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] $index]}]] {
        set inst [lindex $cell 0]
        set size [expr {$axis eq "x" ? [[$inst getMaster] getWidth] : [[$inst getMaster] getHeight]}]
        set position [expr {round($low + ($rank + 0.5) / $count * ($high - $low - $size))}]
        if {$axis eq "x"} {
            $inst setLocation $position [lindex [$inst getLocation] 1]
        } else {
            $inst setLocation [lindex [$inst getLocation] 0] $position
        }
        incr rank
    }
}
dict for {unit cells} $members {
    lassign [dict get $bands $unit] lx ux
    spread $cells x [expr {round($lx * $dbu)}] [expr {round($ux * $dbu)}]
    spread $cells y [$core yMin] [$core yMax]
}

# COMPACT BLOCKS
# A unit's cells fill the whole height of its band, so a multiplier that is a small part of a band
# stands as a tall, narrow block in which partial-product nets run several hundred um. The cells of
# each block in COMPACT_BLOCKS (its registers, found by name, and the logic in their fan-in cones
# within the unit, found by tracing back to the next register) are spread again in the same order
# in y over the foot of the band, as high as their area needs at COMPACT_DENSITY
# (runs/driver_compact.rst).
proc fan_in_cone {registers unit} {
    set cone [dict create]
    set queue $registers
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isBlock] || [$master isSequential] || [$source isFixed]} continue
                if {[dict exists $cone [$source getName]] || [unit_of [$source getName]] ne $unit} continue
                dict set cone [$source getName] $source
                lappend queue $source
            }
        }
    }
    return [dict values $cone]
}
foreach {unit pattern} $::env(COMPACT_BLOCKS) {
    set registers {}
    foreach inst [dict get $members $unit] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend registers $inst
        }
    }
    if {![llength $registers]} { error "compact: no register of $unit matches $pattern" }
    set block_cells [concat $registers [fan_in_cone $registers $unit]]
    set block_area 0.0
    foreach inst $block_cells {
        set master [$inst getMaster]
        set block_area [expr {$block_area + double([$master getWidth]) * [$master getHeight]}]
    }
    lassign [dict get $bands $unit] lx ux
    set height [expr {round($block_area / (($ux - $lx) * $dbu * $::env(COMPACT_DENSITY)))}]
    spread $block_cells y [$core yMin] [expr {[$core yMin] + $height}]
    report_line $report [format "compact: %s, %d registers and %d cells of logic, %.0f um2, in %.1f um from the core foot" \
        $pattern [llength $registers] [expr {[llength $block_cells] - [llength $registers]}] \
        [expr {$block_area / ($dbu * $dbu)}] [expr {double($height) / $dbu}]]
}

set timing_driven {}
if {$::env(PLACE_TIMING_DRIVEN)} { set timing_driven {-timing_driven -timing_driven_net_reweight_overflow 30} }
global_placement -skip_initial_place -init_density_penalty 0.1 -density $::env(PLACE_DENSITY) {*}$timing_driven

# Only an SRAM column is a wall. Bands that abut (the western lane, the centre and the eastern
# lane) share their span: putting a cell that drifted into a neighbouring logic band back on its
# own band's edge stacked 12,634 cells in strips along those edges, at 80 to 110% density in 50 um
# bins over the whole core height, and the first detailed route left most of its Metal2 shorts
# there.
#
# The second placement still pushes cells through the columns: 7,642 of 72,751, most of them 150
# to 200 um and more (the multipliers of lane 0 and of the driver model west, lane 2's east, lane
# 1's east into lane 2's band). Put back on the edge of their span, they stood in a line in front
# of the SRAM pin edges, which legalization spread into strips of 84 to 94% density in 50 um bins;
# the global router then read those mouths as full and took 247 nets around them at more than
# three times their length, up to ten (clk_dsp -2.445 ns at global route). So a cell that crossed
# an edge is mirrored about it, as far inside as it was outside, which keeps its spread and keeps
# the mouths free (runs/placement_mirror.rst).
#
# Only a cell that an SRAM, with its halo, separates from its span is mirrored. The basis column
# ends at y 726 um, and above it lies free core between the west band and the driver model:
# mirrored from there, the driver model's cells that the placer had put in that free core stood
# at over 100% density in 50 um bins in the driver band, where the detailed router's Metal2
# shorts clustered, and the free core stayed empty (runs/sram_via_rows.rst).
proc walled {macros halo lx ux ly uy} {
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$box xMin] - $halo < $ux && [$box xMax] + $halo > $lx &&
            [$box yMin] - $halo < $uy && [$box yMax] + $halo > $ly} { return 1 }
    }
    return 0
}
set halo_dbu [expr {round($::env(MACRO_HALO) * $dbu)}]
proc shared_span {bands unit} {
    lassign [dict get $bands $unit] lx ux
    set grown 1
    while {$grown} {
        set grown 0
        dict for {other span} $bands {
            lassign $span other_lx other_ux
            if {abs($other_lx - $ux) < 0.01} { set ux $other_ux; set grown 1 }
            if {abs($other_ux - $lx) < 0.01} { set lx $other_lx; set grown 1 }
        }
    }
    return [list $lx $ux]
}
set moved 0
set free 0
dict for {unit cells} $members {
    lassign [shared_span $bands $unit] lx ux
    report_line $report [format "unit %s: band %.1f to %.1f um, kept within %.1f to %.1f um" $unit {*}[dict get $bands $unit] $lx $ux]
    set low [expr {round($lx * $dbu)}]
    set high [expr {round($ux * $dbu)}]
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set top [expr {$y + [[$inst getMaster] getHeight]}]
        if {$x < $low && ![walled $macros $halo_dbu $x $low $y $top]} {
            incr free
            set inside $x
        } elseif {$x + $width > $high && ![walled $macros $halo_dbu $high [expr {$x + $width}] $y $top]} {
            incr free
            set inside $x
        } elseif {$x < $low} {
            set inside [expr {min(2 * $low - $x, $high - $width)}]
        } elseif {$x + $width > $high} {
            set inside [expr {max(2 * ($high - $width) - $x, $low)}]
        } else {
            set inside $x
        }
        if {$inside != $x} {
            $inst setLocation $inside $y
            incr moved
        }
    }
}
report_line $report "cells mirrored back across an SRAM column: $moved"
report_line $report "cells outside their span with no SRAM in between, left in place: $free"

# CROWDED EDGES
# The placer pulls the driver model's cells east towards the lanes, through lane 0's column, and
# the mirror puts them back just inside the band's east edge: legalized, the 25 um bins there stood
# at 99 to 100% from y 160 to 740 um while the band's west half was at 11 to 50%, and 46 of the
# detailed router's 52 last markers lay in one such bin (runs/crowded_edges.rst). So within each
# span, in strips of STRIP_ROWS rows, cells are shifted away from a crowd: a pass from each edge
# gives every cell its share of the strip's width at the density STRIP_DENSITY and moves a cell
# only where the cells before it already fill the strip up to it. Their order in x is kept, and a
# strip below that density is left as it was.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set strip_height [expr {$::env(STRIP_ROWS) * $row_height}]
set shifted 0
set spans [lsort -unique [lmap unit [dict keys $bands] {shared_span $bands $unit}]]
foreach span $spans {
    lassign $span lx ux
    set low [expr {round($lx * $dbu)}]
    set high [expr {round($ux * $dbu)}]
    set strips [dict create]
    dict for {unit cells} $members {
        foreach inst $cells {
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            if {$x < $low || $x + $width > $high} continue
            dict lappend strips [expr {($y - [$core yMin]) / $strip_height}] $inst
        }
    }
    dict for {strip cells} $strips {
        set entries [lmap inst $cells {
            set master [$inst getMaster]
            set width [$master getWidth]
            list $inst [expr {[lindex [$inst getLocation] 0] + $width / 2.0}] $width \
                [expr {double($width) * [$master getHeight] / ($::env(STRIP_DENSITY) * $strip_height)}]
        }]
        # From the east edge westwards, then from the west edge eastwards.
        set front $high
        set placed {}
        foreach entry [lsort -real -decreasing -index 1 $entries] {
            lassign $entry inst centre width share
            set centre [expr {max(min($centre, $front - $share / 2.0), $low + $width / 2.0)}]
            set front [expr {$centre - $share / 2.0}]
            lappend placed [list $inst $centre $width $share]
        }
        set front $low
        foreach entry [lsort -real -increasing -index 1 $placed] {
            lassign $entry inst centre width share
            set centre [expr {min(max($centre, $front + $share / 2.0), $high - $width / 2.0)}]
            set front [expr {$centre + $share / 2.0}]
            set x [expr {round($centre - $width / 2.0)}]
            lassign [$inst getLocation] old_x y
            if {$x != $old_x} {
                $inst setLocation $x $y
                incr shifted
            }
        }
    }
}
report_line $report [format "cells shifted away from a crowd (strips of %d rows, density %.2f): %d" \
    $::env(STRIP_ROWS) $::env(STRIP_DENSITY) $shifted]

# TIE CELLS
# Synthesis gives every constant pin a tie cell of its own. Here, with the loads placed, each
# unit's loads of one constant are taken in strips of TIE_STRIP_ROWS rows, west to east, and
# grouped by up to TIE_FANOUT (the kit's fanout limit of 8) within TIE_SPAN um of the group's first
# load; each group gets one tie cell at its centre, named after its unit's first load.
proc share_ties {report master_name pin_name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $master_name]
    set strip [expr {$::env(TIE_STRIP_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set span [expr {round($::env(TIE_SPAN) * $dbu)}]
    set before 0
    set kept 0
    set loads [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        incr before
        set output [$inst findITerm $pin_name]
        set net [$output getNet]
        # A tie that drives a port (scan_out until the chains are stitched) stays as it is.
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            incr kept
            continue
        }
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {$iterm eq $output} continue
                set load [$iterm getInst]
                lassign [$load getLocation] x y
                if {[[$load getMaster] isBlock]} {
                    # An SRAM pin is taken where it lies on the macro's edge.
                    set bbox [$iterm getBBox]
                    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
                    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
                }
                dict lappend loads [unit_of [$load getName]] [list $iterm $x $y [$load getName]]
            }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
    }
    set after $kept
    dict for {unit entries} $loads {
        set strips [dict create]
        foreach entry $entries {
            dict lappend strips [expr {[lindex $entry 2] / $strip}] $entry
        }
        set groups {}
        foreach key [lsort -integer [dict keys $strips]] {
            set group {}
            foreach entry [lsort -integer -index 1 [dict get $strips $key]] {
                if {[llength $group] == $::env(TIE_FANOUT) ||
                    ([llength $group] && [lindex $entry 1] - [lindex $group 0 1] > $span)} {
                    lappend groups $group
                    set group {}
                }
                lappend group $entry
            }
            if {[llength $group]} { lappend groups $group }
        }
        foreach group $groups {
            set first [split [lindex $group 0 3] .]
            set base [join [concat [lrange $first 0 end-1] ${master_name}_shared] .]
            set name $base
            set index 0
            while {[$block findInst $name] ne "NULL"} { set name ${base}_[incr index] }
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm $pin_name] connect $net
            set sx 0
            set sy 0
            foreach entry $group {
                [lindex $entry 0] connect $net
                set sx [expr {$sx + [lindex $entry 1]}]
                set sy [expr {$sy + [lindex $entry 2]}]
            }
            $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $inst setPlacementStatus PLACED
            incr after
        }
    }
    report_line $report "tie cells $master_name: $before before, $after after sharing ($kept on ports kept)"
}
share_ties $report sg13g2_tiehi L_HI
share_ties $report sg13g2_tielo L_LO
detailed_placement
step_done $report "global placement in bands, legalization"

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
    if {[catch {check_power_grid -net $net -error_file $::env(OUT_DIR)/4_1_place_$net.errors} message]} {
        lappend failures "grid $net: $message"
    }
}

# REPORTS
report_stage_timing $report 4_1_place

if {[llength $failures]} {
    foreach failure $failures { report_line $report "FAIL $failure" }
    close $report
    write_db $::env(OUT_DIR)/4_1_place_failed.odb
    error "global placement: [llength $failures] checks failed"
}
write_stage 4_1_place
close $report
