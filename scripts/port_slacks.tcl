proc fail {text} {
    puts "PORT SLACKS FAIL: $text"
    exit 1
}

foreach name {LIBERTY_CORNER LIBERTY_DB LIBERTY_SDC LIBERTY_SPEF LIBERTY_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(LIBERTY_CORNER)
switch $corner {
    slow { set libraries [list $::env(SLOW_STDCELL_LIB) {*}$::env(SLOW_SRAM_LIBS)] }
    fast { set libraries [list $::env(FAST_STDCELL_LIB) {*}$::env(FAST_SRAM_LIBS)] }
    default { fail "unknown corner $corner" }
}
foreach library $libraries {
    if {![file readable $library]} { fail "missing Liberty $library" }
    read_liberty $library
}
foreach name {LIBERTY_DB LIBERTY_SDC LIBERTY_SPEF} {
    if {![file readable $::env($name)]} { fail "missing $::env($name)" }
}
read_db $::env(LIBERTY_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(LIBERTY_DB)" }

# FLAT TIMING
# The handed-off constraints alone, on the flow's own extraction at this corner, but with the clock
# ports driven ideally, as the models were written: a driving cell there would put its delay and
# slew into the flat tree and not into the model, so the two would differ by that driver alone.
set file [open $::env(LIBERTY_SDC)]
set text [read $file]
close $file
if {![regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]} {
    fail "$::env(LIBERTY_SDC) sets no driving cell on all inputs"
}
set sdc [file rootname $::env(LIBERTY_TABLE)].sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp {(WARNING|ERROR) STA-\d+[^\n]*} $messages warning]} { fail "reading the constraints: $warning" }
read_spef $::env(LIBERTY_SPEF)

# The derates are taken off, as in the model's session: an extracted model carries no on-chip
# variation, and the chip applies its own derates to the model's arcs.
unset_timing_derate

# PORT SLACKS
# Each signal port's worst setup and hold slack over the paths that start or end at it. Clock
# ports carry no data and are listed without slack.
proc worst_slack {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction $port -path_delay $side -sort_by_slack]
    if {![llength $paths]} { return none }
    return [get_property [lindex $paths 0] slack]
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] { lappend clock_ports [get_full_name $port] }
}
set table [open $::env(LIBERTY_TABLE) w]
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
        puts $table [list port $name $direction none none]
    } else {
        puts $table [list port $name $direction [worst_slack $port max] [worst_slack $port min]]
    }
    incr count
}

# REFERENCE PINS
# The model counts from its clock pins and has no inner pins, so the check moves each budget by its
# reference pin's clock arrival: the late one for setup and the early one for hold, as the timer
# takes them.
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    set pin [get_pins $name]
    puts $table [list reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $table
puts "PORT SLACKS $corner: $count ports, [llength $references] reference pins, $::env(LIBERTY_TABLE)"
