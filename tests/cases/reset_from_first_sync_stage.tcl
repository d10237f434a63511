# Bad input for the reset release check: one lane flop takes its reset from the first stage of
# the clk_dsp synchronizer, one edge after release and before the second stage has settled it.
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
set source ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$victim eq "" && [string match "u_dsp.g_lane*" $name] && [$inst findITerm RESET_B] ne "NULL"} {
        set net [[$inst findITerm RESET_B] getNet]
        if {$net ne "NULL" && [reset_driven $net]} {
            set victim $inst
        }
    }

    # The first stage is the one whose data input is a tie cell.
    if {$source eq "" && [string match "u_reset_dsp.u_sync.*" $name] && [$inst findITerm D] ne "NULL"} {
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL"} continue
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal] && [string match "sg13g2_tiehi*" [[[$iterm getInst] getMaster] getName]]} {
                set source $inst
            }
        }
    }
}
if {$victim eq "" || $source eq ""} { error "no flop found to damage" }
set reset [$victim findITerm RESET_B]
$reset disconnect
$reset connect [[$source findITerm Q] getNet]
puts "reset of [$victim getName] now from [$source getName]"
write_db $::env(RESET_BAD_DB)
