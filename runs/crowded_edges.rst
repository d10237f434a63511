Crowded band edges and the setup margin after the tree
======================================================

The full run at ``0d953f4`` (``via_rows_pass``) left 52 router markers, 46
of them in one 25 um bin of the driver band (x 395 to 420 um, y 255 to
295 um) at 97% cell density, and its driver model's multiplier read
-0.059 ns after the tree, -0.714 ns at global route (with the root-gate
buffer of ``clock_tree_fixes``) and -1.423 ns routed. The machine had been
replaced, so the stages were built again from the committed files at
``81be22e`` in a new build folder (8 threads); they gave the root-gate
trial's figures to the last digit (clk_dsp -0.714 ns, TNS -19.193 ns at
global route, no overflow).

Cause of the crowd
------------------

A density map of that build's global placement (25 um bins, cell area over
the free area of the bin, SRAMs taken out; a scratch script, not committed)
had 146 bins over 90%. The x profile of the driver band (x 285 to 447 um)
over the core height read 11 to 52% of cell area from x 280 to 400 um and
61, 65, 70 and 77% from x 400 to 440 um, and its 25 um bins at x 410 to
460 um stood at 99 to 100% from y 160 to 740 um. The placer pulls the
driver model's cells east, towards the lanes that take the model's output,
through lane 0's column; the mirror of ``placement_mirror`` puts them back
just inside the band's east edge, since most of them lie just beyond it.

Change (trial A, 6 threads)
---------------------------

After the mirror, each span is cut into strips of 10 rows (37.8 um). In a
strip, a pass from the east edge westwards gives each cell a share of the
strip's width equal to its area over 70% of the strip's height, and moves a
cell only where the cells before it already fill the strip up to it; a pass
from the west edge does the same eastwards. Cells keep their order in x,
and a strip whose cells stay below 70% keeps its placement. Legalization
follows as before (``STRIP_ROWS``, ``STRIP_DENSITY`` in ``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - Reading
     - ``81be22e``
     - trial A
   * - 25 um bins over 90%, after global placement
     - 146 (99 to 100% along the driver band's east edge)
     - 2 (the highest 94%, lane 2's band at its south edge; 5 over 85%, against 174)
   * - driver band x profile, x 400 to 440 um
     - 61, 65, 70, 77%
     - 58, 58, 64, 58%
   * - legalization of the band placement
     - average displacement 3.9 um, HPWL +9%
     - 2.7 um, HPWL +6%
   * - HPWL after the tree stage's legalization
     - 4,179,220 um
     - 4,081,398 um
   * - clk_dsp after the tree (placement parasitics)
     - -0.059 ns
     - +0.032 ns
   * - clk_dsp at global route
     - -0.714 ns, TNS -19.2 ns
     - -0.839 ns, TNS -29.7 ns
   * - hold at global route, fast
     - -0.010 ns
     - -0.129 ns (lane 2's history SRAM data pins)
   * - global route overflow
     - 0
     - 0

Setup margin after the tree (trial B, 8 threads)
------------------------------------------------

In both builds the worst paths at global route are the driver model's
multiplier, ``digits_1`` to ``sum_1`` and ``carry_1``: 21 stages, with the
``digits_1`` register driving 0.099 pF (0.75 ns) and ``nand3_1`` cells
driving 0.055 pF (0.70 ns). Global routing and then the routed wires cost
these paths 0.66 and 1.36 ns against the tree's estimate at ``0d953f4``,
and the routed ECO can only resize (``via_rows_pass``). So the setup repair
after the tree now keeps a margin of 0.3 ns (``TREE_SETUP_MARGIN`` in
``flow/route.mk``); hold repair and the ECO keep ``SETUP_MARGIN`` (0).

Trial B is trial A's change with that margin, built from global placement
on at 8 threads, which is the thread count of a full run, so its stages up
to global route are those of the next full run:

.. list-table::
   :header-rows: 1

   * - Reading
     - trial B
   * - clk_dsp after the tree (placement parasitics)
     - +0.220 ns (repair took 19 s)
   * - clk_dsp at global route
     - -0.410 ns, TNS -7.1 ns
   * - hold at global route
     - +0.008 ns slow, -0.083 ns fast
   * - 25 um bins over 90% at global route
     - 63 (252 in the build of ``81be22e``); the driver band still has bins
       at 98% at x 410 um, y 486 and 586 um, after repair and the tree
   * - global route overflow
     - 0
   * - cells, area at global route
     - 82,280, 1,029,416 um2 (82,280, 1,028,730 um2 before)

Both changes went into commit ``c89c396``, whose full run follows.
Detailed routing was not run in either trial: the full run is the test of
the crowd's change on the router's markers.
