# Bad input for the utilization check: the floorplan of a copy is made again with the die 15%
# lower and the same margins, as if the core had been sized for about 62% utilization, so the
# check must miss on the utilization.
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $::env(UTIL_DB)" }
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

set row_height 3.78
set core_height [expr {round(0.85 * [um [$core dy]] / $row_height) * $row_height}]
set top_margin [expr {[um [$die yMax]] - [um [$core yMax]]}]
set die_height [expr {[um [$core yMin]] + $core_height + $top_margin}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [um [$die xMax]] $die_height] \
    -core_area [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [expr {[um [$core yMin]] + $core_height}]]
set core [$block getCoreArea]
puts [format "core now %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
write_db $::env(UTIL_BAD_DB)
