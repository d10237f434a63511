# Bad input for the chain check: in a copy of the stitched database, the last flop of a chain
# changes places with a synchronizer first stage of the same chain, so the chain ends on it.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    }
    return ""
}

# Find a chain with a first stage at least two places before its end.
set victim ""
for {set chain 0} {$chain < 8 && $victim eq ""} {incr chain} {
    set order {}
    set load [scan_load [$block findNet "scan_in\[$chain\]"]]
    while {$load ne ""} {
        lappend order [$load getInst]
        set load [scan_load [[[$load getInst] findITerm Q] getNet]]
    }
    for {set index 1} {$index < [llength $order] - 2} {incr index} {
        if {[string match {*stages\[0\]*} [string map {\\ ""} [[lindex $order $index] getName]]]} {
            set victim $index
            break
        }
    }
}
if {$victim eq ""} { error "no chain holds a synchronizer first stage to move" }
incr chain -1

# Reconnect both neighbourhoods, then move the chain's output buffer to the first stage.
set first_stage [lindex $order $victim]
set last [lindex $order end]
set before_first [[[lindex $order [expr {$victim - 1}]] findITerm Q] getNet]
set after_first [scan_load [[$first_stage findITerm Q] getNet]]
set before_last [[[lindex $order end-1] findITerm Q] getNet]
set buffer ""
foreach iterm [[[$last findITerm Q] getNet] getITerms] {
    if {[string match scan_out_buffer* [[$iterm getInst] getName]]} { set buffer $iterm }
}
if {$buffer eq ""} { error "no scan output buffer on [$last getName]" }
set first_stage_q [[$first_stage findITerm Q] getNet]
set last_q [[$last findITerm Q] getNet]

foreach iterm [list [$last findITerm SCD] $after_first [$first_stage findITerm SCD] $buffer] { $iterm disconnect }
[$last findITerm SCD] connect $before_first
$after_first connect $last_q
[$first_stage findITerm SCD] connect $before_last
$buffer connect $first_stage_q
puts "chain $chain now ends on [$first_stage getName], and [$last getName] takes its place"
write_db $::env(SCAN_BAD_DB)
