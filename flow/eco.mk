# Settings of the timing ECO on the routed database (flow/eco.tcl). Only the ECO stage and the
# stages after it read them.

# TIMING ECO
# Setup, hold and the SRAM pins' slew and capacitance are repaired on the parasitics extracted from
# the routed database (0 passes the database on unchanged). On a route that still has markers the
# repair reads the shorted wires as they stand, so its figures are only as good as that route.
ECO_REPAIR = 1
# At c89c396 one round repaired setup to +0.002 ns at its own reading, and its legalization and
# reroute left -0.348 ns once extracted again, so each round reads the last one's extraction. At
# faea8f1 two rounds went from -0.451 to -0.821 (a net rerouted through the driver band) and
# -0.103 ns; a third round, with the weak drivers buffered, reached +0.075 ns (runs/rc_corners.rst).
ECO_ROUNDS = 3
# Setup margin of the ECO's repair, for what its own reroute costs.
ECO_SETUP_MARGIN = 0.1
# A stage slower than this (ns, slow corner) on a path under that margin, whose driver is not a
# buffer, gets this buffer beside it to drive its net (flow/eco.tcl, WEAK DRIVERS ON LONG NETS).
# The kit has one size of XOR and XNOR, which the repair cannot size up: in the driver model's
# multiplier they took 0.46 to 0.58 ns on 35 to 46 fF, under the first threshold of 0.6 ns.
ECO_WEAK_STAGE = 0.4
ECO_WEAK_BUFFER = sg13g2_buf_4

# USEFUL SKEW (flow/eco_skew.tcl)
# What the repair leaves under ECO_SETUP_MARGIN gets a later capture clock (one ECO_SKEW_BUFFER at
# a time, at most ECO_SKEW_STAGES on a register) or an earlier launch clock (the register moves to
# the earliest clk_dsp tree net within ECO_SKEW_REACH um whose fanout is under ECO_SKEW_FANOUT, the
# kit's fanout limit, and which is at least ECO_SKEW_GAIN ns earlier), while the spread of the
# clk_dsp sinks stays within ECO_SKEW_SPREAD ns, 0.05 ns under the specification's skew limit.
# On the ECO database of release 1.4 the step alone, without the repair or any reroute, takes the
# slow corner's worst setup slack from -0.279 to -0.011 ns at the ECO's own reading (17 buffers, 9
# registers moved; scripts/eco_skew_reading.tcl, runs/eco_useful_skew.rst).
ECO_SKEW_BUFFER = sg13g2_buf_2
ECO_SKEW_STAGES = 3
ECO_SKEW_RAISES = 8
ECO_SKEW_REACH = 150
ECO_SKEW_FANOUT = 8
ECO_SKEW_GAIN = 0.05
ECO_SKEW_SPREAD = 0.55
# A new buffer's net is timed with its half-perimeter times this on the flow's clock wire: ECO
# round 1 of the first trial routed two such nets at 1.4 and 1.8 times their half-perimeter.
ECO_SKEW_DETOUR = 1.6
