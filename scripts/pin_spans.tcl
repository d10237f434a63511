# Pin positions by group for the integration notes: edge, layer and the span of the pin centres
# along the edge (y on the west and east edges, x on the north edge), with named pins listed apart.
#   PIN_DB  the final database
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set groups {
    {conv  {conv_*}}
    {bus_in {bus_in_*}}
    {east  {canc_* bus_out_*}}
    {conv_clock {clk_conv rst_conv_n rst_sys_n clk_sys}}
    {ring  {ring_* clk_ring rst_ring_n}}
    {dsp   {dsp_stop_* rst_dsp_n clk_dsp}}
    {scan_out {scan_out* test_mode}}
    {scan_in {scan_in* scan_en}}
}
proc edge_of {box die} {
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
foreach group $groups {
    lassign $group name patterns
    set spans {}
    set edges {}
    set layers {}
    set singles {}
    foreach bterm [$block getBTerms] {
        set pin_name [$bterm getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $pin_name]} { set match 1 } }
        if {!$match} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set edge [edge_of $box $die]
                set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
                lappend spans [expr {$along / $dbu}]
                dict set edges $edge 1
                dict set layers [[$box getTechLayer] getName] 1
                if {![string match {*\[*} $pin_name]} { lappend singles [format "%s %.2f" $pin_name [expr {$along / $dbu}]] }
            }
        }
    }
    if {![llength $spans]} { error "pin spans: no pin matches $patterns" }
    set spans [lsort -real $spans]
    puts [format "PINS %-10s %s %s %d pins, %.2f to %.2f um; %s" $name [join [dict keys $edges] /] \
        [join [dict keys $layers] /] [llength $spans] [lindex $spans 0] [lindex $spans end] [join $singles ", "]]
}
foreach net {VDD VSS} {
    set xs {}
    set ys {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
        }
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    puts [format "PINS %s %d straps, x %.2f to %.2f um, y %.2f to %.2f um" $net [llength $xs] [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}
set bterm [$block findBTerm clk_dsp]
foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] {
    puts [format "PINS clk_dsp box x %.2f to %.2f, y %.2f to %.2f um" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
} }
