# Bad input for the clock tree check: the clk_ring leaf buffer with the most registers is moved
# to the core corner farthest from it, so those registers hang on two long wires and the skew of
# clk_ring must miss. The copy is not legalized, since only its timing is read.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $::env(CLOCK_DB)" }
set port [$block findBTerm clk_ring]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clk_ring port" }

# TREE BUFFERS
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend found $iterm }
    }
    return $found
}

set leaf ""
set leaf_sinks 0
set nets [list [$port getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set sinks [loads [$output getNet]]
            set buffers [lmap sink $sinks {
                if {![string match sg13g2_buf_* [[[$sink getInst] getMaster] getName]]} continue
                set sink
            }]
            if {[llength $buffers]} {
                lappend next [$output getNet]
            } elseif {[llength $sinks] > $leaf_sinks} {
                set leaf $inst
                set leaf_sinks [llength $sinks]
            }
        }
    }
    set nets $next
}
if {$leaf eq ""} { error "no clk_ring leaf buffer found" }

# MOVE
set core [$block getCoreArea]
lassign [$leaf getLocation] x y
set width [[$leaf getMaster] getWidth]
set height [[$leaf getMaster] getHeight]
set far_x [expr {abs($x - [$core xMin]) > abs([$core xMax] - $x) ? [$core xMin] : [$core xMax] - $width}]
set far_y [expr {abs($y - [$core yMin]) > abs([$core yMax] - $y) ? [$core yMin] : [$core yMax] - $height}]
$leaf setLocation $far_x $far_y
set dbu [$block getDefUnits]
puts [format "moved %s (%d sinks) from (%.1f, %.1f) to (%.1f, %.1f) um" [$leaf getName] $leaf_sinks \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$far_x / double($dbu)}] [expr {$far_y / double($dbu)}]]
write_db $::env(CLOCK_BAD_DB)
