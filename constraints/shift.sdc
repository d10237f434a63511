array set period {clk_dsp 40.0 clk_conv 40.0 clk_sys 40.0 clk_ring 40.0}
array set setup_uncertainty {clk_dsp 1.0 clk_conv 1.0 clk_sys 1.0 clk_ring 1.0}
set hold_uncertainty 0.05
source constraints/clocks.tcl

# MODE
# Scan enable is high in shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in shift, so the root gate is open and the reset pins drive the reset nets.
set_case_analysis 1 [get_ports test_mode]

# BUDGETS
# Every port gets 40% of the 40 ns period in shift.
array set budget {conv_in 16.0 bus_in 16.0 bus_out 16.0 canc_out 16.0 ring_in 16.0 ring_out 16.0 scan_pct 40.0}
source constraints/ports.tcl
source constraints/crossings.tcl
