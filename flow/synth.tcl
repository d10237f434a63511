yosys -import

set top $::env(TOP)
set slow_lib $::env(SLOW_STDCELL_LIB)
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# LIBRARY CELLS AND MACROS
read_liberty -lib -ignore_miss_func $slow_lib
foreach lib $::env(SLOW_SRAM_LIBS) { read_liberty -lib -ignore_miss_func $lib }

# ELABORATION
set macros {}
foreach lib $::env(SLOW_SRAM_LIBS) {
    regexp {(RM_IHPSG13_\w+?)_slow} [file tail $lib] -> name
    lappend macros --blackboxed-module $name
}
read_slang -D SYNTHESIS --keep-hierarchy --top $top -G LANES=$::env(LANES) --ignore-assertions {*}$macros {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $top

# ARITHMETIC INTO ITS UNIT
# The multipliers, carry-save trees and update terms are flattened into the lane, the driver model and the error
# unit before mapping, so that constants and logic cross their ports. Every other module stays
# whole until the mapped netlist is flattened, since the floorplan finds the units by name.
# 'yosys flatten' leaves the modules marked keep_hierarchy as they are.
yosys proc
setattr -mod -set keep_hierarchy 1 *
foreach module $::env(SYNTH_FLATTEN) { setattr -mod -unset keep_hierarchy ${module}* }
yosys flatten
setattr -mod -unset keep_hierarchy *
hierarchy -check -top $top

# COARSE SYNTHESIS
# The hierarchy stays until the cells are mapped, so that every cell keeps its unit's name: the
# floorplan sizes its bands by unit, and the equal lanes are mapped once. Adders are mapped to
# Kogge-Stone carry trees, since the default ripple carry of a 32-bit final add takes 9 ns here.
synth -top $top -booth -run :fine
opt -purge
synth -top $top -booth -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Flop names are kept so that the equivalence check can pair registers.
splitnets
yosys rename -wire t:*DFF*
techmap -map $::env(PLATFORM_DIR)/cells_latch.v

# FLOPS
dfflibmap -liberty $slow_lib {*}$dont_use
opt

# LOGIC
setundef -zero
set constraints $::env(OUT_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
# Units whose timing has room are mapped for area, the rest for delay at the clk_dsp period.
set area_units {}
foreach module $::env(SYNTH_AREA_UNITS) { lappend area_units ${module}* }
if {[llength $area_units]} {
    select -set area_units {*}$area_units
    abc -script $::env(FLOW_DIR)/abc_area.script -liberty $slow_lib {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD_PS) @area_units
    abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $slow_lib {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD_PS) @area_units %n
} else {
    abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $slow_lib {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD_PS)
}
splitnets
opt_clean -purge

# TIES
# One tie cell a constant pin keeps the fanout at one, since the kit limits every net to 8.
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# FLATTEN
# Mapped cells get public names first, so that flattening puts their unit's path in front.
yosys rename -enumerate -pattern _%_ t:*
flatten
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# REPORTS
tee -o $::env(OUT_DIR)/1_synth_check.rpt check
check -assert -mapped
set libs [list -liberty $slow_lib]
foreach lib $::env(SLOW_SRAM_LIBS) { lappend libs -liberty $lib }
tee -o $::env(OUT_DIR)/1_synth_stat.rpt stat {*}$libs

# ABC's buffers are taken out again at the floorplan, so the size is counted without them.
tee -o $::env(OUT_DIR)/1_synth_stat_nobuf.rpt stat {*}$libs t:* t:sg13g2_buf_* %d

write_verilog -noattr -noexpr -nohex -nodec $::env(OUT_DIR)/1_synth.v.tmp
file rename -force $::env(OUT_DIR)/1_synth.v.tmp $::env(OUT_DIR)/1_synth.v
