source $::env(FLOW_DIR)/setup.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_verilog $::env(OUT_DIR)/1_synth.v
link_design $::env(TOP)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(OUT_DIR)/2_floorplan.rpt w]

# ABC's buffers go, so that repair_design buffers for the placed wires instead.
set buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]
report_line $report "abc buffers removed: [llength $buffers]"
if {[llength $buffers]} { remove_buffers {*}$buffers }

# SIZE
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
report_line $report [format "synthesized cells: %d, area %.0f um2, macros %d, area %.0f um2" \
    [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros] $macro_area]

# OUTLINE
# The die is a 3:2 rectangle, long edges north and south, whose core holds the synthesized
# cells and macros at the starting utilization.
set margin $::env(CORE_MARGIN)
set aspect $::env(OUTLINE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_height [expr {round(($die_height - 2 * $margin) / 3.78) * 3.78 + 2 * $margin}]
set die_width [expr {round($die_height * $aspect / 0.48) * 0.48}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# The platform's tracks miss the cells' grid on the lower layers, so those follow the site.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
report_line $report [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_width $die_height $core_width $core_height $core_lx $core_ly]
report_line $report [format "utilization of synthesized cells and macros: %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The check reads the synthesized area back from the placed database.
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block macro_area_um2 $macro_area

# UNITS
# Logic bands are sized by the synthesized area of the units that they hold.
set lanes [llength [lsearch -all -inline [lmap inst $macros {$inst getName}] *u_coef_ram.u_sram]]
set unit_area [dict create west 0.0 driver 0.0 centre 0.0 east 0.0]
for {set lane 0} {$lane < $lanes} {incr lane} { dict set unit_area lane$lane 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    dict set unit_area [unit_of [$inst getName]] [expr {[dict get $unit_area [unit_of [$inst getName]]] \
        + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# COLUMNS
# Each SRAM is turned on its side so that its pin edge, which carries every signal pin on Metal2,
# faces its logic band. R90 puts the pin edge east, and its mirror MXR90 west. A lane's coefficient SRAM stands
# above its history SRAM when the core is tall enough, else the history SRAM stands across the
# logic band from it.
proc find_macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $name} { return $inst }
    }
    error "no macro named $name"
}
proc rotated_width {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])} }
proc rotated_height {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])} }

set halo $::env(MACRO_HALO)
set basis [find_macro u_dsp.u_driver.u_basis_ram.u_sram]
set coefficient {}
set history {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend coefficient [find_macro "u_dsp.g_lane\[$lane\].u_lane.u_coef_ram.u_sram"]
    lappend history [find_macro "u_dsp.g_lane\[$lane\].u_lane.u_hist_ram.u_sram"]
}
set stack_height [expr {[rotated_height [lindex $coefficient 0]] + 2 * $halo + [rotated_height [lindex $history 0]]}]
set stacked [expr {$stack_height <= $core_height}]
report_line $report "lane columns: [expr {$stacked ? "stacked" : "side by side"}] (stack $stack_height um, core $core_height um)"

# West to east: west band, basis column, driver band, the western lanes with their pins east,
# the centre band, then the eastern lanes mirrored with their pins west, and the east band.
set west_lanes [expr {$lanes / 2}]
set order [list [list band west] [list column basis R90] [list band driver]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $west_lanes} { lappend order [list band centre] }
    if {$lane < $west_lanes} {
        lappend order [list column lane$lane R90] [list band lane$lane]
        if {!$stacked} { lappend order [list column history$lane MXR90] }
    } else {
        if {!$stacked} { lappend order [list column history$lane R90] }
        lappend order [list band lane$lane] [list column lane$lane MXR90]
    }
}
lappend order [list band east]

set column_width 0.0
set channels {}
set band_area 0.0
foreach item $order {
    lassign $item kind name
    if {$kind eq "column"} {
        set column_width [expr {$column_width + [rotated_width $basis] + 2 * $halo}]
    } else {
        set band_area [expr {$band_area + [dict get $unit_area $name]}]
    }
}
# The edge bands keep a minimum width for the pins that escape beside the outer columns.
set logic_width [expr {$core_width - $column_width - 2 * $::env(EDGE_BAND_WIDTH)}]

proc snap {value grid} { expr {round($value / $grid) * $grid} }

set x $core_lx
set bands {}
set columns {}
foreach item $order {
    lassign $item kind name orient
    if {$kind eq "band"} {
        set width [expr {$logic_width * [dict get $unit_area $name] / $band_area}]
        if {$name in {west east}} { set width [expr {$width + $::env(EDGE_BAND_WIDTH)}] }
        dict set bands $name [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        continue
    }
    set x [expr {$x + $halo}]
    set y [expr {$core_ly + $halo}]
    if {$name eq "basis"} {
        set stack [list $basis]
    } elseif {[string match history* $name]} {
        set stack [list [lindex $history [string range $name 7 end]]]
    } elseif {$stacked} {
        set lane [string range $name 4 end]
        set stack [list [lindex $history $lane] [lindex $coefficient $lane]]
    } else {
        set stack [list [lindex $coefficient [string range $name 4 end]]]
    }
    # The pin edges of a stack line up, so that one set of supply straps serves both SRAMs.
    set width [tcl::mathfunc::max {*}[lmap inst $stack {rotated_width $inst}]]
    set index 0
    foreach inst $stack {
        set origin_x [expr {$orient eq "R90" ? $x + $width - [rotated_width $inst] : $x}]
        set origin_x [snap $origin_x 0.48]
        set origin_y [snap $y 0.42]
        # The coefficient SRAM of a stacked column stands flush with the top of the core, so that
        # the core height that the stack leaves over becomes one channel between the two SRAMs.
        # With the two stacked at the bottom, the global router read no horizontal room over
        # parts of the columns and squeezed the nets that cross them into the 24 um gap and the
        # strip above (runs/routed_pass.rst).
        if {$index == 1} {
            set origin_y [expr {floor(($core_uy - $halo - [rotated_height $inst]) / 0.42) * 0.42}]
            set y $origin_y
        }
        incr index
        $inst setOrient $orient
        $inst setLocation [expr {round($origin_x * $dbu)}] [expr {round($origin_y * $dbu)}]
        $inst setPlacementStatus FIRM
        report_line $report [format "  %-45s %s at (%.2f, %.2f)" [string map {\\ ""} [$inst getName]] $orient $origin_x $origin_y]
        set y [expr {$y + [rotated_height $inst] + 2 * $halo}]
    }
    dict set columns $name [list $x [expr {$x + $width}] $core_ly [expr {$y - $halo}] $orient]
    if {[llength $stack] == 2} {
        set low_top [expr {[[[lindex $stack 0] getBBox] yMax] / double($dbu) + $halo}]
        set high_bottom [expr {[[[lindex $stack 1] getBBox] yMin] / double($dbu) - $halo}]
        lappend channels [list [expr {$x - $halo}] $low_top [expr {$x + $width + $halo}] $high_bottom]
    }
    set x [expr {$x + $width + $halo}]
}
foreach {name span} $bands {
    report_line $report [format "  band %-8s x %.1f to %.1f um" $name {*}$span]
}

# KEEP-OUTS
# Hard halos keep cells off the macro edges, and rows under the macros are cut. A soft strip in
# front of each pin edge keeps global placement from crowding the SRAM's mouth while leaving room
# for repair buffers there.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [concat $basis $coefficient $history] {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu) - $halo}]
    set ly [expr {[$box yMin] / double($dbu) - $halo}]
    set ux [expr {[$box xMax] / double($dbu) + $halo}]
    set uy [expr {[$box yMax] / double($dbu) + $halo}]
    create_blockage -region [list $lx $ly $ux $uy]
    set channel $::env(PIN_EDGE_CHANNEL)
    if {[$inst getOrient] eq "R90"} {
        create_blockage -region [list $ux $ly [expr {$ux + $channel}] $uy] -soft
    } else {
        create_blockage -region [list [expr {$lx - $channel}] $ly $lx $uy] -soft
    }
}

# The strip between a column's top and the core edge is blocked, so that every column is a wall
# from the bottom of the core to its top and no cell sits outside the bands.
foreach {name column} $columns {
    lassign $column lx ux ly uy
    create_blockage -region [list [expr {$lx - $halo}] $uy [expr {$ux + $halo}] $core_uy]
}
# The channel between a column's two SRAMs is for the wires that cross the column, and keeps no
# cells, so that the column stays a wall between bands.
foreach channel $channels { create_blockage -region $channel }

# BANDS
# Placement keeps each unit's cells inside its band, so the spans go into the database.
odb::dbStringProperty_create $block bands $bands

# PINS
# Pins go on their interface's edge, within the band of the logic that they serve, so that no
# pin sits where a column blocks Metal1 to Metal4 under it.
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}
proc band_span {name} {
    upvar bands bands
    return [dict get $bands $name]
}
# Every port must belong to one interface edge of the settings, which the check reads too.
foreach port [get_ports *] {
    set name [get_full_name $port]
    set found 0
    foreach side {WEST EAST NORTH} {
        foreach pattern $::env(PINS_$side) {
            if {[string match $pattern $name]} { incr found }
        }
    }
    if {$found != 1} { error "port $name matches $found interface edges" }
}

set die_mid [expr {$die_width / 2.0}]
lassign [band_span centre] centre_lx centre_ux
lassign [band_span west] west_lx west_ux
lassign [band_span driver] driver_lx driver_ux

set_io_pin_constraint -pin_names [pin_names {conv_tx_* conv_rx_*}] -region "left:$core_ly-[expr {($core_ly + $core_uy) / 2}]"
set_io_pin_constraint -pin_names [pin_names {bus_in_*}] -region "left:[expr {($core_ly + $core_uy) / 2}]-$core_uy"
set_io_pin_constraint -pin_names [pin_names {canc_* bus_out_*}] -region "right:$core_ly-$core_uy"
set_io_pin_constraint -pin_names [pin_names {clk_conv rst_conv_n clk_sys rst_sys_n}] -region "top:$west_lx-$driver_ux"
set_io_pin_constraint -pin_names [pin_names {ring_in_* ring_out_* clk_ring rst_ring_n rst_dsp_n dsp_stop_* scan_en test_mode scan_in* scan_out*}] \
    -region "top:$centre_lx-$centre_ux"

# The clock pin sits at the middle of the north edge, where the root gate and the trunk start.
# place_pin takes the pin's centre, so the centre stands half the pin's height inside the edge:
# on the edge itself the pin reached 0.3 um beyond the outline.
place_pin -pin_name clk_dsp -layer Metal2 -location [list [snap $die_mid 0.48] [expr {$die_height - 0.3}]] -pin_size {0.3 0.6}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# The root clock gate sits in the top row under the clock pin, so that the trunk starts there.
set gate [$block findInst u_clock.u_root_gate.u_cell]
if {$gate eq "NULL"} { error "no root clock gate u_clock.u_root_gate.u_cell" }
set gate_width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
set top_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $die_mid * $dbu || [$box xMax] < $die_mid * $dbu} continue
    if {$top_row eq "" || [$box yMax] > [[$top_row getBBox] yMax]} { set top_row $row }
}
lassign [$top_row getOrigin] row_x row_y
set gate_x [expr {$row_x + round(($die_mid - $gate_width / 2.0 - $row_x / double($dbu)) / 0.48) * round(0.48 * $dbu)}]
$gate setOrient [$top_row getOrient]
$gate setLocation $gate_x $row_y
$gate setPlacementStatus FIRM
report_line $report [format "root clock gate at (%.2f, %.2f)" [expr {$gate_x / double($dbu)}] [expr {$row_y / double($dbu)}]]

# SCAN
# Every flop becomes its scan twin here, since scan_replace crashes once the power grid exists.
scan_replace
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} { incr scan } elseif {[regexp {^sg13g2_df} $master]} { incr plain }
}
report_line $report "scan flops $scan, plain flops $plain"
if {$plain} { error "scan_replace left $plain plain flops" }

# Until the chains are stitched, every scan enable hangs on scan_en and every scan input on the
# flop's own output, so that no input floats and shift holds each flop.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

write_stage 2_floorplan
close $report
