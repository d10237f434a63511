First full pass: scan, clock trees, routing, GDS and sign-off
=============================================================

The placed design of ``placed_timing`` (clk_dsp -0.154 ns before the tree)
was taken through the stages after placement by ``make final`` on 8 threads
(detailed routing on 12), and ``make signoff`` ran the sign-off command in both
modes and the project's own checks on the result. The RTL is that of commit
``1d05494``, unchanged since. Timing figures of the flow stages are at the
slow corner with estimated parasitics; sign-off extracts its own.

Scan
----

``flow/scan.tcl`` classifies each scan flop by tracing its clock net back to
a port, through buffers and the root gate, and stitches each class in
nearest-neighbour order from its ``scan_in`` pin. No chain ends on a
synchronizer's first stage, and each chain holds one clock and one tree, so
no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock, tree
     - Flops
     - Wire estimate (um)
   * - 0 to 3
     - clk_dsp, gated
     - 1,044, 1,045, 1,044, 1,045
     - 21,835, 17,512, 18,214, 17,538
   * - 4
     - clk_dsp, free-running
     - 138
     - 6,242
   * - 5
     - clk_conv
     - 519
     - 11,541
   * - 6
     - clk_sys
     - 149
     - 7,136
   * - 7
     - clk_ring
     - 169
     - 3,510

``scan_en`` drives every scan flop from its port. ``repair_design`` leaves
a net that a port drives alone, so the tree stage buffers the input ports
before its repair.

Clock trees
-----------

The first tree, with buffers every 100 um and ``buf_4`` allowed, gave
clk_dsp 3.33 ns of insertion at the slow corner (3.50 ns on the final
placement), against the limit of 2.7 ns. Trial trees on the same database,
insertion at the slow corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Buffers, distance, cluster diameter
     - clk_dsp (ns)
     - clk_conv
     - clk_sys
     - clk_ring
   * - buf_4 to buf_16, 100 um, 60 um
     - 3.497
     - 1.644
     - 2.311
     - 0.754
   * - buf_8 and buf_16, 300 um, 100 um
     - 2.845
     - 1.447
     - 1.633
     - 0.835
   * - buf_8 and buf_16, 500 um, 100 um (kept)
     - 2.703
     - 1.486
     - 1.640
     - 0.835
   * - buf_16 only, 400 um, 100 um
     - 2.803
     - 1.466
     - 1.576
     - 0.835

The plan's trunk on upper metal at double width and spacing was not built:
the tree has no non-default rule and no layer of its own, and met the
insertion limit without them at placement. Whether it still does once routed
is open.

The tree builder puts the 11 SRAM clock pins on a macro tree of their own.
The stage then moves each of them from its leaf buffer's output to that
buffer's input. ``make clock-tree CLOCK_STAGE=6_cts`` on the tree stage's
database (placement parasitics, no derates):

::

   clk_dsp   slow  all          4327    2.170    2.574    0.405
   clk_dsp   slow  registers    4316    2.287    2.574    0.287
   clk_dsp   slow  sram           11    2.170    2.312    0.142
   clk_dsp slow: SRAM clock pins early by 0.177 ns (mean register arrival 2.439 ns, mean SRAM arrival 2.261 ns, planned 0.2 to 0.3 ns)
   CLOCK TREE PASS: skew and insertion delay within the limits at every corner

After the tree, with propagated clocks and the scan controls free, setup and
hold repair left:

::

   standard cells: 80150, area 1012658 um2
   utilization of placed cells and macros: 60.8%
   clk_dsp   setup WNS -0.492 TNS -5.982 ns (slow), hold WNS 0.032 ns (slow), 0.050 ns (fast)
   clk_conv  setup WNS 4.795 TNS 0.000 ns (slow), hold WNS 0.380 ns (slow), 0.065 ns (fast)
   clk_sys   setup WNS 3.286 TNS 0.000 ns (slow), hold WNS 0.245 ns (slow), 0.064 ns (fast)
   clk_ring  setup WNS 5.130 TNS 0.000 ns (slow), hold WNS 0.257 ns (slow), 0.073 ns (fast)

Reading the constraints a second time in one session keeps the first
reading's case analysis, so in the first runs of this stage ``scan_en`` and
``test_mode`` stayed constant: ``buffer_ports`` skipped them, ``scan_en``
reached routing driving 5,154 pins, and hold repair did not see the shift
paths. The stage now releases both before it reads the constraints again.

The hold misses at the SRAM inputs before the tree (-0.440 ns slow) are gone.

Global routing
--------------

The first global route, with layer adjustments of 0.65, 0.5, 0.15 and 0.15
on Metal2 to Metal5, did not converge in 50 rounds (a trial with 5 rounds
ended with a total overflow of 1,479, 924 of it on Metal5). Every overflowed
gcell lay over an SRAM column, in the gcells of its TopMetal1 straps. Trials
on the tree stage's database, five rounds each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Total overflow
     - Where
   * - adjustments 0.65, 0.5, 0.15, 0.15
     - 1,479
     - the three straps of each column
   * - adjustments 0.5, 0.3, 0, 0
     - 892
     - same
   * - adjustments 0.2, 0.1, 0, 0
     - 467
     - same
   * - same, SRAM via stacks on every second bar
     - 236
     - same, fewer
   * - same, no via stacks over the SRAMs
     - 119
     - the VSS strap of each column only
   * - same, no supply wires at all
     - 93
     - 45 to 55 um from each column's pin edge
   * - same, CUGR in place of FastRoute
     - 4,398
     - everywhere

What is left with no supply wire at all sits where each SRAM's abstract has
a Metal4 obstruction strip (47.3 to 53.2 um from the pin edge, along the
whole macro), under free Metal5 tracks. The router's model reads no
horizontal room there, so the residue is an artefact of the model, and the
detailed router, which works on real tracks, is the judge. The via stacks
from the straps to the SRAMs' Metal4 bars (2.2 x 4.4 um on Metal5, every
17.7 um along each strap) account for the rest. We kept the adjustments of
0.2, 0.1, 0 and 0 and let global routing end with its overflow recorded:

::

   Metal5          629217         68139           10.83%             3 /  0 / 118
   Total          2239373        645338           28.82%             4 /  4 / 187
   global route overflow: 187

Antenna repair during global routing reroutes each touched net with the full
congestion rounds. One round on 375 violations had not ended after 20
minutes, so antennas are checked and repaired after detailed routing.

With no repair at this stage, the global route's own estimate of the
parasitics gave (``7_grt.rpt``):

::

   standard cells: 82046, area 1022979 um2
   utilization of placed cells and macros: 61.2%
   clk_dsp   setup WNS -2.403 TNS -74.046 ns (slow), hold WNS -0.077 ns (slow), -0.325 ns (fast)
   clk_conv  setup WNS 4.691 TNS 0.000 ns (slow), hold WNS 0.382 ns (slow), 0.058 ns (fast)
   clk_sys   setup WNS 3.261 TNS 0.000 ns (slow), hold WNS -0.160 ns (slow), -0.456 ns (fast)
   clk_ring  setup WNS 5.035 TNS 0.000 ns (slow), hold WNS 0.221 ns (slow), 0.048 ns (fast)

The failing paths on those parasitics, grouped by registers (207 setup
endpoints on clk_dsp, 122 hold endpoints at the fast corner):

.. list-table::
   :header-rows: 1

   * - Check
     - Worst (ns)
     - Endpoints
     - Path
   * - setup
     - -2.403
     - 48
     - lane Booth digit ``one_q`` to the multiplier's ``words_q``
   * - setup
     - -1.629
     - 20
     - driver multiplier ``digits_2`` to ``sum_1``, ``carry_1``
   * - setup
     - -1.062
     - 40
     - lane ``ring_rdata`` to ``coef_b_wdata`` (tap update)
   * - setup
     - -0.651
     - 31
     - lane Booth digit ``one_i`` to ``words_i``
   * - hold
     - -0.456
     - 28
     - ``bus_in_data`` to framer stage 1, and ``bus_in_valid`` (-0.230)
   * - hold
     - -0.325
     - 40 or so
     - shift paths, a flop's ``Q`` to the next flop's ``SCD`` in the same
       unit
   * - hold
     - -0.195
     - 6
     - lane ``ref_2`` to the Booth digit flops
   * - hold
     - -0.156
     - 20
     - SRAM enables and addresses from pass control and the driver model

At the tree stage, on placement parasitics, every one of these met hold, so
the estimates at the two stages disagree by up to 0.5 ns on short paths; the
extracted parasitics of the routed design are the judge.

``repair_design`` on these parasitics had not finished its first pass after
16 minutes and was taken out of the stage; setup and hold are repaired after
the tree, and the remaining misses are for an ECO stage on the routed
database.

Detailed routing
----------------

``make route`` (12 threads, fill cells placed first, 64 rounds at most)
started on the global-route database. Pin access took 11 minutes, and the
first round took 41 minutes and ended with 84,227 markers, most of them on
Metal2:

::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0      2      0      0      0      0      0      2      0
   Metal Spacing        0      0  13879      0    527      0    852      0    214
   NS Metal             0      0      6      0      0      0      0      0      0
   Off Grid             0      0      7      0      0      0      0      0      0
   Recheck             89      0   5554      0   2789      0   1307      0    789
   Short                0    121  38780    195  12852     32   3701     30   2499
   Total wire length = 4920217 um.
   Total wire length on LAYER Metal2 = 1638131 um.
   Total wire length on LAYER Metal3 = 1671804 um.
   Total wire length on LAYER Metal4 = 1077057 um.
   Total wire length on LAYER Metal5 = 533224 um.

Metal2 carries a third of the wire, with the global router's adjustment on
it lowered to 0.2 to clear the Metal5 overflow, and two thirds of the
markers. The second round had reached half the die after 20 minutes with
81,588 markers when the session ended, so this pass
has no routed database, no GDS and no sign-off figures that need routed
wires: timing on extracted parasitics, routing, antennas, power, IR drop,
DRC and LVS were not run. The next pass should give Metal2 back its higher
adjustment (the sign-off command's notes on closing report under half the
detailed-routing time at 0.65, 0.5 and 0.15 than at a flat 0.2) and take the Metal5 room over the columns from
fewer via stacks instead, and judge the layer balance at global route first.

Sign-off before detailed routing
--------------------------------

The sign-off groups that need no routed wires ran on the global-route
database with ``-D final=7_grt``, each with its own ``--out``:

::

   PASS  placement    3 of 3 items passed, 28 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  crossings    12 of 12 items passed, 213 s
   PASS  grid         7 of 7 items passed, 244 s
   PASS  macros       11 of 11 items passed, 249 s
   PASS  rtl          6 of 6 items passed, 359 s
   PASS  gatesim      20 of 20 items passed, 387 s

Equivalence and ``rtl`` compared with ``scan_en`` and ``test_mode`` at 0 and
left the scan outputs out, as the command notes. Crossings did not search the
shift mode. Gate simulation ran every bench run on the synthesized netlist
and on the netlist after the tree, the stop-and-restart runs among them; the
netlist of the routed design was not simulated.

The project's own checks on the same database:

::

   SCAN SHIFT PASS          (8 chains, 1,061 bits each, netlist written from 7_grt.odb)
   CLOCK TREE PASS: skew and insertion delay within the limits at every corner
   check_floorplan: all passed
   RESET RELEASE PASS       (release depth 3 cycles, limit 4; 5,153 flops)
   UTILIZATION PASS         (53.16% synthesized, 61.23% placed)

The clock figures rest on placement parasitics (the script reads SPEF when it
is given one), and the SRAM clock pins come 0.177 ns early at the slow corner
against the planned 0.2 to 0.3 ns.

Next fixes
----------

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Next fix
   * - detailed routing
     - round 0: 41 minutes on 12 threads, 84,227 markers, two thirds on
       Metal2
     - Metal2 adjustment back up, via stacks on every second SRAM bar (which
       halved the global-route overflow over the columns in a trial)
   * - setup, clk_dsp
     - -0.49 ns after the tree, -2.40 ns at global route (estimates)
     - read the extracted paths first; the driver multiplier and lane digit
       paths have RTL fixes drawn up in ``placed_timing``
   * - hold
     - -0.33 ns (clk_dsp), -0.46 ns (clk_sys) at the fast corner, global
       route estimate
     - ECO stage on the routed database with signoff's parasitics
   * - global-route overflow
     - 194
     - via stacks on every second bar; judge the detailed router's markers
       over the columns
   * - SRAM clock pins early
     - 0.15 to 0.18 ns
     - hang them two stages up, or an own leaf buffer per column
   * - recovery, removal, slew, capacitance, fanout
     - not judged yet
     - sign-off's electrical and timing checks on the routed database
