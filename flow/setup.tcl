# CORNERS
define_corners slow fast
read_liberty -corner slow $::env(SLOW_STDCELL_LIB)
read_liberty -corner fast $::env(FAST_STDCELL_LIB)
foreach lib $::env(SLOW_SRAM_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_SRAM_LIBS) { read_liberty -corner fast $lib }

proc read_stage {name} {
    read_db $::env(OUT_DIR)/$name.odb
}

proc write_stage {name} {
    write_db $::env(OUT_DIR)/$name.odb.tmp
    file rename -force $::env(OUT_DIR)/$name.odb.tmp $::env(OUT_DIR)/$name.odb
}

# Warnings while the constraints are read are kept, since one of them means an object name that
# matches nothing.
proc read_constraints {} {
    set ::clock_tree_built 0
    utl::teeStringBegin
    read_sdc constraints/func.sdc
    set messages [utl::teeStringEnd]
    set ::sdc_warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING STA-}]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# UNITS
# Every cell belongs to the unit whose instance path it carries, and each unit has its band.
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^u_dsp\.g_lane\[(\d+)\]\.} $name -> lane]} { return lane$lane }
    if {[string match u_dsp.u_driver.* $name]} { return driver }
    foreach prefix {u_conv. u_fifo. u_framer_in. u_reset_conv. u_reset_sys.} {
        if {[string match $prefix* $name]} { return west }
    }
    if {[string match u_framer_out.* $name]} { return east }
    return centre
}

# Each stage report opens with its own lines and ends with the figures.
proc report_line {file text} {
    puts $text
    puts $file $text
}
