# Views of the block for the chip integrator: an abstract LEF and a Liberty timing model for each
# corner, from the final database and the sign-off run's parasitics.
#
# Each corner is written in an OpenROAD session of its own with only that corner's Liberty loaded:
# with several corners in one session the fast view gets the slow corner's clock-to-output, which
# hides hold misses at the chip's top. The script is run once for each corner (VIEW_CORNER), and
# the LEF comes with the slow one.
#
# The ports' driving cell is left out while the constraints are read: the timing model would count
# it into every arc of the block. The chip's own drivers take its place at the top.

proc fail {text} {
    puts "VIEWS FAIL: $text"
    exit 1
}

foreach name {VIEW_CORNER VIEW_DB VIEW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(VIEW_CORNER)
switch $corner {
    slow { set libraries [list $::env(SLOW_STDCELL_LIB) {*}$::env(SLOW_SRAM_LIBS)] }
    fast { set libraries [list $::env(FAST_STDCELL_LIB) {*}$::env(FAST_SRAM_LIBS)] }
    typ {
        set libraries {}
        foreach slow [list $::env(SLOW_STDCELL_LIB) {*}$::env(SLOW_SRAM_LIBS)] {
            if {![regsub {slow_1p08V_125C\.lib$} $slow typ_1p20V_25C.lib typical]} {
                fail "cannot name the typical Liberty beside $slow"
            }
            lappend libraries $typical
        }
    }
    default { fail "unknown corner $corner" }
}
foreach library $libraries {
    if {![file readable $library]} { fail "missing Liberty $library" }
    read_liberty $library
}
if {![file readable $::env(VIEW_DB)]} { fail "missing database $::env(VIEW_DB)" }
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $::env(VIEW_DB)" }

# CONSTRAINTS
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
set spef $::env(VIEW_SPEF)
if {![file readable $spef]} { fail "missing parasitics $spef" }
read_spef $spef

# VIEWS
file mkdir $::env(VIEW_DIR)
set top [$block getName]
set library $::env(VIEW_DIR)/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $library
if {![file exists $library] || [file size $library] == 0} { fail "no timing model written for $corner" }
puts "VIEW $library"
if {$corner eq "slow"} {
    set lef $::env(VIEW_DIR)/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef
    if {![file exists $lef] || [file size $lef] == 0} { fail "no abstract written" }
    puts "VIEW $lef"
}
