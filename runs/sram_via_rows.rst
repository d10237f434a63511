Strap vias over the columns, and the free core above the basis column
=====================================================================

The second full run with the mirrored placement (commit ``af11a48``, started
by ``make signoff`` from an empty build folder, stopped during round 13 of
detailed routing; ``channel_pass``) left 86 router markers after round 12.
This record follows the markers of its router report after round 10 (168
markers, the last report that the run wrote) to two causes, and gives the
two changes that the next full run carries. The trials ran at 7 threads in
folders of their own, from the synthesized netlist and floorplan of that
run; its own stage reports give the reference figures. Timing is at the slow
corner (setup) and both corners (hold) with the flow's estimated parasitics.

Where the markers were
----------------------

By layer and 50 um bin, from the router's report after round 10:

.. list-table::
   :header-rows: 1

   * - Place
     - Layer
     - Markers
   * - lane 0's column, x 450 to 600 um, y 700 to 850 um
     - Metal5
     - 69
   * - basis column, x 150 to 250 um, y 650 to 700 um
     - Metal5
     - 15
   * - lane 1's column, x 1,350 to 1,450 um
     - Metal5
     - 6
   * - lane 0's history column, x 550 to 600 um, y 150 to 200 um
     - Metal5
     - 5
   * - driver band, x 350 to 400 um, y 850 to 1,000 um
     - Metal2, Metal3, Metal4
     - 73

Metal5 over the columns
-----------------------

Every Metal5 short with a supply net lies on one of three lines in each
column, at x 508.9 to 510.7, 548.9 to 550.7 and 573.9 to 575.7 um in lane 0's
column: the TopMetal1 straps of the column (VDD at 85 um, VSS at 45 um and
VDD at 20 um from the pin edge). A read of the grid database found there, at
every crossing of a strap with an SRAM Metal4 bar, a via stack to the bar
whose Via4 array filled the bar's width: a Metal5 pad of 2.2 x 4.42 um every
17.68 um under each strap, the VDD pads half a period (8.84 um) from the VSS
pads. Counting the wire's width and spacing, about 5 um of each 8.84 um half
period was closed at one strap or another, so fewer than half of the Metal5
tracks could cross a column straight, and the signals that the plan sends
across the columns on Metal5 (framer bus, error return, received sample,
lane sums, here also lane 0's SRAM write data and the pair) had to jog
between the lines. The global router's capacity counts each pad against its
own tile only, and so it saw three partly used tiles and not a comb.

Change: the SRAM grid's connection takes two rows of cuts
(``add_pdn_connect -max_rows 2``). A read of the new grid database shows the
Via4 array as 2 x 4 cuts with a Metal5 pad of 1.73 x 0.68 um, and the
Metal5 under the TopVia1 array 2.1 um tall: the closed share of each half
period falls to about 2.7 um. Every SRAM supply pin still reaches the grid
(the grid stage's own check, 0 pins open).

The driver band
---------------

The driver band's markers lie in the 50 um bins at x 350 to 400 um and y 850
to 1,000 um, which stood at 95 to 113% cell density after placement. The
basis column ends at y 726 um, and above it the core between the west band
(x 10 to 124 um) and the driver band (from x 285 um) was empty of cells. The
placement script mirrors a cell that leaves its band's span back across the
span's edge. The driver model's cells that the placer had put in that free
core were mirrored into the driver band, although no SRAM stood between
them and their band.

Change: a cell outside its span is mirrored only where an SRAM, with its
halo, lies between it and the span's edge. In the trial 1,364 cells stayed
where the placer put them and 6,278 were mirrored (7,642 before). The two
densest bins of the driver band left the list of the densest; the bins at x
400 to 450 um, y 200 to 450 um (97 to 106%, beside lane 0's history SRAM,
with no markers in that run) stay.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``af11a48`` second full run
     - Via rows (trial V)
     - Via rows and placement (trial W)
   * - placement after repair, clk_dsp
     - -0.046 ns, TNS -0.086 ns
     - same
     - -0.034 ns, TNS -0.042 ns
   * - after the tree, clk_dsp
     - -0.026 ns; hold +0.055 / +0.043 ns
     - same
     - -0.088 ns, TNS -0.238 ns; hold +0.059 / +0.050 ns
   * - global route overflow
     - 0
     - 0
     - 0
   * - global route, clk_dsp
     - -0.923 ns, TNS -31.2 ns; hold -0.006 / -0.068 ns
     - -0.897 ns, TNS -34.6 ns; hold -0.048 / -0.099 ns
     - -0.587 ns, TNS -19.6 ns; hold -0.023 / -0.000 ns

Both changes went into the next full run (commits ``7fd078d`` and
``e6b6b8e``), and the timing ECO stage was switched on for it (``0d953f4``).
