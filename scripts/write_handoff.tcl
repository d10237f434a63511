proc fail {text} {
    puts "HANDOFF FAIL: $text"
    exit 1
}

foreach name {HANDOFF_DB HANDOFF_GDS HANDOFF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(HANDOFF_DB)]} { fail "missing database $::env(HANDOFF_DB)" }
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(HANDOFF_DB)" }
set top [$block getName]
set folder $::env(HANDOFF_DIR)
file mkdir $folder

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# GDS
# The stream that make final wrote, with the date fields of the library and of every structure
# set to zero so that the file repeats. Nothing else is changed.
set gds $::env(HANDOFF_GDS)
if {![file readable $gds]} { fail "missing GDS $gds" }
set file [open $gds rb]
set data [read $file]
close $file
set size [string length $data]
set position 0
set start 0
set pieces {}
set dates 0
while {$position < $size} {
    if {![binary scan $data @${position}SuSu length type] || $length < 4} { fail "$gds: bad record at byte $position" }
    if {$type == 0x0102 || $type == 0x0502} {
        lappend pieces [string range $data $start [expr {$position + 3}]] [binary format x24]
        set start [expr {$position + 28}]
        incr dates
    }
    incr position $length
}
lappend pieces [string range $data $start end]
if {!$dates} { fail "$gds: no library or structure header" }
set file [open $folder/$top.gds wb]
puts -nonewline $file [join $pieces ""]
close $file
puts "HANDOFF $folder/$top.gds"

# NETLISTS
write_verilog $folder/$top.v
write_verilog -include_pwr_gnd $folder/${top}_pg.v
puts "HANDOFF $folder/$top.v"
puts "HANDOFF $folder/${top}_pg.v"

# ABSTRACT
# The obstruction on each layer that holds shapes is widened to the whole outline: the tool's
# bounding box leaves the strip below the core margin open and runs past the outline where a pin
# sits on the edge, and the chip must not route through the block below TopMetal2.
set lef $folder/$top.lef
write_abstract_lef -bloat_occupied_layers $lef.tmp
set text [read_text $lef.tmp]
file delete $lef.tmp
set dbu [$block getDefUnits]
set die [$block getDieArea]
set outline [format "0 0 %g %g" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} { fail "no obstructions in the abstract" }
set layers [regexp -all -inline {LAYER (\S+) ;} $obstructions]
set widened ""
foreach {match layer} $layers { append widened "    LAYER $layer ;\n     RECT  $outline ;\n" }
regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n${widened}  END\n" text
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {[lsearch -exact $layers $layer] < 0} { fail "the abstract has no obstruction on $layer" }
}
if {[lsearch -exact $layers TopMetal2] >= 0} { fail "the abstract obstructs TopMetal2" }
write_text $lef "# Written by make handoff from the final database.\n$text"
puts "HANDOFF $lef"

# PARASITICS
# Extraction drops the router's patches from the database in memory, so it comes after every view
# taken from the wires. The flow's corners scale the extracted capacitance, and each corner's copy
# carries its scale in the capacitance unit, as the flow's own timing reads it. The date is left
# empty so that the files repeat.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/$top.spef.tmp
set text [read_text $folder/$top.spef.tmp]
file delete $folder/$top.spef.tmp
if {![regsub -line {^\*DATE .*$} $text {*DATE ""} text]} { fail "the parasitics have no date line" }
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} { fail "the parasitics have no capacitance unit of 1 PF" }
foreach corner {slow typ fast} scale [list $::env(RC_SCALE_SLOW) 1 $::env(RC_SCALE_FAST)] {
    write_text $folder/${top}_$corner.spef [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    puts "HANDOFF $folder/${top}_$corner.spef"
}
