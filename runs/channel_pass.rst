Channel pass: the channel floorplan from an empty build folder to sign-off
========================================================================

The routed pass (``routed_pass``) ended with the channel floorplan tried
only through global routing, with the tree's fanout and the ports' buffers
as sign-off found them, and with a build folder put together from trial
folders. This pass changes the tree and the ports, tries the global-route
layer adjustments once more on the channel floorplan, and then runs
``make signoff`` once from a clean checkout into an empty build folder. The
RTL is that of commit ``1d05494``, unchanged. Flow figures are at the slow
corner with the flow's estimated parasitics unless a line says otherwise.

Global-route adjustments on the channel floorplan
-------------------------------------------------

The routed pass's first detailed-route round left 83,744 markers, 38,633 of
them Metal2 shorts, spread over every logic band with the most in the driver
band (x 285 to 447 um). Global routing had put 51% of its Metal2 capacity to
use at adjustments of 0.2 and 0.1, with the driver band's gcells full on
Metal2 and in part on Metal3, while Metal4 (23%) and Metal5 (9%) stayed
light. Higher adjustments on the lower layers are the way to hand the
router less crowded Metal2, so two more were tried on the channel
floorplan's tree (the trial database of ``routed_pass``), with the settings
on the command line:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - Overflow (Metal2, 3, 4, 5)
     - Wire length
     - clk_dsp setup
     - Hold, worst corner
     - Run time
   * - 0.2, 0.1, 0, 0 (committed)
     - 0
     - 5.78 m
     - -3.842 ns
     - -1.034 ns
     - 239 s
   * - 0.5, 0.3, 0, 0
     - 619 (9, 258, 217, 135)
     - 6.09 m
     - -8.873 ns
     - -0.348 ns
     - 524 s
   * - 0.45, 0.35, 0.1, 0
     - 924 (6, 477, 259, 182)
     - 6.22 m
     - -11.481 ns
     - -1.482 ns
     - 575 s
   * - 0.65, 0.5, 0.15, 0 (``routed_pass``)
     - 2,151
     - 
     - -9.243 ns
     - -1.964 ns
     - 

Every setting above 0.2 and 0.1 overflows and detours, so 0.2 and 0.1 stay.

The global router's own gcell map (``dbGCellGrid`` capacity and usage, read
back after ``global_route``) shows where the room runs out. Over every SRAM
column Metal2, Metal3 and Metal4 read full (the SRAM's obstructions and its
Metal4 supply bars), so Metal5 is the only layer that crosses a column. On
the placed database of this pass with every signal net but 20 deleted, so
that usage shows only what is blocked before routing, Metal5 read 9 to 18 of
its 17 or 18 tracks taken in each gcell sampled over lane 0's and lane 1's
columns (every third gcell row, at x = 530 and 1,400 um), in the same
pattern along y over both, and 8 to 18 over the basis column; over a logic
band the Metal5 straps take 2 to 7. The same scratch run (``/tmp`` scripts, not part of the flow) with

- the 16,373 Metal4-to-Metal5 and Metal5-to-TopMetal1 vias of the column
  straps deleted: unchanged;
- the SRAMs' supply pins disconnected from VDD and VSS: unchanged;
- the seven SRAM instances deleted: Metal5 free over the columns;
- ``global_route -use_cugr`` (the other global router in OpenROAD): Metal5
  free over the columns, Metal4 blocked, as the layout has them.

So the global router (FastRoute) takes Metal5 room over the SRAMs from the
SRAM master itself; the SRAM abstract has no Metal5 shape, and its Metal4
supply bars lie under the blocked tracks, so the likeliest reading is that
it reserves the layer above a macro's pins. Detailed routing sees the real
layout, where Metal5 is free over the columns apart from the strap vias, but
it follows the guides, so the nets that cross a column arrive already
detoured and crowded beside it. This is the cause that the routed pass did
not find.

CUGR on the full design of this pass (same tree, 0.2 and 0.1) routed in
17 s, with 16,954 nets over capacity and a wire overflow of 3,432 (the stage
report's overflow line reads 0, since CUGR writes no congestion report),
pins of the basis SRAM reported hard to access, clk_dsp -3.531 ns (TNS
-142.9 ns) against FastRoute's -2.922 ns (TNS -222.8 ns), and hold -0.123 ns
against -0.780 ns. It is not taken up.

Two more scratch runs found the rule. With the SRAM abstracts' supply pins
turned into Metal4 obstructions, FastRoute read Metal5 full over every
column; with every Metal4 shape taken out of the abstracts, Metal5 was free.
So FastRoute reserves Metal5 above each Metal4 shape of a macro, pin or
obstruction, while a Metal4 obstruction of the block itself
(``dbObstruction``) blocks Metal4 only.

Routing views of the SRAMs
--------------------------

The global-route step now routes on a routing view of each SRAM, written at
build time from the kit's abstract by ``flow/sram_routing_view.py`` (a build
product, not committed): the same outline, signal pins and obstructions below
Metal4, the supply pins kept by name on a small Metal1 port inside the
Metal1 obstruction, and no Metal4 shape. Each SRAM instance takes its view
(``swapMaster``) and a block obstruction on Metal4 over its outline for the
route, and both are undone before the database is written, so detailed
routing and every later step see the kit's abstracts. OpenROAD stops when
an instance is swapped to a master without a Liberty cell while Liberty is
loaded, so the step runs in two sessions: ``flow/grt_route.tcl`` reads no
Liberty, places the SRAM antenna diodes, routes and writes the routes with
``write_global_route_segments``; ``flow/grt.tcl`` reads them back with the
timer loaded and reports. With no timer in the first session the router
finds no clock nets, so the tree's nets are routed with the others and
without their priority; that is a difference from the step before.

On the same tree (the database of this pass after the tree), with the views:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - Overflow
     - Metal2 demand
     - Wire length
     - clk_dsp setup
     - Hold, slow and fast
   * - 0.2, 0.1, 0, 0, kit abstracts (for comparison)
     - 0
     - 222,569
     - 5.77 m
     - -2.922 ns, TNS -222.8
     - -0.620, -0.780 ns
   * - 0.65, 0.5, 0.15, 0
     - 47 (lane 0's coefficient SRAM, top of the core)
     - 106,668
     - 
     - -5.533 ns, TNS -182.6
     - -0.007, -0.193 ns
   * - same, 100 congestion iterations
     - 42
     - 107,348
     - 6.16 m
     - 
     - 
   * - 0.6, 0.45, 0.15, 0
     - 31
     - 111,111
     - 6.09 m
     - -5.417 ns, TNS -170.6
     - -0.004, -0.178 ns
   * - 0.55, 0.4, 0.1, 0 (taken)
     - 0
     - 128,182
     - 5.83 m
     - -2.445 ns, TNS -90.5
     - +0.065, +0.030 ns

The worst path at 0.65 and 0.6 runs through a lane 0 multiplier net of 442 fF
next to the overflow at the top of lane 0's coefficient column, where nets
that cannot leave the core northwards pile up. At 0.55, 0.4 and 0.1 the
overflow is gone, Metal2 carries 43% less than before, and setup and hold
are both better than with the kit's abstracts.

Clock trees and ports
---------------------

Sign-off's electrical check on the routed pass found the roots of clk_ring
and clk_conv driving 32 and 16 buffers (the buffer distance is set for
clk_dsp's long trunk, so the small clocks get a single root), and 115 ports
that meet logic without a buffer. The tree stage now splits every clock-tree
net with more loads than a leaf cluster (8) in two along the longer side of
its loads' box until each group fits, with one buffer of the driver's kind at
each group's centre, so every load of the net gains the same stage; it
removes leaf buffers that the early SRAM clocks leave without loads (a
macro-tree net had 9 loads); and every output port gets a buffer, as the
inputs already did.

On the channel floorplan's scan database (same trial tree as above):

- ``clknet_0_clk_conv``: 16 loads behind 2 buffers; ``clknet_0_clk_ring``:
  32 loads behind 4 buffers; 2 leaf buffers removed;
- clk_dsp after the tree -0.309 ns (TNS -2.41), hold +0.043 ns slow and
  +0.053 ns fast;
- ``make clock-tree`` on that database, placement parasitics: clk_dsp
  insertion 2.534 ns slow (2.7 ns limit), skew 0.296 ns; clk_conv 0.065 ns,
  clk_sys 0.170 ns, clk_ring 0.050 ns; SRAM clock pins early by 0.177 ns
  slow, 0.172 ns typical, 0.158 ns fast (planned 0.2 to 0.3 ns).

Full run from an empty build folder
-----------------------------------

``make signoff`` ran once at commit ``7127ad1`` in a clean clone with an
empty build folder (8 threads, 14 for detailed routing). Stage times:
synthesis 1:37, floorplan 0:11, grid 0:08, placement 3:52 and 5:40, scan
0:08, tree 4:18, global route 0:34 and 2:50 (routing views, then timing),
detailed routing 77:23, ECO stage 3:07 (passes the database on), final 0:10;
the sign-off command 51 minutes, most of it DRC (3,067 s).

Detailed routing ran its six rounds in 13 to 9 minutes each, against 40 to
50 on the first floorplan:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Markers
     - 28,967
     - 12,702
     - 11,553
     - 4,177
     - 2,780
     - 2,319

The flow's own check counted 175 antenna violations; the repair waits for a
route without markers and did not run. On the flow's extraction of the
routed database clk_dsp reads -4.757 ns (TNS -194.4 ns) at the slow corner,
hold -0.018 ns slow and -0.077 ns fast.

The sign-off command on its GDS and database (``SIGNOFF FAIL``, 21 checks
passed; ``record`` failed since the figures moved from the recorded ones;
routing, antenna, DRC, LVS, slack, clocks and electrical open):

- slack: func setup -5.687 ns at the slow corner (361 of 10,653 endpoints,
  lane 0's multiplier ``one_q[7]`` to ``words_q[32]``), -0.390 ns typical (3
  endpoints); hold -0.082 ns fast in both modes (``scan_in[4]`` to the stop
  synchronizer's first stage, scan data pin);
- electrical, 9 of 19: at the slow corner 13 slew misses (lane 2's history
  SRAM ``A_MEN`` 1.033 ns against 0.595 ns) and 16 capacitance misses (SRAM
  read data pins, ``A_DOUT[21]`` 123.1 fF against 64 fF);
- clocks, 26 of 28: clock slew 271 ps on 6 clk_sys pins of framer stage 1 at
  the typical corner (150 ps);
- routing, 4 of 14 (2,218 router markers, 865 shorts), LVS 10 of 11 (191
  shorts), DRC 3 of 11 rules (327 markers; Metal2 spacing 220; density not
  checked), antenna 175 nets (worst ratio 368 against 200);
- IR drop 0.257% (3.08 mV), power 90.85 mW on the bench workload (typical
  corner; SRAM figures from the kit's abstract views, so estimates), wire
  4.58 m, 82,060 placed cells.

The own checks on the final database all passed: scan shift (8 chains),
four-state reset, floorplan and scan targets, reset release (3 cycles),
utilization 53.16%, and the clock tree on the sign-off run's SPEF: clk_dsp
insertion 2.571 ns slow (2.7 ns limit), skew 0.363 ns slow (0.6 ns); SRAM
clock pins early by 0.158 ns slow, 0.123 ns typical and 0.094 ns fast
(planned 0.2 to 0.3 ns, open). ``make views`` wrote the abstract and the
three timing models.

The setup loss from -0.309 ns after the tree to -2.445 ns at global route and
-5.687 ns at sign-off sits in front of lane 0's coefficient SRAM, where the
router's markers cluster too (x 624 to 690 um, y 1,050 to 1,290 um in the
routing and DRC lists). ``placement_mirror`` finds the cause in the placement
and carries the change to the next run.

Antenna repair on the routed database (trial)
---------------------------------------------

The routing stage repairs antennas only on a route without markers. To see
what a repair costs on this design, a scratch session (``/tmp`` script, 8
threads, not part of the flow) read the routed database of the run above,
removed the fill cells (the routing stage places them before detailed
routing, so a diode needs the room back), and ran ``repair_antennas`` with
the flow's settings, then ``detailed_route`` for six rounds:

- ``check_antennas`` before: 175 nets, 189 pins (11 s);
- ``repair_antennas``: 235 diodes and 7 jumpers over its iterations, and the
  global router's own count went 175, 5, 2, 1, 0 (28 s);
- the incremental detailed route: 6,215 markers after round 0, then 2,844,
  2,734 and 2,028, about 7 minutes a round; stopped there to leave the
  machine to the second full run.

So a repair reroutes far more than the nets it touches while the route has
markers, which is why it waits for a clean route. The routing stage places
its fill before detailed routing, and its repair branch, which no run has
reached yet since no route has been clean, would have run with the fill in
place; it now takes the fill out for the repair and puts it back after, as
the trial did. Its commands up to the detailed route (fill out, repair, fill
back, supplies, placement check) ran without error in a scratch session on
the same routed database; the branch as a whole is still untried in the
flow.

SRAM clock pins two stages up (trial)
-------------------------------------

The SRAM clock pins arrive 0.16 ns early (slow, sign-off parasitics) against
the planned 0.2 to 0.3 ns. A trial of the tree stage (4 threads, on the
mirrored placement's scan database) moved each SRAM clock pin two buffer
stages up in place of one. The net two stages up is the root net of the
SRAMs' gated tree, which then had 13 loads, so the fanout split put a buffer
back in front of them: on placement parasitics the pins came 0.195 ns early
slow, 0.160 ns typical and 0.133 ns fast (against 0.177, 0.172 and 0.158 ns
with one stage, ``make clock-tree`` on ``6_cts``), with clk_dsp skew 0.402 ns
slow and insertion 2.592 ns. Not taken: the gain at the slow corner is 18 ps
and the fast corner loses. Reaching the window needs its own branch for the
SRAMs off the gated root, tuned to the 0.25 ns between; not tried yet.

Second full run, with the mirrored placement (in progress)
----------------------------------------------------------

``make signoff`` ran again in a clean clone of commit ``af11a48`` with an
empty build folder (8 threads, 14 for detailed routing). Through global
routing its stage reports equal the trial of ``placement_mirror`` (clk_dsp
-0.046 ns after placement, -0.026 ns after the tree, -0.923 ns at global
route, no overflow). Detailed routing, with the bound of twenty rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Markers
     - 25,804
     - 9,560
     - 8,713
     - 1,261
     - 811
     - 596
     - 437
     - 337
     - 261
     - 238
     - 168
     - 106
     - 86
   * - Minutes
     - 15.8
     - 11.3
     - 8.7
     - 11.9
     - 8.2
     - 5.0
     - 4.7
     - 3.6
     - 7.6
     - 6.8
     - 4.2
     - 3.4
     - 1.2

Rounds 0 to 4 shared the machine with the first run's sign-off. Against the
first run, every round ends with fewer markers (2,319 against 596 after
round 5). The router's own report after round 10 (168 markers) places 95 on
Metal5, most of them shorts between signal nets over lane 0's column (x 500
to 600 um, y about 780 um: coefficient write data, FIFO pairs and a clk_sys
leaf), where Metal5 is the only layer across the column and the strap vias
take part of it, and 59 in one spot of the driver band (x 350 to 400 um,
y 950 um) on Metal2. Round 13 is the router's first "guides tiles" round;
it had run for more than 70 minutes at 86 markers, on one or two threads,
without ending, when this record was written, and ended with the session.
The routing settings now stop the router after round 12, so that a run
ends in about 100 minutes of detailed routing with the markers of round 12.

During this run's global-route stage a stage target was called by hand in
the same folder with another thread count, which rewrote the placement
stage's stamp and database while detailed routing ran. The stamps were
restored from the committed files, the placement database was rebuilt at 8
threads in a scratch folder (its report equals the run's log, and the
stage after it, rebuilt from it, gave a byte-identical database), and copied
back; the README warns against it.

A trial against the Metal5 markers over lane 0's column: on the second run's
tree database (8 threads, a trial folder), the global route with Metal5's
capacity cut by 30% over every SRAM (``set_global_routing_region_adjustment``)
had no overflow, clk_dsp -1.061 ns (TNS -27.6 ns) against -0.923 ns (TNS
-31.2 ns), hold -0.044 and -0.096 ns against -0.006 and -0.068 ns, and
about as many Metal5 guides over the columns (311 against 316 over lane 0's
coefficient SRAM). So the global router was not short of Metal5 there; the
markers sit beside a line of supply via stacks (VDD at x 573.84 um) through
which the crossing wires pass, which the global route's capacity does not
show. Not taken; the strap vias over the columns are the next thing to read.
