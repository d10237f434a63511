set target 53.0
set tolerance 1.0

proc fail {text} {
    puts "UTILIZATION FAIL: $text"
    exit 1
}

if {![file readable $::env(UTIL_DB)]} { fail "cannot read $::env(UTIL_DB)" }
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(UTIL_DB)" }
set dbu [$block getDefUnits]
proc master_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# SYNTHESIZED CELLS
# The synthesis report without ABC's buffers counts what the floorplan keeps, since the floorplan
# removes those buffers before it sizes the core. Each cell is counted at its LEF area, as the
# floorplan counts it. Every line of the report must be read.
set stat_path [expr {[info exists ::env(UTIL_STAT)] ? $::env(UTIL_STAT) : "$::env(OUT_DIR)/1_synth_stat_nobuf.rpt"}]
if {![file readable $stat_path]} { fail "cannot read $stat_path" }
set file [open $stat_path]
set lines [split [read $file] "\n"]
close $file

set total_cells -1
set cell_count 0
set cell_area 0.0
set report_macros 0
set modules 0
foreach line $lines {
    if {[regexp {^\s*(\d+)\s+\S+\s+cells\s*$} $line -> count]} {
        set total_cells $count
    } elseif {[regexp {^\s*(\d+)\s+\S+\s+(\S+)\s*$} $line -> count name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { fail "$stat_path: cell $name has no LEF in the database" }
        if {[string match sg13g2_buf_* $name]} {
            fail "$stat_path counts $count buffers of $name, which the floorplan removes"
        }
        incr cell_count $count
        if {[$master isBlock]} {
            incr report_macros $count
        } else {
            set cell_area [expr {$cell_area + $count * [master_area $master]}]
        }
    } elseif {[regexp {^\s*=== .* ===\s*$} $line]} {
        incr modules
    } elseif {![regexp {^\s*$|^\d+\. Printing statistics\.$|^\s*[|+]|^\s*Chip area for module|^\s*of which used for sequential} $line]} {
        fail "$stat_path: cannot read the line '$line'"
    }
}
if {$modules != 1} { fail "$stat_path: expected one module, found $modules" }
if {$total_cells < 0} { fail "$stat_path: no cell total" }
if {$cell_count != $total_cells} { fail "$stat_path: the cell lines add up to $cell_count, not the total of $total_cells" }

# MACROS AND CORE
set macro_area 0.0
set macros 0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$inst isPlaced] && ![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        set placed_area [expr {$placed_area + [master_area $master]}]
    }
}
if {$macros == 0} { fail "no macros in $::env(UTIL_DB)" }
if {$macros != $report_macros} { fail "$macros macros in the database, $report_macros in $stat_path" }
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {$core_area <= 0} { fail "the database has no core area" }

# FLOORPLAN FIGURE
# The floorplan stores the area that it sized the core for. The two counts must agree.
set stored [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$stored eq "NULL"} { fail "the database has no synth_cell_area_um2" }
set stored_area [$stored getValue]

# FIGURES
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
puts [format "synthesized cells:  %d, %.0f um2 (%s)" [expr {$cell_count - $report_macros}] $cell_area $stat_path]
puts [format "floorplan's figure: %.0f um2" $stored_area]
puts [format "macros:             %d, %.0f um2" $macros $macro_area]
puts [format "core:               %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "placed cells:       %.0f um2, no fill or decap" $placed_area]
puts [format "utilization of synthesized cells and macros: %.2f%% (target %.0f%% within %.0f point)" $utilization $target $tolerance]
puts [format "utilization of placed cells and macros:      %.2f%% (reported, not judged)" $placed_utilization]

set misses 0
if {abs($stored_area - $cell_area) > 0.001 * $cell_area} {
    puts [format "MISS the report gives %.0f um2 of cells, the floorplan %.0f um2" $cell_area $stored_area]
    incr misses
}
if {abs($utilization - $target) > $tolerance} {
    puts [format "MISS utilization %.2f%% is outside %.0f%% within %.0f point" $utilization $target $tolerance]
    incr misses
}
if {$misses} {
    puts "UTILIZATION FAIL: $misses misses"
    exit 1
}
puts "UTILIZATION PASS"
