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
# ideally as in the flat run. Exceptions on inner objects lie inside the model. A budget that counts
# from a reference pin is moved by that pin's clock arrival in the flat run at each corner.
set file [open $::env(LIBERTY_SDC)]
set lines [split [read $file] "\n"]
close $file
set budgets {}
set bounded {}
set constants {}
set command ""
foreach line $lines {
    append command $line "\n"
    if {![info complete $command]} continue
    set command [string trim $command]
    set name [lindex [split $command] 0]
    if {$command eq "" || [string match #* $command]} {
    } elseif {$name in {create_clock set_propagated_clock set_clock_uncertainty set_timing_derate set_case_analysis set_load}} {
        eval $command
        if {$name eq "set_case_analysis" && [regexp {(\[get_ports [^\]]+\])$} $command -> objects]} {
            lappend constants {*}[lmap port [subst $objects] {get_full_name $port}]
        }
    } elseif {[regexp {^(set_driving_cell .*)\[all_inputs\]$} $command -> driver]} {
        eval "$driver\[all_inputs -no_clocks\]"
    } elseif {$name in {set_max_delay set_false_path}} {
        if {![regexp {get_(pins|cells)} $command]} { eval $command }
        if {[regexp {^set_max_delay -ignore_clock_latency \S+ -from (\[get_ports [^\]]+\])$} $command -> objects]} {
            lappend bounded {*}[subst $objects]
        }
    } elseif {[regexp {^(set_input_delay|set_output_delay) -clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\] -(max|min) (\S+) (\[get_ports .*\])$} \
                   $command -> delay_command clock reference side value objects]} {
        lappend budgets [list $delay_command $clock $reference $side $value $objects]
    } else {
        fail "$::env(LIBERTY_SDC): cannot apply '[string range $command 0 80]'"
    }
    set command ""
}
if {![llength $budgets]} { fail "no port budget in $::env(LIBERTY_SDC)" }

# The model carries no on-chip variation, since write_timing_model ignores derates, and the chip
# applies its own to the model's arcs. Both sides are therefore compared without derates.
unset_timing_derate
puts "LIBERTY derates removed in the model and flat sessions alike: the model carries no on-chip variation"

# ASYNCHRONOUS INPUTS
# An input that the block bounds only by set_max_delay -ignore_clock_latency enters a synchronizer
# and has no clocked slack in the flat run, while the model gives it a setup check against the
# clock pin. Such ports are left out of the comparison and listed.
set clocked {}
foreach budget $budgets {
    if {[lindex $budget 0] eq "set_input_delay"} { lappend clocked {*}[lmap port [subst [lindex $budget 5]] {get_full_name $port}] }
}
set asynchronous {}
foreach port [lsort -unique [lmap port $bounded {get_full_name $port}]] {
    if {$port ni $clocked} { lappend asynchronous $port }
}
puts "LIBERTY left out, bounded only by set_max_delay -ignore_clock_latency, so without a clocked slack in the flat run: $asynchronous"

# Clock ports carry no data, and ports held by case analysis none either. Any other port must have
# a slack on both sides.
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] { lappend clock_ports [get_full_name $port] }
}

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
    set corner_worst {input 0.0 output 0.0}
    set corner_item {input none output none}
    set corner_misses 0
    set untimed {}
    foreach port $ports {
        if {$port in $asynchronous} continue
        lassign [dict get $flat $corner $port] direction flat_setup flat_hold
        set object [get_ports $port]
        foreach check {setup hold} side {max min} flat_slack [list $flat_setup $flat_hold] {
            set model_slack [expr {[llength $object] ? [worst_slack $object $side $corner] : "none"}]
            if {$flat_slack eq "none" && $model_slack eq "none"} {
                if {$port in $clock_ports || $port in $constants} {
                    if {$port ni $untimed} { lappend untimed $port }
                } else {
                    puts "MISS $corner $port $check: no slack on either side"
                    incr corner_misses
                }
                continue
            }
            if {$flat_slack eq "none" || $model_slack eq "none"} {
                puts "MISS $corner $port $check: flat $flat_slack, model $model_slack"
                incr corner_misses
                continue
            }
            set difference [expr {abs($model_slack - $flat_slack)}]
            set verdict [expr {$difference > $tolerance ? "MISS" : "SLACK"}]
            puts [format "%s %s %s %s: flat %.4f ns, model %.4f ns, %.1f ps" \
                      $verdict $corner $port $check $flat_slack $model_slack [expr {$difference * 1000}]]
            if {$verdict eq "MISS"} { incr corner_misses }
            if {$difference > [dict get $corner_worst $direction]} {
                dict set corner_worst $direction $difference
                dict set corner_item $direction "$port $check"
            }
            if {$difference > $worst} {
                set worst $difference
                set worst_item "$corner $port $check"
            }
        }
    }
    puts [format "LIBERTY %s: %d ports compared, worst difference %.1f ps at the inputs (%s), %.1f ps at the outputs (%s), %d over %.0f ps" \
              $corner [expr {[llength $ports] - [llength $asynchronous] - [llength $untimed]}] \
              [expr {[dict get $corner_worst input] * 1000}] [dict get $corner_item input] \
              [expr {[dict get $corner_worst output] * 1000}] [dict get $corner_item output] \
              $corner_misses [expr {$tolerance * 1000}]]
    puts "LIBERTY $corner: no slack on either side, clock ports and ports held by case analysis: $untimed"
    incr misses $corner_misses
}

# VERDICT
if {[info exists missing]} {
    foreach item $missing { puts "MISS port $item" }
    incr misses [llength $missing]
}
puts [format "LIBERTY worst difference %.1f ps (%s)" [expr {$worst * 1000}] $worst_item]
if {$misses} { fail "$misses port slacks differ or are missing" }
puts "LIBERTY CHECK PASS"
