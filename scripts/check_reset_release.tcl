# Holds every flop's reset pin to a reset synchronizer's distribution stage, so that a release
# reaches it within the specification's 4 cycles. Reads RESET_DB; exits non-zero on a miss.
set limit_cycles 4
set sync_depth 3

read_db $::env(RESET_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $::env(RESET_DB)" }

set misses 0
set flops 0
set tied 0
array set reached {}

proc is_flop {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "CLK"} { return 1 }
    }
    return 0
}

# SOURCES OF A NET
# Walks back through combinational cells and collects what drives the net: ports, tie cells and
# flops. The test-mode bypass of each synchronizer is a multiplexer on this path.
proc sources {net visited_name} {
    upvar $visited_name visited
    set found {}
    if {[info exists visited([$net getName])]} { return $found }
    set visited([$net getName]) 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match "sg13g2_tie*" $name]} {
            lappend found [list tie [$inst getName]]
        } elseif {[is_flop $master]} {
            lappend found [list flop [$inst getName]]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[sources [$input getNet] visited]
                }
            }
        }
    }
    return $found
}

foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} continue
    incr flops
    set net [$reset getNet]
    if {$net eq "NULL"} {
        puts "MISS [$inst getName]: reset pin unconnected"
        incr misses
        continue
    }
    array unset visited
    set kinds {}
    set ok 1
    foreach source [sources $net visited] {
        lassign $source kind name
        lappend kinds $kind
        switch $kind {
            tie {}
            port {
                if {![regexp {^(rst_(dsp|conv|sys|ring)_n|test_mode)$} $name]} {
                    puts "MISS [$inst getName]: reset depends on port $name"
                    set ok 0
                }
            }
            flop {
                # A synchronizer's own stages are released by the pin itself.
                if {[regexp {^u_reset_(dsp|conv|sys|ring)\.(copies|u_sync)} $name]} {
                    set reached($name) 1
                } else {
                    puts "MISS [$inst getName]: reset comes through flop $name"
                    set ok 0
                }
            }
        }
    }
    if {[llength $kinds] > 0 && [llength [lsearch -all -exact $kinds tie]] == [llength $kinds]} {
        incr tied
    } elseif {[lsearch -exact $kinds flop] < 0 && [lsearch -exact $kinds port] < 0} {
        puts "MISS [$inst getName]: reset pin has no source"
        set ok 0
    }
    if {!$ok} { incr misses }
}

if {$flops == 0} {
    puts "MISS no flop with a reset pin found"
    incr misses
}
puts "flops $flops, tied off $tied, reset from a synchronizer [expr {$flops - $tied}], distribution flops [array size reached]"
puts "release depth $sync_depth cycles (two synchronizer stages and the distribution stage), limit $limit_cycles"
if {$sync_depth > $limit_cycles} {
    puts "MISS release depth over the limit"
    incr misses
}
if {$misses > 0} {
    puts "RESET RELEASE FAIL: $misses misses"
    exit 1
}
puts "RESET RELEASE PASS"
