set tolerance 0.010

proc fail {text} {
    puts "LIBERTY CHECK FAIL: $text"
    exit 1
}

foreach name {TOP LIBERTY_SLOW LIBERTY_FAST LIBERTY_SDC LIBERTY_WORK SLOW_STDCELL_LIB FAST_STDCELL_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set top $::env(TOP)
set work $::env(LIBERTY_WORK)
set corners {slow fast}

# FLAT SLACKS
# Written by scripts/port_slacks.tcl from the final database, one table a corner.
set flat {}
set arrival {}
foreach corner $corners {
    set path $work/flat_$corner.txt
    if {![file readable $path]} { fail "missing flat slacks $path" }
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
        switch [lindex $line 0] {
            port {
                lassign $line - name direction setup hold
                dict set flat $corner $name [list $direction $setup $hold]
            }
            reference {
                lassign $line - name late early
                dict set arrival $corner $name [list $late $early]
            }
            default { fail "$path: cannot read '$line'" }
        }
    }
    close $file
    if {![dict exists $flat $corner]} { fail "$path lists no port" }
}
set ports [lsort [dict keys [dict get $flat slow]]]
if {$ports ne [lsort [dict keys [dict get $flat fast]]]} { fail "the slow and fast tables list other ports" }

# WRAPPER
# One instance of the block's model, each pin on a port of its own name.
set buses [dict create]
foreach port $ports {
    set direction [lindex [dict get $flat slow $port] 0]
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base index]} {
        set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
        dict set buses $base [list $direction $width]
    } else {
        dict set buses $port [list $direction 0]
    }
}
set wrapper $work/wrapper.v
set file [open $wrapper w]
puts $file "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
    lassign $shape direction width
    puts $file "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $file "  $top u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file

define_corners {*}$corners
foreach corner $corners model [list $::env(LIBERTY_SLOW) $::env(LIBERTY_FAST)] \
        cells [list $::env(SLOW_STDCELL_LIB) $::env(FAST_STDCELL_LIB)] {
    if {![file readable $model]} { fail "missing model $model" }
    read_liberty -corner $corner $cells
    read_liberty -corner $corner $model
}
read_verilog $wrapper
if {[catch {link_design ${top}_wrapper} message]} { fail "the wrapper does not link: $message" }
if {[get_property [get_cells u_block] ref_name] ne $top} { fail "the wrapper's instance is not the model" }
set block_pins [lsort [lmap pin [get_pins u_block/*] {string range [get_full_name $pin] 8 end}]]
foreach pin $block_pins {
    if {$pin ni $ports} { lappend missing "$pin (model only)" }
}
foreach port $ports {
    if {$port ni $block_pins} { lappend missing "$port (flat only)" }
}

# CONSTRAINTS
# The handed-off SDC as the chip's top would apply it to the instance, with the clock ports driven
# ideally as in the flat run. write_timing_model ignores derates, so the model's arcs are nominal
# and the SDC's derates act on its delay arcs here, as they would at the top; its setup and hold
# constraints take none. Exceptions on inner objects lie inside the model. A budget that counts
# from a reference pin is moved by that pin's clock arrival in the flat run at each corner.
set file [open $::env(LIBERTY_SDC)]
set lines [split [read $file] "\n"]
close $file
set budgets {}
set command ""
foreach line $lines {
    append command $line "\n"
    if {![info complete $command]} continue
    set command [string trim $command]
    set name [lindex [split $command] 0]
    if {$command eq "" || [string match #* $command]} {
    } elseif {$name in {create_clock set_propagated_clock set_clock_uncertainty set_timing_derate set_case_analysis set_load}} {
        eval $command
    } elseif {[regexp {^(set_driving_cell .*)\[all_inputs\]$} $command -> driver]} {
        eval "$driver\[all_inputs -no_clocks\]"
    } elseif {$name in {set_max_delay set_false_path}} {
        if {![regexp {get_(pins|cells)} $command]} { eval $command }
    } elseif {[regexp {^(set_input_delay|set_output_delay) -clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\] -(max|min) (\S+) (\[get_ports .*\])$} \
                   $command -> delay_command clock reference side value objects]} {
        lappend budgets [list $delay_command $clock $reference $side $value $objects]
    } else {
        fail "$::env(LIBERTY_SDC): cannot apply '[string range $command 0 80]'"
    }
    set command ""
}
if {![llength $budgets]} { fail "no port budget in $::env(LIBERTY_SDC)" }

# COMPARISON
proc worst_slack {port side corner} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction $port -path_delay $side -corner $corner -sort_by_slack]
    if {![llength $paths]} { return none }
    return [get_property [lindex $paths 0] slack]
}

set worst 0.0
set worst_item none
set misses 0
foreach corner $corners {
    foreach budget $budgets {
        lassign $budget delay_command clock reference side value objects
        if {![dict exists $arrival $corner $reference]} { fail "no clock arrival at $reference for $corner" }
        lassign [dict get $arrival $corner $reference] late early
        set shift [expr {$side eq "max" ? $late : $early}]
        if {$delay_command eq "set_output_delay"} { set shift [expr {-$shift}] }
        eval [list $delay_command -clock $clock -$side [expr {$value + $shift}]] $objects
    }
    set corner_worst 0.0
    set corner_item none
    set corner_misses 0
    foreach port $ports {
        lassign [dict get $flat $corner $port] direction flat_setup flat_hold
        set object [get_ports $port]
        foreach check {setup hold} side {max min} flat_slack [list $flat_setup $flat_hold] {
            set model_slack [expr {[llength $object] ? [worst_slack $object $side $corner] : "none"}]
            if {$flat_slack eq "none" && $model_slack eq "none"} continue
            if {$flat_slack eq "none" || $model_slack eq "none"} {
                puts "MISS $corner $port $check: flat $flat_slack, model $model_slack"
                incr corner_misses
                continue
            }
            set difference [expr {abs($model_slack - $flat_slack)}]
            if {$difference > $tolerance} {
                puts [format "MISS %s %s %s: flat %.4f ns, model %.4f ns" $corner $port $check $flat_slack $model_slack]
                incr corner_misses
            }
            if {$difference > $corner_worst} {
                set corner_worst $difference
                set corner_item "$port $check"
            }
        }
    }
    puts [format "LIBERTY %s: %d ports, worst difference %.1f ps (%s), %d over %.0f ps" \
              $corner [llength $ports] [expr {$corner_worst * 1000}] $corner_item $corner_misses [expr {$tolerance * 1000}]]
    incr misses $corner_misses
    if {$corner_worst > $worst} {
        set worst $corner_worst
        set worst_item "$corner $corner_item"
    }
}

# VERDICT
if {[info exists missing]} {
    foreach item $missing { puts "MISS port $item" }
    incr misses [llength $missing]
}
puts [format "LIBERTY worst difference %.1f ps (%s)" [expr {$worst * 1000}] $worst_item]
if {$misses} { fail "$misses port slacks differ or are missing" }
puts "LIBERTY CHECK PASS"
