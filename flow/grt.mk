# Settings of global routing. Only the stages from global routing on read them.

# GLOBAL ROUTING
# The router reserves Metal5 above every Metal4 shape of a macro, so on the kit's SRAM abstracts it
# read most of the Metal5 room over the columns as taken, and every adjustment that moved wiring up
# to Metal5 overflowed beside them. Routed on the SRAMs' routing views (flow/sram_routing_view.py),
# the channel floorplan's tree (runs/channel_pass.rst) gave: 0.55, 0.4, 0.1 and 0 on Metal2 to
# Metal5 no overflow, 5.83 m of wire, clk_dsp -2.445 ns (TNS -90.5) and hold met at both corners;
# 0.6, 0.45, 0.15, 0 an overflow of 31 and -5.417 ns; 0.65, 0.5, 0.15, 0 an overflow of 47 and
# -5.533 ns. On the kit's abstracts, 0.2, 0.1, 0, 0 had given no overflow, clk_dsp -2.922 ns (TNS
# -222.8), hold -0.780 ns, and twice the Metal2 demand (223,000 against 128,000).
ROUTING_ADJUSTMENT = Metal2 0.55 Metal3 0.4 Metal4 0.1 Metal5 0
ROUTING_ITERATIONS = 30
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_ITERATIONS = 5
ANTENNA_MARGIN = 15
# Setup margin of the repair on the global routes (flow/grt.tcl).
GRT_SETUP_MARGIN = 0.1
