Placement: cells that cross a column are mirrored back
======================================================

The channel pass (``channel_pass``) reached global routing with no overflow
but clk_dsp at -2.445 ns (TNS -90.5 ns) at the slow corner, against -0.309 ns
after the tree. This record follows that loss to the placement and gives the
change that the next full run carries. All runs here are trials at 4 threads
in a folder of their own, from the grid database (``3_pdn``) of the run that
``make signoff`` started at commit ``7127ad1`` from an empty build folder;
the reference figures are that run's own stage reports. Timing is at the
slow corner (setup) and both corners (hold) with the flow's estimated
parasitics.

Cause
-----

The worst path at global route is lane 0's multiplier tree
(``u_tree_q``), at x 610 to 670 um and y 1,180 to 1,290 um, right in front of
the pin edge of lane 0's coefficient SRAM. Two of its single-fanout
``nand2_1`` nets drive 0.129 and 0.094 pF (1.018 and 0.735 ns). The first of
them spans 95 um of half-perimeter but its global route covers 1,001 um.

A count over all 80,304 routed nets of the global route (sum of the guide
boxes' long sides against the half-perimeter of the pins) found 247 nets
routed at more than three times their half-perimeter plus 100 um, 115 mm of
extra wire. 117 of them lie in the 200 um square at x 600 to 800 um, y 1,000
to 1,296 um (lane 0's mouth), 35 at lane 2's history SRAM mouth. The cell
density there, in 50 um bins, is 84 to 94%, against a band average of 53 to
58%.

The placement script places in two steps: a free global placement, then
each unit's cells spread over its band and placed again from there. The
second placement still lets cells through the SRAM columns, and the script
puts each one back on the edge of its band's span. A probe in the script
(trial only) counted 7,642 of 72,751 cells put back, by unit, direction and
distance:

.. list-table::
   :header-rows: 1

   * - Unit
     - Crossed
     - Mostly from
   * - lane 0
     - 1,710 west of x 608 um
     - the multiplier (``u_tree_q`` 1,123, ``u_multiplier`` 554), 200 um and more
   * - driver
     - 1,830 west of x 285 um
     - the driver model's multiplier (1,221), 150 to 200 um and more
   * - lane 2
     - 2,400 east of x 1,764 um
     - ``u_tree_i`` 669, ``u_multiplier`` 484, the lane's control 915
   * - lane 1
     - 790 east of x 1,325 um
     - its SRAM wrappers and control, into lane 2's band

Put on the edge, these cells stood in a line in front of the SRAM pin edges
(the span edges are the columns' halos), and legalization spread each line
into the dense strips that the global router then went around.

Two other readings were checked and ruled out. Turning lanes 1 and 2's SRAMs
to R270 in place of MXR90 (the pin edge stays west; only the pin order
along the edge flips) left the cells next to those SRAMs on the same side in
a free placement, so the pin side that the placer reads is not the cause.
Placing each group of abutting bands alone, with the other groups' cells
held and the core beside the group blocked, failed in the placer: with the
whole rest of the core blocked, ``GPL-0301`` (utilization 144%, since it adds
the held cells and the blockages under them), and with 250 um walls,
``GPL-0305`` (diverged, overflow held at 0.64 after the placer had raised
the target density to 0.89).

Change
------

A cell that crossed an edge of its span is mirrored about that edge, as far
inside as it had been outside (and no further than the far edge). The
mirrored cells keep their spread, so the band interior takes them and the
strip in front of the pin edge stays at the band's density.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Put on the edge (``7127ad1``)
     - Mirrored (trial)
   * - placement after repair, clk_dsp
     - -0.080 ns, TNS -0.087 ns, 77,326 cells
     - -0.046 ns, TNS -0.086 ns, 77,578 cells
   * - 50 um bins over 80% / over 100% after placement
     - 30 / 11 (up to 126%, at the lane 2 span's east edge)
     - 65 / 3 (up to 106%)
   * - after the tree, clk_dsp
     - -0.309 ns, TNS -2.411 ns; hold +0.043 / +0.053 ns
     - -0.026 ns, TNS -0.026 ns; hold +0.055 / +0.043 ns
   * - global route overflow
     - 0
     - 0
   * - nets at more than 3x half-perimeter + 100 um
     - 247, 115 mm extra
     - 138, 38 mm extra
   * - global route, clk_dsp
     - -2.445 ns, TNS -90.5 ns; hold +0.065 / +0.030 ns
     - -0.923 ns, TNS -31.2 ns; hold -0.006 / -0.068 ns

The worst setup path at global route is now the driver model's multiplier
(``digits_2[17]`` to ``sum_1[17]``, 28 stages), with 0.26 ns of clock skew
against it. The worst fast-corner hold is -0.068 ns. Its path was read in the
hold-margin trial below, where the worst was lane 2's history SRAM address
(``lane_hist_addr[21]`` to ``A_ADDR[5]``, -0.093 ns): the SRAM's hold time
is 0.467 ns at the fast corner and its clock there is not earlier than the
launching register's. These are for the ECO on the routed database.

One more trial raised the hold margin of the tree stage's repair from 0.05
to 0.1 ns: hold after the tree rose to +0.100 ns, but at global route it
was -0.093 ns (fast), worse than the -0.068 ns above, and setup fell to
-1.123 ns (TNS -35.2 ns). The margin
stays at 0.05 ns.

The denser bins after placement are more, but lower: the mirrored cells
raise the band interiors. Whether this routes in detail with fewer markers
is for the next full run.
