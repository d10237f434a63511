set size_dir $::env(OUT_DIR)
set top_name $::env(TOP)
set liberty_files [concat [list $::env(SLOW_STDCELL_LIB)] $::env(SLOW_SRAM_LIBS)]
set liberty_options {}
foreach path $liberty_files { lappend liberty_options -liberty $path }

# UNITS
# A child of the top or of a container module is a unit. The SRAM wrappers are taken out of the
# units that hold them and counted together.
set containers {dsp_core}
set wrappers {sram_1p sram_2p}
set unit_labels {
    driver_model  {driver model}
    lane          {lane}
    error_unit    {error unit}
    pass_control  {pass control}
    dsp_core      {DSP core glue}
    clock_control {clock control}
    conv_port     {converter port}
    pair_fifo     {pair FIFO}
    ring_node     {ring node}
    framer_stage  {framer stage}
    reset_sync    {reset synchronizer}
    sram_wrapper  {SRAM wrappers}
    top           {top glue}
}

# LIBERTY CELLS
# A flip-flop is a cell with an ff group, so the root clock gate counts as logic.
set library {}
set macro_types {}
foreach path $liberty_files {
    set channel [open $path]
    set name {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            dict set library $name [dict create area {} flop 0]
            if {$path ne $::env(SLOW_STDCELL_LIB)} { lappend macro_types $name }
        } elseif {$name eq {}} {
            continue
        } elseif {[regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
            if {[dict get $library $name area] eq {}} { dict set library $name area $area }
        } elseif {[regexp {^\s*ff\s*\(} $line]} {
            dict set library $name flop 1
        }
    }
    close $channel
}

proc base_name {module} {
    return [lindex [split $module \$] 0]
}

# Cell counts by type for each module of a stat -json report, without its design summary. Names
# lose the leading backslash.
proc read_stat {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {"modules": \{} $text]} { error "unit size: $path: no module statistics" }
    set modules {}
    set pattern {"((?:[^"\\]|\\.)+)": \{[^{}]*"num_cells": +(\d+),\s*"num_submodules": +(\d+),[^{}]*"num_cells_by_type": \{([^{}]*)\}}
    foreach {- module cells submodules types} [regexp -all -inline $pattern $text] {
        if {$module eq "design"} { continue }
        set module [string trimleft [string map {\\\\ \\} $module] \\]
        set counts {}
        set sum 0
        foreach {- type count} [regexp -all -inline {"((?:[^"\\]|\\.)+)": +(\d+)} $types] {
            dict set counts [string trimleft [string map {\\\\ \\} $type] \\] $count
            incr sum $count
        }
        if {$sum != $cells + $submodules} { error "unit size: $path: $module lists $sum cells by type, [expr {$cells + $submodules}] in all" }
        dict set modules $module $counts
    }
    set listed [expr {[regexp -all {"num_cells_by_type"} $text] - [regexp -all {"design": \{} $text]}]
    if {[dict size $modules] != $listed} { error "unit size: $path: read [dict size $modules] of $listed modules" }
    return $modules
}

# Cells by type of a selection in the flat netlist, none when nothing is selected.
proc flat_cells {args} {
    global size_dir top_name
    set path $size_dir/unit_size_stat.json
    tee -q -o $path stat -json {*}$args
    set modules [read_stat $path]
    file delete $path
    if {[dict size $modules] == 0} { return {} }
    if {[dict keys $modules] ne [list $top_name]} { error "unit size: the flat netlist has modules [dict keys $modules]" }
    return [dict get $modules $top_name]
}

# Cells without ties, ties, flops and area of one row, with SRAM macros and buffers apart.
proc add_cells {totals row counts multiplier} {
    global library macro_types
    foreach key {cells ties flops area macros macro_area buffers} {
        if {![dict exists $totals $row $key]} { dict set totals $row $key 0 }
    }
    dict for {type count} $counts {
        if {![dict exists $library $type]} { error "unit size: cell type $type is in no Liberty file" }
        set count [expr {$count * $multiplier}]
        set area [expr {$count * [dict get $library $type area]}]
        if {[string match sg13g2_buf_* $type]} {
            set keys {buffers}
        } elseif {$type in $macro_types} {
            set keys {macros macro_area}
        } elseif {[string match sg13g2_tie* $type]} {
            set keys {ties area}
        } elseif {[dict get $library $type flop]} {
            set keys {cells flops area}
        } else {
            set keys {cells area}
        }
        foreach key $keys {
            set amount [expr {[string match *area $key] ? $area : $count}]
            dict set totals $row $key [expr {[dict get $totals $row $key] + $amount}]
        }
    }
    return $totals
}

proc local_cells {modules module} {
    set local {}
    dict for {type count} [dict get $modules $module] {
        if {![dict exists $modules $type]} { dict set local $type $count }
    }
    return $local
}

# Walks down from the top, giving each module its unit and its number of instances.
proc assign_units {modules module unit multiplier} {
    global containers wrappers module_unit module_count unit_instances
    if {[dict exists $module_unit $module] && [dict get $module_unit $module] ne $unit} {
        error "unit size: module $module belongs to units [dict get $module_unit $module] and $unit"
    }
    dict set module_unit $module $unit
    dict incr module_count $module $multiplier
    dict for {type count} [dict get $modules $module] {
        if {![dict exists $modules $type]} { continue }
        set instances [expr {$count * $multiplier}]
        set child_unit $unit
        if {[base_name $type] in $wrappers} {
            set child_unit sram_wrapper
        } elseif {$unit eq "top" || $unit in $containers} {
            set child_unit [base_name $type]
        }
        if {$child_unit ne $unit} { dict incr unit_instances $child_unit $instances }
        assign_units $modules $type $child_unit $instances
    }
}

# MODULES BEFORE FLATTENING
# The synthesis script is sourced unchanged, and its flatten step is caught here: each mapped
# module is counted, and its cells are tagged with their unit, which they keep when flattened.
proc flatten {args} {
    global size_dir top_name liberty_options modules_before module_unit module_count unit_instances
    tee -q -o $size_dir/unit_size_modules.json stat -json {*}$liberty_options
    set modules_before [read_stat $size_dir/unit_size_modules.json]
    if {![dict exists $modules_before $top_name]} { error "unit size: no statistics for $top_name" }
    set module_unit {}
    set module_count {}
    set unit_instances [dict create top 1]
    assign_units $modules_before $top_name top 1
    dict for {module counts} $modules_before {
        if {![dict exists $module_unit $module]} { error "unit size: module $module is not below the top" }
    }
    dict for {module unit} $module_unit {
        yosys cd $module
        setattr -set unit_size "\"$unit\"" t:*
        yosys cd
    }
    yosys flatten {*}$args
}

source $::env(FLOW_DIR)/synth.tcl

# UNITS AFTER FLATTENING
set before {}
dict for {module unit} $module_unit {
    set before [add_cells $before $unit [local_cells $modules_before $module] [dict get $module_count $module]]
}

set untagged [flat_cells t:* t:sg13g2_buf_* %d a:unit_size %d]
if {[dict size $untagged] > 0} { error "unit size: cells without a unit after flattening: $untagged" }

set units {}
foreach unit [dict keys $unit_instances] {
    if {![dict exists $unit_labels $unit]} { error "unit size: unit $unit has no row in the table" }
    set units [add_cells $units $unit [flat_cells a:unit_size=$unit t:sg13g2_buf_* %d] 1]
}
set flat [dict get [add_cells {} flat [flat_cells t:* t:sg13g2_buf_* %d] 1] flat]
set flat_buffers [::tcl::mathop::+ 0 {*}[dict values [flat_cells t:sg13g2_buf_*]]]

# TOTALS
# The rows must add up to the flat netlist exactly.
set sums {}
set sums_before {}
foreach key {cells ties flops area macros macro_area} {
    dict set sums $key [::tcl::mathop::+ {*}[lmap unit [dict keys $units] {dict get $units $unit $key}]]
    dict set sums_before $key [::tcl::mathop::+ {*}[lmap unit [dict keys $before] {dict get $before $unit $key}]]
}
foreach key {cells ties flops macros} {
    if {[dict get $sums $key] != [dict get $flat $key]} {
        error "unit size: units add up to [dict get $sums $key] $key, the flat netlist has [dict get $flat $key]"
    }
}
foreach key {area macro_area} {
    if {abs([dict get $sums $key] - [dict get $flat $key]) > 0.01} {
        error "unit size: units add up to [dict get $sums $key] um2 of $key, the flat netlist has [dict get $flat $key]"
    }
}

# Liberty areas as read here against the chip area of Yosys itself
tee -q -o $size_dir/unit_size_area.json stat -json {*}$liberty_options t:* t:sg13g2_buf_* %d
set channel [open $size_dir/unit_size_area.json]
set found [regexp {"area": +([0-9.eE+-]+)} [read $channel] -> chip_area]
close $channel
file delete $size_dir/unit_size_area.json
if {!$found || abs($chip_area - [dict get $sums area] - [dict get $sums macro_area]) > 0.01} {
    error "unit size: Yosys gives a chip area of [expr {$found ? $chip_area : {nothing}}] um2, the units add up to [expr {[dict get $sums area] + [dict get $sums macro_area]}]"
}

# REPORT
proc grouped {number} {
    set digits [format %.0f $number]
    while {[regsub {^(-?\d+)(\d{3})} $digits {\1,\2} digits]} {}
    return $digits
}

set rows {}
dict for {unit label} $unit_labels {
    if {[dict exists $units $unit]} { lappend rows $unit }
}

set format "%-20s %9s %9s %9s %9s %14s %9s %9s"
set lines [list [format $format unit instances cells ties flops "area (um2)" before removed]]
foreach unit $rows {
    set row [dict get $units $unit]
    set standard [expr {[dict get $row cells] + [dict get $row ties]}]
    set standard_before [expr {[dict get $before $unit cells] + [dict get $before $unit ties]}]
    lappend lines [format $format [dict get $unit_labels $unit] [dict get $unit_instances $unit] [dict get $row cells] \
        [dict get $row ties] [dict get $row flops] [format %.4f [dict get $row area]] $standard_before \
        [expr {$standard_before - $standard}]]
}
set standard [expr {[dict get $sums cells] + [dict get $sums ties]}]
set standard_before [expr {[dict get $sums_before cells] + [dict get $sums_before ties]}]
lappend lines [format $format total {} [dict get $sums cells] [dict get $sums ties] [dict get $sums flops] \
    [format %.4f [dict get $sums area]] $standard_before [expr {$standard_before - $standard}]]
lappend lines [format $format "SRAM macros" [dict get $sums macros] {} {} {} [format %.4f [dict get $sums macro_area]] {} {}]
puts [join $lines \n]

set channel [open $size_dir/unit_size.rpt w]
puts $channel "Written by make unit-size: $::env(TOP), LANES = $::env(LANES), slow Liberty"
puts $channel "Standard cells without sg13g2_buf cells, counted after flattening: $standard ($flat_buffers buffers left out)"
puts $channel "Before flattening, without buffers: $standard_before"
puts $channel ""
puts $channel [join $lines \n]
puts $channel ""
puts $channel "Modules before flattening, local cells times instances"
set format "%-72s %-14s %9s %9s %9s %9s %14s"
puts $channel [format $format module unit instances cells ties flops "area (um2)"]
dict for {module unit} $module_unit {
    set count [dict get $module_count $module]
    set row [dict get [add_cells {} module [local_cells $modules_before $module] $count] module]
    puts $channel [format $format $module $unit $count [dict get $row cells] [dict get $row ties] \
        [dict get $row flops] [format %.4f [dict get $row area]]]
}
close $channel

# RST TABLE
proc table_row {fields} {
    return "   * - [join $fields "\n     - "]"
}

set channel [open $size_dir/unit_size.rst w]
puts $channel ".. Written by make unit-size."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
puts $channel [table_row {Unit Module Instances {Cells without ties} {Tie cells} Flip-flops {Cell area (um2)}}]
foreach unit $rows {
    set row [dict get $units $unit]
    switch $unit {
        sram_wrapper { set module [join [lmap name $wrappers {string cat ``$name``}] ", "] }
        top { set module ``$::env(TOP)`` }
        default { set module ``$unit`` }
    }
    puts $channel [table_row [list [dict get $unit_labels $unit] $module [dict get $unit_instances $unit] \
        [grouped [dict get $row cells]] [grouped [dict get $row ties]] [grouped [dict get $row flops]] \
        [grouped [dict get $row area]]]]
}
puts $channel [table_row [list total {} {} [grouped [dict get $sums cells]] [grouped [dict get $sums ties]] \
    [grouped [dict get $sums flops]] [grouped [dict get $sums area]]]]
puts $channel [table_row [list "SRAM macros (estimate)" {} [dict get $sums macros] {} {} {} \
    [grouped [dict get $sums macro_area]]]]
close $channel
