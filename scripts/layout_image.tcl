read_db $::env(IMAGE_DB)

# Cells and macro outlines are drawn, and the signal wires on Metal2 to Metal5 once the design is
# routed, without the supply grid, so that the SRAM columns, the logic bands between them and the
# wiring over both stand out. The viewer runs offscreen, since the machine has no display.
set options [list {Layers/* false} {Nets/Power false} {Nets/Ground false} {Blockages/* false} \
    {Misc/Instances/Names false} {Misc/Instances/Pins false}]
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} { lappend options [list Layers/$layer true] }
}
set arguments {}
foreach option $options { lappend arguments -display_option $option }
save_image -width $::env(IMAGE_WIDTH) {*}$arguments $::env(IMAGE_FILE)
