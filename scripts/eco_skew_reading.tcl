# Reads what the ECO's useful-skew step (flow/eco_skew.tcl) does on a routed stage, without the
# ECO's repair, legalization of the other cells or routing:
#   SKEW_STAGE=8_1_eco make run-script SCRIPT=scripts/eco_skew_reading.tcl OUT_DIR=FOLDER
# FOLDER holds the stage's .odb and .spef; the corner copies of the SPEF are written beside them, so
# give it a copy of a build folder. The step's lines and the stage's timing go to standard output
# and to FOLDER/SKEW_STAGE_skew_reading.rpt. Nothing is written back to the database.
source $::env(FLOW_DIR)/setup.tcl
if {![info exists ::env(SKEW_STAGE)] || $::env(SKEW_STAGE) eq ""} { error "SKEW_STAGE is not set" }
set stage $::env(SKEW_STAGE)
foreach suffix {.odb .spef} {
    if {![file readable $::env(OUT_DIR)/$stage$suffix]} { error "missing $::env(OUT_DIR)/$stage$suffix" }
}
read_stage $stage
read_constraints 1
read_corner_spefs $::env(OUT_DIR)/$stage.spef
source $::env(FLOW_DIR)/eco_skew.tcl

remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set report [open $::env(OUT_DIR)/${stage}_skew_reading.rpt w]
report_stage_timing $report ${stage}_before_skew
eco_skew $report reading $before
report_stage_timing $report ${stage}_after_skew
close $report
set file [open $::env(OUT_DIR)/${stage}_skew_reading.rpt]
puts [read $file]
close $file
