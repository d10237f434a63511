source $::env(FLOW_DIR)/setup.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(OUT_DIR)/3_pdn.rpt w]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}

# TOPMETAL1 STRAP PLAN
# Every TopMetal1 strap is placed one by one. The regular pairs cover the logic bands. Over a
# column they are left out, and the column gets its own straps measured from its pin edge: the
# rotated SRAMs carry their supply bars on Metal4 across the column, with VDD! only within 38.8 um
# (single port) or 47 um (two port) of the pin edge and VDDARRAY! beyond, so the straps sit at
# 20 um (VDD), 45 um (VSS) and 85 um (VDD) from it, mirrored with the column.
set strap_width 2.2
set pitch 75.6
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

set columns {}
foreach inst $srams {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    set pin_x [expr {[$inst getOrient] eq "R90" ? $ux : $lx}]
    set inward [expr {[$inst getOrient] eq "R90" ? -1 : 1}]
    # SRAMs of one stack share a column; their pin edges differ by the placement snap only.
    set key [format %.0f $pin_x]
    dict for {other column} $columns {
        if {abs([lindex $column 2] - $pin_x) < 5.0} { set key $other }
    }
    if {![dict exists $columns $key]} {
        dict set columns $key [list $lx $ux $pin_x $inward]
    } else {
        lassign [dict get $columns $key] old_lx old_ux
        dict set columns $key [list [expr {min($lx, $old_lx)}] [expr {max($ux, $old_ux)}] $pin_x $inward]
    }
}

set straps {}
dict for {key column} $columns {
    lassign $column lx ux pin_x inward
    foreach {distance net} {20 VDD 45 VSS 85 VDD} {
        lappend straps [list [expr {$pin_x + $inward * $distance - $strap_width / 2}] $net]
    }
    report_line $report [format "column at x %.1f to %.1f, pin edge %.1f: TopMetal1 VDD, VSS, VDD at 20, 45, 85 um" $lx $ux $pin_x]
}

set keep_out [expr {2 * $strap_width + 4.0}]
for {set x [expr {$core_lx + 13.6}]} {$x + 2 * $strap_width + 2.0 < $core_ux} {set x [expr {$x + $pitch}]} {
    set pair [list [list $x VDD] [list [expr {$x + $pitch / 2}] VSS]]
    foreach strap $pair {
        lassign $strap strap_x net
        if {$strap_x + $strap_width > $core_ux} continue
        set clear 1
        dict for {key column} $columns {
            lassign $column lx ux
            if {$strap_x + $strap_width > $lx - $keep_out && $strap_x < $ux + $keep_out} { set clear 0 }
        }
        if {$clear} { lappend straps $strap }
    }
}

# Every logic band between the columns needs a strap of each net, however narrow it is.
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)
set bands {}
set x $core_lx
foreach column [lsort -real -index 0 [dict values $columns]] {
    lassign $column lx ux
    if {$lx - $halo > $x} { lappend bands [list $x [expr {$lx - $halo}]] }
    set x [expr {$ux + $halo}]
}
if {$x < $core_ux} { lappend bands [list $x $core_ux] }

# A band narrower than the pitch takes its own pair, at 30% and 70% of its width, in place of any
# regular strap: a strap added beside a regular one of the other net can land too close to it.
foreach band $bands {
    lassign $band lx ux
    if {$ux - $lx < $pitch} {
        set kept {}
        foreach strap $straps {
            set strap_x [lindex $strap 0]
            if {$strap_x + $strap_width <= $lx || $strap_x >= $ux} { lappend kept $strap }
        }
        set straps $kept
    }
    foreach {net share} {VDD 0.3 VSS 0.7} {
        set found 0
        foreach strap $straps {
            lassign $strap strap_x strap_net
            if {$strap_net eq $net && $strap_x >= $lx && $strap_x + $strap_width <= $ux} { set found 1 }
        }
        if {!$found} { lappend straps [list [expr {$lx + $share * ($ux - $lx) - $strap_width / 2}] $net] }
    }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x net
    set x [expr {round($x * 100) / 100.0}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -nets $net \
        -offset [expr {$x - $core_lx}] -pitch [expr {$core_ux - $core_lx}] -number_of_straps 1
}
report_line $report "TopMetal1 straps: [llength $straps], each a supply pin"

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# Metal5 carries horizontal straps only over the logic bands, since the signals that cross a
# column (framer bus, error return, received sample, lane sums) have only Metal5 above it.
# pdngen draws straps across the whole core, so these are drawn here between the column halos,
# in the middle of a row clear of the Metal1 rails, and joined to TopMetal1 as an existing grid.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set row_height 3.78
set strap_pitch [expr {10 * $row_height}]
set metal5_width 2.0

set swires [dict create]
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    dict set swires $net [odb::dbSWire_create $supply ROUTED]
}
set count 0
set index 0
for {set y [expr {$core_ly + 1.5 * $row_height}]} {$y + $metal5_width < $core_uy} {set y [expr {$y + $strap_pitch / 2}]} {
    set net [expr {$index % 2 ? "VSS" : "VDD"}]
    incr index
    foreach band $bands {
        lassign $band lx ux
        odb::dbSBox_create [dict get $swires $net] $metal5 [expr {round($lx * $dbu)}] \
            [expr {round(($y - $metal5_width / 2) * $dbu)}] [expr {round($ux * $dbu)}] \
            [expr {round(($y + $metal5_width / 2) * $dbu)}] STRIPE
        incr count
    }
}
report_line $report "Metal5 straps: $count segments over [llength $bands] logic bands"
define_pdn_grid -name band_straps -existing
add_pdn_connect -grid band_straps -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs take only the vias from the TopMetal1 straps down to their Metal4 bars.
define_pdn_grid -macro -name sram -cells [lsort -unique [lmap inst $srams {[$inst getMaster] getName}]] \
    -halo {2 2} -grid_over_boundary
# The vias stand on the SRAMs' Metal4 bars (4.42 um wide) under the TopMetal1 straps, each with a
# Metal5 pad; at the bars' full width the pads of the three straps over a column left fewer than
# half of the Metal5 tracks free to cross it, and the detailed router's last shorts sat on them.
# Two rows of cuts keep the pads to about a third of the bar.
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 2

pdngen

# CHECKS
# Every SRAM supply pin must reach the grid: some Metal4 bar of the pin must carry a via of its net.
proc metal4_vias {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

set open_pins 0
set vias [dict create]
foreach inst $srams {
    set inst_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            report_line $report "unconnected supply pin [$inst getName]/[$mterm getName]"
            incr open_pins
            continue
        }
        if {![dict exists $vias [$net getName]]} { dict set vias [$net getName] [metal4_vias $net] }
        set nearby {}
        foreach box [dict get $vias [$net getName]] {
            lassign $box lx ly ux uy
            if {$ux >= [$inst_box xMin] && $lx <= [$inst_box xMax] && $uy >= [$inst_box yMin] && $ly <= [$inst_box yMax]} {
                lappend nearby $box
            }
        }
        set reached 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "Metal4"} continue
            foreach box $nearby {
                lassign $box lx ly ux uy
                if {$ux >= [$rect xMin] && $lx <= [$rect xMax] && $uy >= [$rect yMin] && $ly <= [$rect yMax]} {
                    set reached 1
                    break
                }
            }
            if {$reached} break
        }
        if {!$reached} {
            report_line $report "supply pin [$inst getName]/[$mterm getName] does not reach the grid"
            incr open_pins
        }
    }
}
# The cells are not placed yet, so only the grid itself is checked here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(OUT_DIR)/3_pdn_$net.errors
}
report_line $report "SRAM supply pins not reaching the grid: $open_pins"
if {$open_pins} { error "$open_pins SRAM supply pins do not reach the grid" }

write_stage 3_pdn
close $report
