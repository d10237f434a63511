# Bad input for the reset release check: one lane flop takes its reset straight from the
# rst_dsp_n pin net, so its release is unsynchronized and the check must miss on it.
read_db $::env(RESET_DB)
set block [ord::get_db_block]

# A flop that is reset at all, not one whose reset pin is tied off
proc reset_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set victim ""
foreach inst [$block getInsts] {
    if {[string match "u_dsp.g_lane*" [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        set net [[$inst findITerm RESET_B] getNet]
        if {$net ne "NULL" && [reset_driven $net]} {
            set victim $inst
            break
        }
    }
}
set pin [$block findBTerm rst_dsp_n]
if {$victim eq "" || $pin eq "NULL"} { error "no flop or pin found to damage" }
set reset [$victim findITerm RESET_B]
$reset disconnect
$reset connect [$pin getNet]
puts "reset of [$victim getName] now from [[$pin getNet] getName]"
write_db $::env(RESET_BAD_DB)
