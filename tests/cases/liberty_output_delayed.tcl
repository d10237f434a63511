# Bad input for the Liberty check: a copy of the slow model in which every entry of canc_valid's
# clock-to-output tables is 50 ps slower, so its setup slack must miss by that much.
set file [open $::env(LIBERTY_MODEL)]
set text [read $file]
close $file

set start [string first {pin("canc_valid") } $text]
if {$start < 0} { error "no pin canc_valid in $::env(LIBERTY_MODEL)" }
if {![regexp -indices -start [expr {$start + 1}] {\n    (pin|bus|pg_pin)\(} $text next]} {
    error "no group after canc_valid"
}
set end [lindex $next 0]
set group [string range $text $start $end]

set changed 0
set position 0
while {[regexp -indices -start $position {cell_(rise|fall)\([^)]*\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)} \
            $group match kind values]} {
    lassign $values first last
    set delayed [lmap value [split [string range $group $first $last] ,] {format %.5f [expr {$value + 0.05}]}]
    set group [string replace $group $first $last [join $delayed ,]]
    set position [expr {$first + 1}]
    incr changed
}
if {$changed != 2} { error "expected the rise and fall tables of canc_valid, found $changed" }

set file [open $::env(LIBERTY_BAD_MODEL) w]
puts -nonewline $file [string replace $text $start $end $group]
close $file
puts "canc_valid: $changed delay tables 50 ps slower in $::env(LIBERTY_BAD_MODEL)"
