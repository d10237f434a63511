# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which is the ideal edge before
# the tree is built.
source /opt/signoff/sdc.tcl

proc budget_inputs {clock delay ports} {
    set_input_delay {*}[at_mean_arrival $clock] -max $delay $ports
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $ports
}

proc budget_outputs {clock delay ports} {
    set_output_delay {*}[at_mean_arrival $clock] -max $delay $ports
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $ports
}

# CONVERTER, clk_conv
budget_inputs clk_conv $budget(conv_in) [get_ports {conv_tx_* conv_rx_*}]

# FRAMER BUS, clk_sys
budget_inputs clk_sys $budget(bus_in) [get_ports bus_in_*]
budget_outputs clk_sys $budget(bus_out) [get_ports bus_out_*]

# CANCELLED SAMPLES AND STOP ACKNOWLEDGE, clk_dsp
budget_outputs clk_dsp $budget(canc_out) [get_ports {canc_* dsp_stop_ack}]

# REGISTER RING, clk_ring
budget_inputs clk_ring $budget(ring_in) [get_ports ring_in_*]
budget_outputs clk_ring $budget(ring_out) [get_ports ring_out_*]

# SCAN
# Chains 0 to 4 are clk_dsp (gated, then free-running), 5 clk_conv, 6 clk_sys and 7 clk_ring.
foreach {clock chains} {clk_dsp {0 1 2 3 4} clk_conv 5 clk_sys 6 clk_ring 7} {
    set delay [expr {$budget(scan_pct) / 100.0 * $period($clock)}]
    foreach chain $chains {
        budget_inputs $clock $delay [get_ports "scan_in\[$chain\]"]
        budget_outputs $clock $delay [get_ports "scan_out\[$chain\]"]
    }
}
