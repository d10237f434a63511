Routed pass: placement density, global-route layers, detailed route, ECO
=======================================================================

The first full pass (``first_full_pass``) stopped in detailed routing: its
first round took 41 minutes on 12 threads and left 84,227 markers, 38,780 of
them Metal2 shorts. This pass finds the cause, changes placement and the
global-route settings, and takes the design through detailed routing, a
timing ECO on the routed database, the GDS and the sign-off command. The RTL
is that of commit ``1d05494``, unchanged. Flow figures are at the slow corner
with the flow's estimated parasitics unless a line says otherwise.

Placement density
-----------------

Cell area per 50 um bin, counted from the databases (cells by their centre,
bins less than 30% free of SRAM left out), showed where the Metal2 shorts had
to come from. On the first pass's global-route database 89 bins were above
80% density, and they lay in strips the height of the core: along the edge
between lane 0's band and the centre band (x 850 to 900 um, 90 to 118%),
along the centre band's east edge (x 1,000 to 1,050 um), beside the basis
column (x 300 to 400 um) and in lane 2's band beside its column (x 1,650 to
1,700 um).

The strips come from the band step of global placement. After the free
placement, each unit is spread over its band and placed again, and the cells
that end up outside their band were put back on its edge: 12,634 cells, a
sixth of the design, lined up on the band edges. Where two logic bands abut
(lane 0, centre, lane 1) no wall is needed: a cell of one unit that drifts
into the next band is still on the same side of every SRAM column. The
placement step now keeps each unit within the span of abutting bands, and
puts back only the cells that crossed an SRAM column.

.. list-table::
   :header-rows: 1

   * - Placement
     - Cells put back
     - Bins over 80%
     - clk_dsp after placement
     - clk_dsp after the tree
   * - every band a wall (first pass)
     - 12,634
     - 89
     - -0.154 (TNS -0.46)
     - -0.492 (TNS -5.98)
   * - SRAM columns only are walls (kept)
     - 7,908
     - 38
     - -0.496 (TNS -3.18)
     - -0.511 (TNS -8.88)
   * - same, a cell put back as far inside as it had drifted out, up to half
       the band
     - 7,908
     - 99
     - -0.415 (TNS -2.84)
     - -0.344 (TNS -3.02)

The third variant spread the cells that crossed a column back into the band
by the distance they had drifted, but those that had drifted more than half a
band piled up at that limit, in new strips inside the bands; it was not taken
further. The kept placement is 0.34 ns worse than the first pass before the
tree, and equal to it after the tree; its histogram has 26 bins above 85%
against 65.

Global-route layer adjustments
------------------------------

The settings that the sign-off command's notes on closing give for this kit
at size (0.65 on Metal2, 0.5 on Metal3, 0.15 above) were tried first, with
Metal5 left at 0 since it is the only layer over the SRAM columns. Each line
is one global route of 30 rounds on the same database after the tree:

.. list-table::
   :header-rows: 1

   * - Placement, adjustments on Metal2 to Metal5
     - Overflow
     - Wire (m)
     - clk_dsp setup
     - Hold, worst corner
   * - first pass, 0.65, 0.5, 0.15, 0
     - 4,011
     - 7.47
     - -19.732
     - -0.642
   * - kept, 0.65, 0.5, 0.15, 0
     - 3,946
     - 7.32
     - -15.104
     - -1.972
   * - kept, 0.4, 0.2, 0, 0
     - 686
     - 6.18
     - -7.505
     - -0.941
   * - kept, 0.2, 0.1, 0, 0 (kept)
     - 260
     - 6.00
     - -1.940
     - -0.383

With the higher adjustments most of the overflow lies over the basis and
lane 0 columns, in gcells where the router reads no horizontal room at all.
Each column strap drops to every supply bar of the SRAMs, and the bars
(4.42 um wide, alternating VDD and VSS every 8.84 um) cover half the height
of a column, so about half of the Metal5 tracks over a column are free. When
the lower layers are made scarcer, the logic beside the columns moves its own
wiring up to Metal5, and the nets that have to cross a column detour: the
worst setup path at 0.65 ran through a ``nand2_1`` driving 0.86 pF. So the
lower layers keep 0.2 and 0.1, and the Metal2 relief comes from the
placement.

The same adjustments of 0.65, 0.5 and 0.15 set only over the logic bands,
as region adjustments clear of every SRAM column by 60 um, with 0.2, 0.1, 0
and 0 elsewhere, still ended with an overflow of 1,316 (1,030 of it in
gcells over the basis and lane 0 columns that the router reads as having no
horizontal room) and clk_dsp at -18.2 ns: the nets that cross a column take
Metal3 in the bands beside it, and with Metal3 scarce there they too climb
to Metal5 and detour.

Two more trials on the same database: region adjustments of 0.5 and 0.3 on
Metal2 and Metal3 clear of the columns by 150 um (which leaves only the
middle of the lane 0 to lane 1 span, x 746 to 1,187 um) moved 30,000 gcell
edges of demand from Metal2 up and ended with the same overflow of 260, but
clk_dsp at -2.69 ns; 0.55 on Metal2 everywhere, with band regions of 0.55 on
Metal2 and 0.1 on Metal3 clear of the columns by 60 um on top (the two
compound: Metal2 kept 24% of its tracks), ended with 1,747 and -13.7 ns. So
making Metal2 scarce, with Metal3 nearly as before, detours too.

The first full pass put the gcells without horizontal room down to the SRAM
abstracts' Metal4 obstruction strip. A trial that deleted every Metal4
obstruction of both SRAM masters from the database before global routing
(218 rectangles, adjustments 0.65, 0.5, 0.15 and 0) gave the same overflow
over the same columns, so that explanation was wrong. One such gcell, x 540
to 547.2 um and y 648 to 655.2 um over lane 0's coefficient SRAM, holds no
supply shape and no obstruction above Metal4; the SRAM and its halo's
placement blockage are all that the database has there. Why the global
router reads no horizontal room in it is not found.

Detailed routing on the kept placement
--------------------------------------

With the kept placement and adjustments of 0.2 and 0.1, the first round of
detailed routing (12 threads) took 45 minutes after 5 minutes of pin access
and left as many markers as in the first pass:

::

   [INFO DRT-0199]   Number of violations = 83744.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  13652      0    504      0    839      0    220
   Recheck            105      0   5707      0   2874      0   1231      0    515
   Short                0    137  38633    174  12518     29   3875     35   2681
   Total wire length on LAYER Metal2 = 1690007 um.
   Total wire length on LAYER Metal3 = 1641835 um.
   Total wire length on LAYER Metal4 = 1045663 um.
   Total wire length on LAYER Metal5 = 444928 um.

So the density strips were not the cause. The guides put 35% of the wire on
Metal2 and 34% on Metal3, and only 9% on Metal5; the router's up-vias from
Metal2 to Metal3 outnumber those from Metal3 to Metal4 seven to one.

The second round (14 threads, 37 minutes) brought the count to 73,505, with
Metal2 shorts still at 39,628. At 40 to 50 minutes a round and about 10,000
markers fewer each, the router would not finish inside a working session, so
``flow/drt.mk`` stops it here (``ROUTE_END_ITERATION = 1``; the router counts
its rounds from 0, so that setting runs two) and the pass goes on to the GDS
with the markers counted and listed open. Detailed routing took 5,345 s in
all on 14 threads, 5 minutes of it pin access.

::

   [INFO DRT-0199]   Number of violations = 73505.
   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing    15360      0    663      0   1004      0    182
   Short            39628      5   9050      3   5174     11   2400
   Total wire length = 4807674 um.
   antenna violations after routing: 252
   antenna repair not run: the route has 20044 router violations

The last line's count is the number of markers in the router's report file,
which lists at most 10,000 of a kind; the router's own count is the one
above. The stage now counts from the router's log line.

The layout picture of the final database shows where the markers come from:
dense horizontal bands of Metal3 and Metal5 wiring across the whole die in
the 24 um gap between each column's two SRAMs (y 440 to 464 um) and above
the columns (y over 1,167 um), with little wiring over the SRAMs themselves.
The nets that cross a column are squeezed into those two channels, which is
consistent with the global router's reading of no horizontal room over the
columns.

The flow's own timing after routing
-----------------------------------

The routing stage reported clk_dsp setup at +0.415 ns after extraction. A
check on the final database showed that the timer had not taken the
extracted parasitics at all: after ``extract_parasitics`` alone the worst
slack stayed +0.415 ns, and after ``write_spef`` and ``read_spef`` of the
same extraction it read -4.004 ns (hold at the fast corner -0.240 ns). The
routing and ECO stages now write the SPEF and read it back. The figures of
the routed design below are the sign-off command's.

Sign-off on the GDS, both modes
-------------------------------

``make final`` wrote the final database, netlist and GDS (92.6 MB), and
``signoff run signoff/canastero_ec.toml -j 14`` ran every check on them in
``func`` and ``shift`` at the slow, typical and fast corners
(``build/signoff/canastero_ec``):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  bench        16 of 16 items passed, 40 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  structure    6 of 6 items passed, 72 s
   FAIL  antenna      0 of 1 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  crossings    12 of 12 items passed, 179 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 299 s
   FAIL  electrical   0 of 19 items passed, 299 s
   FAIL  slack        33 of 39 items passed, 301 s
   PASS  corners      12 of 12 items passed, 302 s
   PASS  macros       11 of 11 items passed, 352 s
   PASS  gatesim      20 of 20 items passed, 396 s
   PASS  mutants      2 of 2 items passed, 422 s
   PASS  power        6 of 6 items passed, 503 s
   PASS  constrained  19 of 19 items passed, 545 s
   FAIL  clocks       26 of 28 items passed, 545 s
   PASS  exceptions   3 of 3 items passed, 545 s
   PASS  sdc          23 of 23 items passed, 547 s
   PASS  rtl          6 of 6 items passed, 549 s
   PASS  ir           2 of 2 items passed, 711 s
   FAIL  routing      4 of 20 items passed, 735 s
   FAIL  lvs          10 of 11 items passed, 861 s
   FAIL  drc          3 of 16 items passed, 2306 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL canastero_ec (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record

The verdict is FAIL and not OPEN because the pending list at the time still
held the first pass's rows; it now names each failing check with its figure.
``record`` failed since ``runs/signoff.csv`` did not exist yet; a second
run with ``--record``, limited to the checks that give the recorded figures,
wrote it from the same database and GDS. DRC found
56,918 Metal2 minimum-area markers, 10,326 Metal2 spacing markers, 8,414
Metal3 and 2,292 Metal4 area markers, and the spacing and width markers of
the router's shorts; density was not checked. LVS found 2,138 shorts and
passed its other 10 items; the SRAMs are the kit's black boxes.

The routing check's notes include "no wire has a patch: extract_parasitics
drops them, so write the database and the DEF before it". The routing stage
wrote its database before extracting, but the ECO stage, passing the database
on, extracted first and wrote after, so the final database and the GDS lost
the router's patches; the Min_Area markers of the routing check (16,287 on
Metal2, 2,242 on Metal3, 636 on Metal4) come from that. A GDS streamed from
the routing stage's own database, which kept its patches, gave 3 Metal2
minimum-area markers and none on Metal3 or Metal4 in a sign-off routing
check (``--only routing -D final=../gds_test2/9_final``, its own ``--out``);
its other rules read as before. The ECO stage now
reads the SPEF that the routing stage writes after its database, and extracts
again only after writing its own.

Worst figures by class (sign-off run, extracted from the final layout; the
route still has its markers, so these are first readings):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst
     - Where
     - Next fix
   * - setup
     - -4.880 ns, func, slow; 476 of 10,653 endpoints, TNS -333.1 ns; the
       other modes and corners meet it
     - lane 0 Booth digit ``one_q[6]`` to the multiplier's ``words_q[31]``;
       the driver multiplier's ``digits_2`` to ``sum_1``
     - a clean route first (the global route read -1.94 ns, and wires
       through the crowded channels are long); then the ECO stage on
       extracted parasitics; the RTL retiming drawn up in ``placed_timing``
       if that is not enough
   * - hold
     - func -0.272 ns slow, -0.252 typ, -0.229 fast (5, 18, 36 endpoints);
       shift -0.041 ns fast, -0.002 typ
     - ``u_pass.lane_hist_addr`` to lane 1's history SRAM address; framer
       input ``bus_in_data[9]``
     - the ECO stage's hold repair (it cleared every hold miss in its trial
       on the global-route database)
   * - recovery, removal
     - met: recovery +2.631 ns (func, slow), removal +0.243 ns (func, fast)
     - reset distribution from ``u_reset_dsp``
     - none
   * - slew
     - 327 pins at the slow corner, worst 5.26 ns against 2.507 ns
       (``u_pass._545_/A0``, ``u_fifo._551_/Y``)
     - long wires through the crossing channels, no repeaters
     - a clean route, then ``repair_design`` in the ECO stage
   * - capacitance
     - 141 pins at the slow corner, worst 1,046 fF against 600 fF
       (``u_clock.coef_wdata[7]``)
     - same
     - same
   * - fanout
     - clock roots ``clkbuf_0_clk_ring`` 32 and ``clkbuf_0_clk_conv`` 16,
       against 8
     - the tree builder's root for the small clocks, with buffers every
       500 um
     - split the root by a tree level, or a shorter buffer distance for the
       small clocks only
   * - clock slew
     - 538 ps at the typical corner on 70 clk_sys pins, against 150 ps
     - framer stage 1's flops
     - same as fanout: the tree for clk_sys
   * - antennas
     - 252 nets, worst ratio 345.6 against 200
     - Metal2 and Metal4 wires of the unfinished route
     - repair once the route is clean (the stage does so then)
   * - routing, LVS
     - 73,505 router markers; routing 4 of 20 rules; LVS 2,138 shorts
     - Metal2 shorts in the crossing channels and the logic beside the
       columns
     - find why the global router reads no room over the columns, or give
       the crossings a channel of their own (a wider gap between a column's
       two SRAMs), so that the lower layers can take the higher adjustments
   * - global-route overflow
     - 260
     - gcells over the basis and lane 0 columns
     - as for routing

The project's own checks on the final database:

::

   check_floorplan: all passed                  (make check CHECK_STAGE=9_final)
   RESET RELEASE PASS                           (release depth 3 cycles, limit 4; 5,153 flops)
   UTILIZATION PASS                             (53.16% synthesized, 61.18% placed)
   SCAN SHIFT PASS                              (8 chains, 1,061 bits each, final netlist)
   FOUR-STATE PASS
   clk_dsp   slow  all   4327   2.279   2.876   0.598
   clk_sys   slow  all    149   1.417   1.725   0.308
   clk_dsp slow: SRAM clock pins early by 0.134 ns (planned 0.2 to 0.3 ns)
   MISS clk_dsp slow: insertion delay 2.876 ns over the limit of 2.7 ns
   CLOCK TREE FAIL: 1 misses

The clock check read the sign-off run's SPEF of each corner. The utilization
check first failed on this database because the synthesis report was missing
from the build folder that the pass was copied from; it passed once the
report was in place. clk_dsp's insertion delay at the slow corner, 2.574 ns
on placement parasitics in the first pass, reads 2.876 ns on the extracted
wires of this route, and its skew 0.598 ns against 0.6 ns.

Power on the bench workload at the typical corner is 93.6 mW, and the static
drop 0.17% on VDD and 0.37% on VSS with the 637 feed points of the
integration notes (estimates: the SRAMs' power comes from their abstract
Liberty views).

A channel through each lane column
----------------------------------

On the strength of the picture, a trial moved each lane's coefficient SRAM
up to the top of the core, so that the 153 um that the stacked column leaves
over become one channel between its two SRAMs (about 130 um between the
halos, kept free of cells), in place of the 24 um gap and the strip above.
Everything else as in the kept run, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Stacked at the bottom (routed pass)
     - Channel in the middle
   * - clk_dsp after placement
     - -0.496 (TNS -3.18)
     - -0.080 (TNS -0.09)
   * - clk_dsp after the tree
     - -0.511 (TNS -8.88)
     - -0.314 (TNS -3.83)
   * - global-route overflow, adjustments 0.2, 0.1, 0, 0
     - 260
     - 0
   * - global route time
     - 363 s
     - 239 s
   * - clk_dsp at global route
     - -1.940 (TNS -85.5)
     - -3.842 (TNS -535.3)
   * - hold at global route, worst corner
     - -0.383
     - -1.034

The channel clears the overflow and brings placement back within its target,
but the global route's timing estimate is worse; the estimates at that stage
have differed from the extracted figures by several nanoseconds in both
directions in this pass, so the routed and extracted timing will decide. The
floorplan stage now builds the columns this way (``make check`` passes on the
trial's placement). Detailed routing of this floorplan has not been run.

With adjustments of 0.65, 0.5, 0.15 and 0 the channel floorplan still ended
global routing with an overflow of 2,151 (1,574 of it in gcells with no
horizontal room over the basis and lane 0 columns) and clk_dsp at -9.24 ns.
So the channel helps only while the lower layers keep 0.2 and 0.1; the
router's reading of the columns still has to be understood before Metal2 can
be relieved by adjustment.
