read_db $::env(FEED_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $::env(FEED_DB)" }
set dbu [$block getDefUnits]

# CHIP RAILS
# The chip's TopMetal2 rails are not known yet. We assume horizontal rails every 50 um across the
# block, centred at y = 25 + 50 k um in the block's coordinates, VDD for even k and VSS for odd k.
set rail_pitch [expr {[info exists ::env(FEED_RAIL_PITCH)] ? $::env(FEED_RAIL_PITCH) : 50.0}]
set rail_offset [expr {[info exists ::env(FEED_RAIL_OFFSET)] ? $::env(FEED_RAIL_OFFSET) : 25.0}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# STRAPS
# Every supply pin of the block is a vertical TopMetal1 strap.
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { error "no $net pin" }
    set straps($net) {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box getDY] <= [$box getDX]} { error "$net pin at x [$box xMin] on TopMetal1 is not vertical" }
            lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {[llength $straps($net)] == 0} { error "no TopMetal1 pin on $net" }
}

# CROSSINGS
set counts {}
foreach net {VDD VSS} {
    set first [expr {$net eq "VDD" ? 0 : 1}]
    set rows {}
    foreach strap [lsort -real -index 0 $straps($net)] {
        lassign $strap x low high
        set points {}
        for {set k $first} {$rail_offset + $k * $rail_pitch < $die_height} {incr k 2} {
            set y [expr {$rail_offset + $k * $rail_pitch}]
            if {$y >= $low && $y <= $high} { lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y] }
        }
        if {[llength $points] == 0} { error [format "the %s strap at x %.3f um meets no rail" $net $x] }
        lappend rows [join $points ", "]
    }
    set point_count [llength [regexp -all -inline {TopMetal1} [join $rows]]]
    dict set counts $net [list [llength $rows] $point_count]
    set table($net) $rows
}

# TABLE
lassign [dict get $counts VDD] vdd_straps vdd_points
lassign [dict get $counts VSS] vss_straps vss_points
puts "# Feed points for the static IR drop check, written by scripts/feed_points.tcl from [file tail $::env(FEED_DB)]."
puts "# Assumed chip rails: TopMetal2, horizontal, every $rail_pitch um, centred at y = $rail_offset + $rail_pitch k um in the"
puts "# block's coordinates, VDD for even k and VSS for odd k. The block is fed where a rail crosses a"
puts "# TopMetal1 strap of its net: $vdd_straps VDD straps with $vdd_points points, $vss_straps VSS straps with $vss_points points."
puts "\[power\]"
foreach net {VDD VSS} {
    puts "sources.$net = \["
    foreach row $table($net) { puts "    $row," }
    puts "\]"
}
