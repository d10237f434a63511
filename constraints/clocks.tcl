# CLOCKS
# The four clocks are asynchronous to one another. They are not put in clock groups: every
# crossing keeps a bound, set in the crossings file.
foreach name {clk_dsp clk_conv clk_sys clk_ring} {
    create_clock -name $name -period $period($name) [get_ports $name]
}

# UNCERTAINTY
# The setup and hold values cover source jitter and margin only. Until the tree is built the
# launch and capture edges of a path are ideal, so setup also takes a skew allowance of half the
# skew limit (0.6 ns on clk_dsp, 0.8 ns on the others). Half, because the two flops of a timing
# path mostly sit near each other, while the limit spans the die. Once ::clock_tree_built is 1
# the clocks are propagated and the real skew replaces the allowance.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built == 1}]
array set skew_allowance {clk_dsp 0.3 clk_conv 0.4 clk_sys 0.4 clk_ring 0.4}
foreach name {clk_dsp clk_conv clk_sys clk_ring} {
    set setup $setup_uncertainty($name)
    if {!$tree_built} { set setup [expr {$setup + $skew_allowance($name)}] }
    set_clock_uncertainty -setup $setup [get_clocks $name]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks $name]
}
if {$tree_built} { set_propagated_clock [all_clocks] }

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
