# Settings of global routing. Only the stages from global routing on read them.

# GLOBAL ROUTING
# Metal5 is the only layer that crosses an SRAM column, and the via stacks from the column straps
# to the SRAMs' supply bars take about half of its tracks there. Higher adjustments on the lower
# layers push the logic's own wiring up to Metal5 beside the columns, and the nets that cross a
# column then detour. On the same placement and tree (runs/routed_pass.rst), 0.65, 0.5, 0.15 and
# 0 on Metal2 to Metal5 ended global routing with an overflow of 3,946 and clk_dsp at -15.1 ns;
# 0.4, 0.2, 0 and 0 with 686 and -7.5 ns; these values with 260 and -1.94 ns.
ROUTING_ADJUSTMENT = Metal2 0.2 Metal3 0.1 Metal4 0 Metal5 0
ROUTING_ITERATIONS = 30
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_ITERATIONS = 5
ANTENNA_MARGIN = 15
