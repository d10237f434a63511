source $::env(FLOW_DIR)/setup.tcl
read_stage 8_2_scan_end

# FINAL VIEWS
# The DEF feeds the GDS stream, and the netlist the gate simulations. Supply pins are left out of
# the netlist, as the cell models have none.
write_def $::env(OUT_DIR)/9_final.def
write_verilog $::env(OUT_DIR)/9_final.v
write_stage 9_final
