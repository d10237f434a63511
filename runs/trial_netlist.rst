Trial netlist: first synthesis and placement
============================================

The RTL with ``LANES`` = 3 was synthesized, counted and taken through
floorplan, power grid and placement by ``make place``, with the functional SDC
and both corners loaded. Timing is before the clock tree: ideal clocks, the
setup skew allowance in the uncertainty, 5% derates, slow corner for setup.
Hold is reported, not repaired. SRAM figures come from the kit's abstract
views and their slow and fast Liberty.

Cell count
----------

The specification plans 32,600 cells for three lanes. The RTL changed while
it was synthesized, so each count names its snapshot. Counts are from Yosys
without ABC's buffers, and include the 7 SRAMs and the tie cells.

.. list-table::
   :header-rows: 1

   * - RTL snapshot
     - Cells
     - Area (um2), cells + SRAMs
     - Flops
     - Tie cells
   * - first complete set, mapped per module
     - 47,603
     - 640,531 + 533,532
     - 4,694
     - 5,302
   * - carry-save multipliers, first version
     - 81,475
     - 879,723 + 533,532
     - 4,615
     - 8,534
   * - carry-save multipliers, first placement
     - 59,794
     - 715,462 + 533,532
     - 4,618
     -
   * - latest, Kogge-Stone adders, placed below
     - 61,172
     - 723,548 + 533,532
     - 4,619
     - 6,899

A tie cell drives one constant pin, since the kit limits fanout to 8. Most
are tie-highs on the reset pin of flops without a reset, and the SRAM
wrappers' BIST and mask tie-offs.

First placement
---------------

The third snapshot gave a die of 1,907 x 1,271 um (core 1,887 x 1,247 um at
53.1%), with the lane columns stacked. ``make place`` took 13 minutes on 4
threads (synthesis 1:27, floorplan 0:11, grid 0:07, placement 11:20). The
grid stage found every SRAM supply pin on a via and both nets connected. The
placement check flagged two faults of the placement itself:

::

   MISS u_dsp.g_lane[0].u_lane.u_coef_ram.u_sram: pin edge east, but its logic lies at x 374 um, outside the band from 598 to 1284 um
   MISS u_dsp.u_driver.u_basis_ram.u_sram: pin edge east, but its logic lies at x 648 um, outside the band from 279 to 461 um

Started from the centre, global placement had swapped the driver model and
lane 0 across the lane 0 column. Region constraints on the bands stopped
global placement (``GPL-0305 RePlAce diverged``, after target densities of
-0.25 to -0.53 in the regions). The floorplan now seeds every cell at a random
spot in its unit's band and placement starts from there. That put the driver
model back in its band, but lane 0 still settles west of its column:

::

   MISS u_dsp.g_lane[0].u_lane.u_coef_ram.u_sram: pin edge east, but its logic lies at x 454 um, outside the band from 609 to 1292 um

The worst clk_dsp path of the first placement was the final carry-propagate
add of the lane multiplier, mapped as a 32-bit ripple carry (9.50 ns against
5.73 ns required). Synthesis now maps adders with Yosys's Kogge-Stone carry
tree, which cost 1,763 cells and 1.7% of cell area on the same RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_dsp WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Other clocks, WNS (ns)
     - Cells after repair
   * - first placement (59,794 cells)
     - -3.775 / -378.1
     - -0.420 / -0.160
     - conv 5.59, sys 3.19, ring 5.68
     - 64,074 (823,297 um2)
   * - seeded, Kogge-Stone (61,172 cells)
     - -2.442 / -353.2
     - -0.265 / -0.110
     - conv 5.83, sys 3.09, ring 5.54
     - 65,534 (833,147 um2)

The last run took 11 minutes on 4 threads (synthesis 1:33, floorplan 0:13,
grid 0:07, placement 9:04). Its failing clk_dsp paths, grouped by registers:

.. list-table::
   :header-rows: 1

   * - Worst (ns)
     - Endpoints
     - Path
   * - -2.44
     - 2
     - error unit ``transport_q``, ``rows_i`` through the carry-save tree to
       ``cancelled_q``, ``cancelled_i`` (subtract and saturate in the same cycle)
   * - -2.40
     - 61 a lane
     - lane multiplier ``one_i`` to ``carry_i``, ``sum_i``
   * - -2.30
     - 56 a lane
     - lane multiplier ``sum_i``, ``carry_i``, ``sum_q`` to ``product_i``,
       ``product_q`` (final add)
   * - -1.67
     - 8
     - ``u_fifo.rd_bin`` through the FIFO head and pass control to
       ``u_dsp.u_driver.phase``
   * - -1.36
     - 63
     - ``u_dsp.u_pass.rx_full`` to ``u_clock.ring_rdata``, ``coef_wdata``
   * - -1.36
     - 5
     - error unit ``difference_q`` to ``err``

Not run or not met
------------------

- Hold is not repaired before the tree. The SRAM inputs miss it by 0.42 ns at
  the slow corner, as planned for the early SRAM clock.
- Timing repair works on the worst path only (``REPAIR_TNS`` = 0), to keep the
  stage inside the CI budget.
- The scan chains are not stitched. Each scan flop holds its own output and
  every scan enable is on ``scan_en``.
- Signal routing was not run, so layers are judged by the router's setting.
- The clk_dsp target of -0.34 ns at placement is not met (-2.442 ns).
- Lane 0's logic is not in its band (the check's miss above).
