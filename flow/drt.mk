# Settings of detailed routing and the timing ECO. Only the stages from detailed routing on read
# them.

# DETAILED ROUTING
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# The router does not converge within a working session on this design: on the first floorplan its
# rounds took 40 to 50 minutes on 12 to 14 threads, and two rounds went from 83,744 to 73,505
# markers (runs/routed_pass.rst). This pass stops it after six rounds (it counts them from 0), so
# that the final database, the GDS and the sign-off run come from one make run within the session;
# the markers are counted and listed open.
ROUTE_END_ITERATION = 5

# TIMING ECO
# Repair on extracted parasitics is only meaningful on a route without shorts, so the stage passes
# the routed database on unchanged while the router leaves markers.
ECO_REPAIR = 0
