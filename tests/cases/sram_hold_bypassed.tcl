# Bad input for the SRAM clock window: every delay cell in front of the inputs of one SRAM is
# bypassed, so that those inputs lose the padding that hold repair gave them and their hold must
# miss. The copy is not routed again, since only its timing is read.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $::env(CLOCK_DB)" }

# DELAY CELLS
# Each SRAM input is traced back through buffers and delay cells to the logic that drives it.
proc delay_cells {iterm} {
    set found {}
    while {[set net [$iterm getNet]] ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
        if {[string match sg13g2_dlygate* $master]} { lappend found $driver }
        set iterm [$driver findITerm A]
    }
    return $found
}

set sram ""
set bypassed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        foreach cell [delay_cells $iterm] {
            if {$cell ni $bypassed} { lappend bypassed $cell }
        }
    }
    if {[llength $bypassed]} {
        set sram $inst
        break
    }
}
if {$sram eq ""} { error "no SRAM input behind a delay cell" }

# BYPASS
foreach cell $bypassed {
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        $load disconnect
        $load connect $input
    }
    foreach port [$output getBTerms] {
        $port disconnect
        $port connect $input
    }
    foreach iterm [$cell getITerms] { $iterm disconnect }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
}
puts "bypassed [llength $bypassed] delay cells in front of [$sram getName]"
write_db $::env(CLOCK_BAD_DB)
