First synthesis: cell count and the choice of LANES
===================================================

The specification sets ``LANES`` from the first synthesis, to the value that
comes nearest 32,000 cells. Both values were synthesized from the same RTL
(commit 130fc51) with the project's own script (``make synth``, slow-corner
library, delay-oriented ABC script, Kogge-Stone adders), each in a folder of
its own:

::

   make synth OUT_DIR=.../lanes4 LANES=4
   make synth OUT_DIR=.../lanes3 LANES=3

Counts from ``1_synth_stat_nobuf.rpt`` (ABC's buffers left out, since the
floorplan stage removes them):

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Tie cells
     - Cells without ties
     - Flip-flops
     - Cell area (um2)
     - SRAMs, area (um2)
   * - 4
     - 75,110
     - 8,597
     - 66,513
     - 5,512
     - 885,410
     - 9, 679,290
   * - 3
     - 61,172
     - 6,899
     - 54,273
     - 4,619
     - 723,548
     - 7, 533,532

Three lanes come nearest 32,000, so ``LANES`` = 3 (384 taps at the same
rate), as the plan expected.

Both counts are well over the plan's 40,100 and 32,600. The plan assumed
about 1,500 cells for a 16 x 16 multiply. Here each lane's complex multiplier
is built from radix-4 Booth digits and a carry-save tree pipelined for the
6.78 ns clock, the delay-oriented mapping uses many two-input cells, and
every flip-flop without a reset needs a tie cell of its own for its reset
pin, because the kit has no flip-flop without one and limits fanout to 8.
The sign-off size check allows 1.5 times the planned 64,000 cells of the
limits, so both counts pass it. We list the gap to the specification's
figure as open.

Not run: an area-oriented mapping for comparison. Placement quality and
timing of these netlists are in ``trial_netlist.rst``.
