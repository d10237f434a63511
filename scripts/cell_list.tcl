# One line per standard cell of a database: name, master and area in um2, the fill cells left out.
#   CELL_DB    the database, or CELL_VERILOG: a netlist, linked with the kit's LEFs
#   CELL_LIST  the file written
if {[info exists ::env(CELL_VERILOG)] && $::env(CELL_VERILOG) ne ""} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(SRAM_LEFS) { read_lef $lef }
    read_verilog $::env(CELL_VERILOG)
    link_design $::env(TOP)
    set ::env(CELL_DB) $::env(CELL_VERILOG)
} else {
    read_db $::env(CELL_DB)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set file [open $::env(CELL_LIST).tmp w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    puts $file [format "%s %s %.4f" [string map {" " "_"} [$inst getName]] [$master getName] \
        [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
    incr count
}
close $file
file rename -force $::env(CELL_LIST).tmp $::env(CELL_LIST)
puts "CELLS $::env(CELL_DB): $count"
