# SCAN STITCHING
SCAN_CHAINS = 8

# CLOCK TREES
# With buffers every 100 um and buf_4 allowed, clk_dsp reached 3.50 ns of insertion at the slow
# corner, against the limit of 2.7 ns. Long hops of buf_8 and buf_16 gave 2.70 ns.
CTS_ROOT_BUFFER = sg13g2_buf_16
CTS_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 100
CTS_BUFFER_DISTANCE = 500
STRAY_DISTANCE = 300
# A leaf buffer further than this from the median of its registers moves to them (flow/cts.tcl).
LEAF_DISTANCE = 300
# The clk_dsp trunk's rule covers these layers, and the routers keep non-leaf clock nets on
# TRUNK_LAYERS, the upper pair of signal layers (Metal4 vertical, Metal5 horizontal).
TRUNK_RULE_LAYERS = Metal2 Metal3 Metal4 Metal5
TRUNK_LAYERS = Metal4-Metal5
HOLD_MARGIN = 0.05
# The setup margin of the repair after the tree (flow/cts.tcl): global routing and the routed
# wires cost the driver model's multiplier 0.66 and 1.36 ns against the tree's estimate.
TREE_SETUP_MARGIN = 0.3
HOLD_BUFFER_PERCENT = 10
# SRAM inputs under the hold margin get this delay cell in front of the pin alone, pass by pass,
# before the general hold repair (flow/cts.tcl, SRAM INPUT HOLD).
SRAM_HOLD_CELL = sg13g2_dlygate4sd3_1
SRAM_HOLD_PASSES = 3
# Registers clocked one buffer after their leaf (flow/cts.tcl, USEFUL SKEW). On the first routed
# database with rounded update terms the stage into them missed by 0.563 ns at the slow corner and
# the stage out of them had 2.0 ns to spare.
SKEW_SINKS = u_dsp.u_driver.u_multiplier.sum_1* u_dsp.u_driver.u_multiplier.carry_1*
SKEW_BUFFER = sg13g2_buf_2
