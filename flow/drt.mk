# Settings of detailed routing and the timing ECO. Only the stages from detailed routing on read
# them.

# DETAILED ROUTING
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# On the first floorplan the router's rounds took 40 to 50 minutes on 12 to 14 threads, and two
# rounds went from 83,744 to 73,505 markers (runs/routed_pass.rst). With the global route on the
# SRAMs' routing views and the mirrored placement, rounds 0 to 12 took 16 to 1 minutes each on 14
# threads and went from 25,804 to 86 markers; round 13, the router's first "guides tiles" round,
# then ran for more than 70 minutes on one or two threads without ending (runs/channel_pass.rst).
# So the router stops after round 12 (it counts from 0), and the markers are counted and listed.
ROUTE_END_ITERATION = 12

# TIMING ECO
# Setup, hold and the SRAM pins' slew and capacitance are repaired on the parasitics extracted from
# the routed database (0 passes the database on unchanged). On a route that still has markers the
# repair reads the shorted wires as they stand, so its figures are only as good as that route.
ECO_REPAIR = 1
# At c89c396 one round repaired setup to +0.002 ns at its own reading, and its legalization and
# reroute left -0.348 ns once extracted again; each round now reads the last one's extraction.
ECO_ROUNDS = 2
# Setup margin of the ECO's repair, for what its own reroute costs.
ECO_SETUP_MARGIN = 0.1
