# Bad input for the reset release check: one lane flop takes its reset from a data flop's
# output instead of the distribution stage, so the check must miss on it.
read_db $::env(RESET_DB)
set block [ord::get_db_block]
set victim ""
set source ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$victim eq "" && [string match "u_dsp.g_lane*" $name] && [$inst findITerm RESET_B] ne "NULL"} {
        set net [[$inst findITerm RESET_B] getNet]
        if {$net ne "NULL" && [$net getITermCount] > 2} {
            set victim $inst
        }
    }
    if {$source eq "" && [string match "u_dsp.u_error*" $name] && [$inst findITerm Q] ne "NULL"} {
        set source $inst
    }
}
if {$victim eq "" || $source eq ""} { error "no flop found to damage" }
set reset [$victim findITerm RESET_B]
$reset disconnect
$reset connect [[$source findITerm Q] getNet]
puts "reset of [$victim getName] now from [$source getName]"
write_db $::env(RESET_BAD_DB)
