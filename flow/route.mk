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
HOLD_MARGIN = 0.05
HOLD_BUFFER_PERCENT = 10

# GLOBAL ROUTING
# Metal5 is the only layer that crosses an SRAM column, and the straps' via stacks there already
# take a share of its tracks, so Metal4 and Metal5 get no further adjustment. At 0.65, 0.5 and
# 0.15 the global router ended with a total overflow of 1,479, and at these values with 467.
ROUTING_ADJUSTMENT = Metal2 0.2 Metal3 0.1 Metal4 0 Metal5 0
ROUTING_ITERATIONS = 30
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_ITERATIONS = 5
ANTENNA_MARGIN = 15

# DETAILED ROUTING
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ROUTE_END_ITERATION = 64
