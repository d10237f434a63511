# Each corner is written in an OpenROAD session of its own with only that corner's Liberty loaded:
# with several corners in one session the fast view gets the slow corner's clock-to-output, which
# hides hold misses at the chip's top. The script is run once for each corner (VIEW_CORNER).

proc fail {text} {
    puts "VIEWS FAIL: $text"
    exit 1
}

foreach name {VIEW_CORNER VIEW_DB VIEW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(VIEW_CORNER)
switch $corner {
    slow { set libraries [list $::env(SLOW_STDCELL_LIB) {*}$::env(SLOW_SRAM_LIBS)] }
    fast { set libraries [list $::env(FAST_STDCELL_LIB) {*}$::env(FAST_SRAM_LIBS)] }
    typ {
        set libraries {}
        foreach slow [list $::env(SLOW_STDCELL_LIB) {*}$::env(SLOW_SRAM_LIBS)] {
            if {![regsub {slow_1p08V_125C\.lib$} $slow typ_1p20V_25C.lib typical]} {
                fail "cannot name the typical Liberty beside $slow"
            }
            lappend libraries $typical
        }
    }
    default { fail "unknown corner $corner" }
}
foreach library $libraries {
    if {![file readable $library]} { fail "missing Liberty $library" }
    read_liberty $library
}
if {![file readable $::env(VIEW_DB)]} { fail "missing database $::env(VIEW_DB)" }
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(VIEW_DB)" }
set top [$block getName]

# CONSTRAINTS AND PARASITICS
# The functional mode as handed off, with its reference pins named, on the flow's own extraction at
# this corner, both written by the same target.
set sdc $::env(VIEW_DIR)/${top}_func.sdc
set spef $::env(VIEW_DIR)/${top}_$corner.spef
foreach path [list $sdc $spef] {
    if {![file readable $path]} { fail "missing $path" }
}
read_sdc $sdc
read_spef $spef

# INPUT SLEWS
# The model's input checks are computed at the transition set on each port. Every input but the
# clocks takes the slew that the handed-off driving cell gives it on its own net, so that the paths
# inside are timed at the real edge. The driver's delay stays out of the model: write_timing_model
# would count it into every input arc, and the chip's own driver adds it at the top.
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] { lappend clock_ports [get_full_name $port] }
}
set slews {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach side {max min} {
        foreach edge {rise fall} { dict lappend slews $name $side $edge [get_property $port slew_${side}_$edge] }
    }
}
if {![dict size $slews]} { fail "no data input" }

# MODEL CONSTRAINTS
# OpenSTA cannot take a driving cell off a port, so the timing data is cleared and the constraints
# and parasitics are read again without it, the measured slews in its place.
sta::clear_sta
if {[llength [all_clocks]]} { fail "the clocks outlived the cleared constraints" }
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
dict for {name values} $slews {
    foreach {side edge slew} $values { set_input_transition -$side -$edge $slew [get_ports $name] }
}
read_spef $spef

# TIMING MODEL
# The supply pins come out of the model as plain inputs; they are written as supply pins of the
# corner's voltage, so that the model and the abstract agree on them.
set library $::env(VIEW_DIR)/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $library.tmp
if {![file exists $library.tmp] || [file size $library.tmp] == 0} { fail "no timing model written for $corner" }
set file [open $library.tmp]
set text [read $file]
close $file
file delete $library.tmp
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} { fail "the model has no nominal voltage" }
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set replacement "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
    if {![regsub $pattern $text $replacement text]} { fail "the model has no plain pin $supply" }
}
set file [open $library w]
puts -nonewline $file "/* Written by make handoff from the final database. */\n$text"
close $file
puts "VIEW $library"
