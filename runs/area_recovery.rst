Area recovery and the smaller outline (release 1.1)
===================================================

Release 1.0 (``0c5cc40``) has 72,751 cells and 818,018 um2 of standard cells at
synthesis, a die of 2,615,818 um2, and 1,039,551 um2 of standard cells in the
final database. This record gives what each step of release 1.1 gained, the
trials that decided it, and what failed or was not checked. The RTL, the
bench and the reference model are unchanged.

Synthesis
---------

Three syntheses of the same RTL, each with the multipliers (``model_multiplier``,
``complex_multiplier``) and the carry-save trees flattened into the lane, the
driver model and the error unit before mapping (``SYNTH_FLATTEN``), every
other module kept whole until the mapped netlist is flattened. They differ
only in the units that ABC maps for area (``SYNTH_AREA_UNITS``, script
``flow/abc_area.script``: ``strash; dch; map -a``, then buffering and
down-sizing); the others keep the delay script. Cells are counted without
ABC's buffers, areas from the slow Liberty (``make synth``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Units mapped for area
     - Cells (ties)
     - Standard-cell area (um2)
     - clk_dsp setup after placement and repair (4 threads)
   * - release 1.0
     - none, hierarchy kept through mapping
     - 72,751 (7,779)
     - 818,018
     - -0.062 ns (8 threads)
   * - A
     - none
     - 47,109 (5,663)
     - 623,025
     - +0.001 ns
   * - B (adopted)
     - converter port, ring node, framer stages, reset synchronizers,
       pair FIFO, clock control
     - 46,517 (5,663)
     - 620,158
     - +0.001 ns (trial D, and the views run at 8 threads)
   * - C
     - every unit
     - 46,140 (5,663)
     - 613,368
     - -1.247 ns, TNS -26.2 ns

Flattening the arithmetic gave almost all of the gain: 195,000 um2 and 25,600
cells. It let constants cross the Booth rows into the carry-save trees (the
tie-low cells fell from 2,914 to 898) and removed 98 flip-flops that held
constants. Mapping the slow-clock units and the small clk_dsp units for area
saved another 2,900 um2 with no cost in placed timing. Mapping every unit for
area saved 9,700 um2 but left clk_dsp 1.247 ns short after placement and
repair, so the lanes, the driver model, the error unit, the pass control and
the DSP core stay on the delay script.

The equivalence of the new netlist was checked early by the sign-off
command's ``size``, ``rtl`` and ``crossings`` checks on the placed database of
the views run (``--only size,rtl,crossings -D final=4_1_place``, all passed):
register names still pair, and every synchronizer is found.

``make unit-size`` gives the table by unit, which the specification's Size
section now carries: 40,854 cells without ties, 5,663 ties, 5,055 flip-flops
and 620,158 um2 in all, 24.2% under release 1.0 and under the bar of
695,000 um2.

Tie cells
---------

Synthesis still gives each constant pin its own tie cell, so that its
netlist keeps to the kit's fanout limit. After global placement, with the
loads placed, the flow shares them (``flow/place.tcl``, TIE CELLS): each
unit's loads of one constant are taken in strips of ``TIE_STRIP_ROWS`` rows,
west to east, and grouped by up to ``TIE_FANOUT`` = 8 loads within
``TIE_SPAN`` um of the group's first load, with one tie cell at the group's
centre. A tie cell that drives a port (``scan_out`` until the chains are
stitched) is left alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Strips, span
     - Tie cells before
     - Tie cells after
   * - trial D (failed at the scan stage, below)
     - 6 rows, 40 um
     - 5,663
     - 1,461
   * - views run (adopted)
     - 10 rows, 60 um
     - 5,663
     - 992 (8 on ports kept)

Trial D's sharing also took the tie cells that drive the ``scan_out`` ports:
destroying their nets removed the ports, and the scan stage stopped on the
missing ``scan_out`` nets (``no scan_in or scan_out net for chain 0``).
Trials A and C, run with the same script, stopped there too; their placement
figures above are from before that stage. A first start of trials B and C,
from the same checkout, had read the placement script while it was being
changed (OpenROAD reads its script as it goes) and stopped in global
placement. Every later run started from a copy of the sources of its own.

Compact driver multiplier
-------------------------

Trial F1 (``runs/driver_compact.rst``) is taken in, in a form that survives
the flattening: ABC's cells no longer carry the multiplier's name, so the
block is found by its registers (``u_dsp.u_driver.u_multiplier.*``) and the
logic in their fan-in cones within the driver model, traced back to the next
register (``flow/place.tcl``, COMPACT BLOCKS). In the views run that is 242
registers and 3,873 cells of logic, 51,110 um2, spread over 470 um from the
foot of the driver band at a density of 0.62.

The outline
-----------

The floorplan derives the outline from the synthesized area, as it did at
release 1.0: 620,209 um2 of cells by their LEF outlines and 533,532 um2 of
SRAMs at 53% give a die of 1,833.12 x 1,222.20 um (2,240,438 um2, against
2,615,818) and a core of 1,812.96 x 1,198.26 um. The lane columns still stack
(1,143.5 um in a core 1,198.3 um high). The feed points of the static drop
analysis were written again from the new grid (``make feed-points``: 25 VDD
straps with 300 points, 19 VSS straps with 228).

The estimate against the routed wires
-------------------------------------

``scripts/wire_estimate.tcl`` compares, net by net at the slow corner, the
wire capacitance of the placement estimate that repair uses before routing
with the global routes and with the extraction of the routed wires. On the
release 1.0 design (a rebuild of ``0c5cc40`` with the release build's thread
counts, its ``7_grt`` and ``8_route`` databases; 79,706 signal nets):

.. code-block:: text

   span of the pins    nets    placement   global route      routed
      0 to  20 um     55,231    89.90 pF   188.22 (x2.094)   92.67 (x1.031)
     20 to  50 um     11,059    70.19 pF    97.44 (x1.388)   72.26 (x1.029)
     50 to 100 um      4,545    67.79 pF    82.86 (x1.222)   69.13 (x1.020)
    100 to 200 um      3,398   103.02 pF   111.42 (x1.082)  105.20 (x1.021)
    200 to 400 um      3,267   190.75 pF   191.05 (x1.002)  198.91 (x1.043)
    400 um and more    2,206   278.66 pF   226.51 (x0.813)  272.39 (x0.977)
   all nets           79,706   800.31 pF   897.49 (x1.121)  810.56 (x1.013)
   clk_dsp setup WNS           +0.185 ns   -0.614 ns        -0.644 ns

The placement estimate's wire capacitance is within 1.3% of the routed
wires' in total and within 4.3% in every class of span, so the layer
resistance and capacitance per um are not the cause. The global route reads
short nets twice as heavy as they are routed. The 0.83 ns sits on a few nets
of the worst path, inside the driver model's multiplier, where the routed
wire detours: on the worst routed path (``digits_1[11]`` to ``sum_1[24]``) the
net of ``_813_`` (``sg13g2_xnor2_1``) carries 0.101 pF routed against 0.047
estimated, its stage takes 1.078 ns against 0.567, and four other nets of the
path carry 1.4 to 1.9 times their estimate. Scaling the signal wires'
resistance and capacitance per um for the whole block does not fit such a
local cause: 1.1 times moved the estimate's WNS from +0.185 to -0.147 ns, and
1.2 times to -0.627 ns, for every path of the block at once.

So the estimate was not changed in release 1.1, and this part of the job is
open. The compact multiplier shortens the nets where the detours were; the
repair after the tree keeps its margin of 0.3 ns (``TREE_SETUP_MARGIN``), and
the ECO rounds on the routed database finish the work. An estimate by region
(a detour factor for dense logic), or a repair on the global routes'
parasitics, was not tried. The comparison was not repeated on the release 1.1
design, so the "after" side of the estimate against global route and routing
is only the flow's own stage figures below.

.. list-table::
   :header-rows: 1

   * - clk_dsp setup WNS, slow corner
     - release 1.0 (rebuild of ``0c5cc40``)
     - release 1.1 (views run H)
   * - after the tree (placement estimate)
     - +0.190 ns
     - +0.118 ns
   * - global route
     - -0.614 ns (TNS -18.9)
     - -0.316 ns (TNS -4.9)
   * - routed, before the ECO rounds
     - -0.644 ns
     - -0.219 ns (TNS -1.0)
   * - after the three ECO rounds
     - -0.027, then +0.020 after the scan-end stage
     - +0.060, +0.102, +0.102 ns
   * - sign-off
     - +0.020 ns
     - +0.102 ns

The loss from the tree to routing fell from 0.83 to 0.34 ns with the compact
multiplier and the smaller outline.

Closure
-------

Views run E, with the new synthesis, the shared ties, the compact multiplier
and the new outline, reached sign-off with every check passing but three:
``rebuilt`` and ``record`` (the views and the record were still release
1.0's, as expected), ``slack`` and ``clocks``.

- Setup missed by 0.020 ns on one endpoint, in the driver model's
  multiplier (``digits_1[7]`` to ``sum_1[10]``, 20 stages of small cells).
  Its ECO rounds went from -0.253 ns routed to -0.375, -0.018 and -0.020 ns;
  the third changed only 4 cells. Run F repeated a round on E's result with a
  second, worst-path repair: the repair read +0.106 ns after one resize and
  five pin swaps, and the new extraction gave -0.014 ns. A swapped pin loses
  its place in the extracted parasitics, so the repair had judged those nets
  by wire load (``EST-0027``). The ECO's setup repair now runs with
  ``-skip_pin_swap``. Run G, the same route with that change, went -0.408,
  +0.107, +0.107 ns through its rounds, and sign-off's ``slack`` passed.
- Clock slew: one clk_sys register, ``u_framer_in.out_data[69]`` in the west
  band, had 173.9 ps of clock slew at the typical corner (limit 150). Its
  leaf net, ``clknet_5_18_0_clk_sys``, drove it from a buffer at x 1,225 um
  together with four framer stage 2 registers at x 1,778 to 1,806 um. The
  clock-tree stage moves such stray sinks and far leaf buffers, but it found
  leaf nets by the name ``clknet_D_I__leaf_ROOT`` only, and at this outline
  every clk_sys leaf was named ``clknet_D_I_0_ROOT``. With both forms, views
  run H moved 6 stray sinks and 39 far leaf buffers (E: 2 and 7), and
  sign-off's ``clocks`` passed.

Views run H (the content of ``3b0688b``, restarted from E's scan stage, 8
threads and 14 for routing and the ECO) gave setup +0.102 ns and hold
+0.052 ns at sign-off, wrote the committed views, and ``signoff run --record``
on its database wrote ``runs/signoff.csv``. Its sign-off run gave
``SIGNOFF FAIL canastero_ec (not signed off): 29 passed; failed: rebuilt``:
the views in its copy of the sources were still release 1.0's. The make that
ran it had been stopped by mistake while the sign-off run went on, and its
own checks were then run by hand on its database (all passed). The release
build at ``f77baa1`` ran everything again from an empty folder
(``runs/release_1_1.rst``).

From synthesis to the final database
------------------------------------

``make area-growth`` lists each stage's cells and classes the ones that each
stage adds or removes by their names (OpenROAD's repair names its buffers
``fanout``, ``wire``, ``load_slew``, ``max_cap``, ``rebuffer``, ``split``,
``hold``) and by the stage; a changed master adds its difference in area.
Areas are LEF outlines. Release 1.0 is a rebuild of ``0c5cc40`` with the
release build's thread counts, which reproduced its final database (82,770
cells, 1,039,551 um2); release 1.1 is views run H.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 cells
     - Release 1.0 area (um2)
     - Release 1.1 cells
     - Release 1.1 area (um2)
   * - scan flops and port buffers
     - 8
     - 74,869
     - 8
     - 73,447
   * - tie cells
     - -8
     - -58
     - -4,679
     - -33,958
   * - design repair buffers
     - 6,053
     - 73,510
     - 5,272
     - 60,184
   * - timing repair buffers
     - 179
     - 2,872
     - 91
     - 1,377
   * - timing repair sizing
     - 0
     - 833
     - 0
     - 697
   * - clock tree
     - 1,175
     - 49,477
     - 1,125
     - 47,731
   * - hold buffers
     - 348
     - 5,683
     - 308
     - 5,030
   * - antenna diodes
     - 2,094
     - 11,398
     - 2,040
     - 11,104
   * - ECO rounds
     - 170
     - 2,919
     - 290
     - 4,592
   * - scan chain ends
     - 0
     - 0
     - 0
     - 0
   * - other
     - 0
     - 0
     - 0
     - 0
   * - synthesized netlist
     - 72,751
     - 818,048
     - 46,517
     - 620,209
   * - final database
     - 82,770
     - 1,039,551
     - 50,972
     - 790,413

- Scan flops are a fixed cost: each flop takes a scan flop's area.
- The design repair's buffers are mostly fanout buffers for the kit's
  fanout limit of 8 (``fanout`` 3,802 of 4,835 at release 1.0's placement
  stage), with a 20% slew and capacitance margin.
- The clock tree is buf_8 and buf_16 stages, chosen at release 1.0 to meet
  the insertion limit.
- The tie cells are the one class that this job cut in the flow.

Nothing else was recovered between synthesis and the final database: the
growth is 27.4% against 27.1% at release 1.0. Downsizing cells on paths with
slack (``repair_timing -recover_power``), a design repair with smaller
margins, and smaller leaf clock buffers were not tried, so what they would
give is not known.

What failed or was not checked
------------------------------

- Trials B and C first stopped on a placement script changed under them;
  trials A, C and D stopped at the scan stage on the shared tie cells of the
  ``scan_out`` ports (above).
- Views run E missed setup by 0.020 ns and clock slew on one register
  (above).
- The placement estimate was measured, not corrected.
- The synthesis trials were judged at placement only, at 4 threads; only the
  adopted choice went through routing.
- The requirements' figure of about 32,000 cells is not met (46,517 at
  synthesis).
