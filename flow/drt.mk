# Settings of detailed routing. Only the stages from detailed routing on read them; the timing
# ECO's own settings are in flow/eco.mk, so that a change there does not route the block again.

# DETAILED ROUTING
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# On the first floorplan the router's rounds took 40 to 50 minutes on 12 to 14 threads, and two
# rounds went from 83,744 to 73,505 markers (runs/routed_pass.rst). With the global route on the
# SRAMs' routing views and the mirrored placement, rounds 0 to 12 took 16 to 1 minutes each on 14
# threads and went from 25,804 to 86 markers; round 13, the router's first "guides tiles" round,
# then ran for more than 70 minutes on one or two threads without ending (runs/channel_pass.rst).
# So the router stops after round 12 (it counts from 0), and the markers are counted and listed.
ROUTE_END_ITERATION = 12
