# The placement estimate of the wires against the global routes and, where a SPEF is given, the
# routed wires' extraction: each signal net's wire capacitance at the slow corner under each, summed
# by class of net, and clk_dsp's worst setup slack under each.
#   WIRE_DB        a database with global routes (7_grt.odb) or a routed one
#   WIRE_SEGMENTS  the global route segments of that database (7_grt.segments), or empty
#   WIRE_SPEF      the routed wires' extraction at nominal, or empty
#   WIRE_TABLE     the file that gets one row per net
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(WIRE_DB)
read_constraints 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set corner [sta::find_scene slow]

# Signal nets with a driver and at least one load, the supplies and clock nets left out.
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1; break }
    }
    if {$clocked} continue
    set box [$net getTermBBox]
    lappend nets [list $net $sta_net [expr {([$box dx] + [$box dy]) / double($dbu)}]]
}
puts "WIRE nets: [llength $nets]"

proc wire_caps {nets corner} {
    set caps {}
    foreach entry $nets {
        lappend caps [[lindex $entry 1] wire_capacitance $corner max]
    }
    return $caps
}
proc dsp_slack {} {
    set paths [find_timing_paths -path_delay max -to [get_clocks clk_dsp] -corner slow -sort_by_slack]
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set columns {placement}
estimate_parasitics -placement
set caps(placement) [wire_caps $nets $corner]
set slack(placement) [dsp_slack]

# The placement estimate with the signal wires' resistance and capacitance per um scaled, for each
# factor of WIRE_SCALES: the total capacitance and clk_dsp's worst slack that repair would see.
set signal_rc {}
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] "\n"] {
    if {[regexp -- {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} { set signal_rc [list $r $c] }
}
close $file
if {![llength $signal_rc]} { error "wire estimate: no set_wire_rc -signal line in the platform's setRC.tcl" }
set scales [expr {[info exists ::env(WIRE_SCALES)] ? $::env(WIRE_SCALES) : {}}]
foreach scale $scales {
    lassign $signal_rc r c
    foreach name {slow fast} rc_scale [list $::env(RC_SCALE_SLOW) $::env(RC_SCALE_FAST)] {
        set_wire_rc -signal -resistance [expr {$r * $scale}] -capacitance [expr {$c * $scale * $rc_scale}] -corner $name
    }
    estimate_parasitics -placement
    set scaled_total 0.0
    foreach cap [wire_caps $nets $corner] { set scaled_total [expr {$scaled_total + $cap}] }
    puts [format "WIRE placement estimate with signal wire RC x%.2f: %.2f pF, clk_dsp setup WNS (slow) %s ns" $scale [expr {$scaled_total * 1e12}] [dsp_slack]]
}
if {[llength $scales]} { read_constraints 1 }
if {$::env(WIRE_SEGMENTS) ne ""} {
    read_global_route_segments $::env(WIRE_SEGMENTS)
    estimate_parasitics -global_routing
    set caps(global) [wire_caps $nets $corner]
    set slack(global) [dsp_slack]
    lappend columns global
}
if {$::env(WIRE_SPEF) ne ""} {
    read_corner_spefs $::env(WIRE_SPEF)
    set caps(routed) [wire_caps $nets $corner]
    set slack(routed) [dsp_slack]
    lappend columns routed
}

# By the span of the net's pins: the ratio of each column's capacitance to the placement estimate.
set classes {{0 20} {20 50} {50 100} {100 200} {200 400} {400 1e9}}
set table [open $::env(WIRE_TABLE) w]
puts $table "net span_um [join $columns { }]"
foreach column $columns { foreach class $classes { set sum($column,$class) 0.0 }; set total($column) 0.0 }
foreach class $classes { set count($class) 0 }
set index 0
foreach entry $nets {
    set span [lindex $entry 2]
    set row [list [[lindex $entry 0] getName] [format %.1f $span]]
    foreach column $columns {
        set cap [lindex $caps($column) $index]
        lappend row [format %.5g [expr {$cap * 1e12}]]
        set total($column) [expr {$total($column) + $cap}]
        foreach class $classes {
            lassign $class low high
            if {$span >= $low && $span < $high} { set sum($column,$class) [expr {$sum($column,$class) + $cap}] }
        }
    }
    foreach class $classes {
        lassign $class low high
        if {$span >= $low && $span < $high} { incr count($class) }
    }
    puts $table [join $row " "]
    incr index
}
close $table
foreach class $classes {
    lassign $class low high
    set line [format "WIRE span %4.0f to %4s um: %6d nets" $low [expr {$high > 1e8 ? "-" : [format %.0f $high]}] $count($class)]
    foreach column $columns {
        append line [format "  %s %.2f pF" $column [expr {$sum($column,$class) * 1e12}]]
        if {$column ne "placement" && $sum(placement,$class) > 0} {
            append line [format " (x%.3f)" [expr {$sum($column,$class) / $sum(placement,$class)}]]
        }
    }
    puts $line
}
set line "WIRE all nets:"
foreach column $columns {
    append line [format "  %s %.2f pF" $column [expr {$total($column) * 1e12}]]
    if {$column ne "placement"} { append line [format " (x%.3f)" [expr {$total($column) / $total(placement)}]] }
}
puts $line
set line "WIRE clk_dsp setup WNS (slow):"
foreach column $columns { append line " $column $slack($column) ns" }
puts $line
