# A copy of a routed database in which one signal net gets an extra wire on TopMetal1, above the
# signal layers: the floorplan check must miss on it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
set target ""
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
        set target $net
        break
    }
}
if {$target eq ""} { error "no routed signal net in $::env(CHECK_DB)" }
lassign [[lindex [$target getITerms] 0] getAvgXY] found x y
odb::dbWire_destroy [$target getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $target]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10000}] $y
$encoder end
puts "net [$target getName]: wire replaced by 10 um on TopMetal1"
write_db $::env(CHECK_BAD_DB)
