# Settings of detailed routing and the timing ECO. Only the stages from detailed routing on read
# them.

# DETAILED ROUTING
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# On the first floorplan the router's rounds took 40 to 50 minutes on 12 to 14 threads, and two
# rounds went from 83,744 to 73,505 markers (runs/routed_pass.rst). With the global route on the
# SRAMs' routing views, the channel floorplan's rounds took 10 to 13 minutes on 14 threads: 28,967,
# 12,702, 11,553 and about 5,700 markers after rounds 0 to 3 (runs/channel_pass.rst). The router
# stops by itself once no marker is left; this bound of twenty rounds (counted from 0) keeps a
# run that does not converge within a working session, and its markers are counted and listed.
ROUTE_END_ITERATION = 19

# TIMING ECO
# Repair on extracted parasitics is only meaningful on a route without shorts, so the stage passes
# the routed database on unchanged while the router leaves markers.
ECO_REPAIR = 0
