array set period {clk_dsp 6.7817 clk_conv 30.5176 clk_sys 10.0 clk_ring 40.0}
array set setup_uncertainty {clk_dsp 0.2 clk_conv 0.6 clk_sys 0.3 clk_ring 1.0}
set hold_uncertainty 0.05
source constraints/clocks.tcl

# MODE
# Scan enable is low in functional operation, so every flop takes its functional input. Test mode
# is low, so the reset synchronizers drive the reset nets and the root gate follows the stop
# controller. The flow clears both after the clock tree (::flow_scan_free), so that its hold
# repair also covers the shift paths, as the shift mode times them.
if {!([info exists ::flow_scan_free] && $::flow_scan_free)} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# BUDGETS
array set budget {conv_in 12.0 bus_in 5.0 bus_out 4.5 canc_out 3.0 ring_in 16.0 ring_out 16.0 scan_pct 40.0}
source constraints/ports.tcl
source constraints/crossings.tcl
