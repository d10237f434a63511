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

Placement in bands
------------------

The check's miss on lane 0 and the slack of -2.44 ns had one cause: the units
did not stay in their bands. In the seeded run, cells of the error unit sat
above the lane 0 column (``u_error._1431_`` at x 517 um, driving 116 fF into
``cancelled_q[15]``), and a fanout buffer of a lane 0 multiplier net sat in the
west band (``fanout3658`` at x 126 um). We ran global placement alone on the
same netlist (61,165 cells), without padding, and counted each unit's cells by
x. Lane 0's multiplier (7,208 cells) settled west of the column, the rest of the
lane east of it, and the driver model spread from x 300 to 1,100 um.

- Seeds are lost. Global placement first pulls every cell together (HPWL from
  3.2e7 to 1.6e6 um in 30 iterations, density penalty 1e-12) and only then
  spreads them, so the random seeds in the bands leave no trace.
- A column is no wall. The placer counts a macro as a bin filled to the target
  density, so an overfull band spills through it. Blockage strips above the
  columns, and starting from the bands with density penalties 125 to 12,500
  times the default, still left 3,743 multiplier cells of lane 0 west of the
  column.
- Region fences diverge. The placer charges every fixed instance of the core
  against each region:

::

   [INFO GPL-0015] Region area:                323054.676 um^2
   [INFO GPL-0017] Fixed instances area:       785914.618 um^2
   [INFO GPL-0019] Utilization:                   -41.379 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

- The padding of one site on each side raised the placer's cell area from
  871,012 to 1,135,233 um2 (GPL-0018), so it forced a target density of 0.72
  (GPL-0302) on a core planned for 53%.

The fix, in the floorplan and placement scripts:

- The floorplan stores the band spans in the database and no longer seeds.
  The strip above every column is blocked, so each column is a wall from the
  bottom of the core to its top.
- Placement runs free first (no padding, to an overflow of 0.2). Each unit's
  cells are then spread over its band by their rank in x and in y, a second
  placement starts from there (density penalty 0.1), the cells that it pushes
  over a band edge are put back on the edge (11,817 of 72,603), and the design
  is legalized. Spreading in x alone left clumps that legalization could not
  place (DPL-0036), and putting cells back after every stage of the second
  placement raised HPWL to 1.3e7 um.
- Timing repair works on the worst endpoints with 10 passes each and without
  the final sizing sweep. On the old settings the sweep ran for
  more than six minutes while the worst slack stayed at -3.04 ns, and a full
  repair stalled for more than 15 minutes. With ``-max_iterations`` set,
  ``repair_timing`` stopped on an assertion in the database journal in both
  placement runs that used it, so that option is not used.

Early cell sizing in ``repair_design`` (``set_opt_config
-set_early_sizing_cap_ratio 4``) resized 70 to 116 cells, as few as without
it (83), and was not kept. With ``-buffer_gain`` the command stopped with EST-0104. Timing-driven
placement runs with the scan flops: one pass at an overflow of 0.3 keeps its
repairs (72,572 um2 of buffers, +7.2%) and cut the violating endpoints to 172,
but it ended 2.2 ns worse than plain placement on the same netlist, so
``PLACE_TIMING_DRIVEN`` is 0.

On the retimed netlist the die grew to 1,992 x 1,328 um, and the grid stage
stopped:

::

   [WARNING PDN-0178] Remaining channel (1936.3200, 449.6000) - (1981.9200, 1183.3600) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The east band is 46 um wide. It held one regular VSS strap, and the VDD strap
added for the band landed 0.4 um from it. A band narrower than the strap pitch
now gets its own pair at 30% and 70% of its width in place of the regular
straps.

Results
-------

The RTL was being retimed while we worked, so each row names its netlist. The
first row is the trial run above, the second is on the 61,165-cell netlist in
separate sessions, and the next two are on a 72,603-cell netlist with the same
scripts apart from the setting named. All timing is pre-tree, setup at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - clk_dsp WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Cells, area (um2)
     - Utilization
     - Placement stage (4 threads)
   * - 61,172 cells: seeded, padded, worst path only (before)
     - lane 0 at x 454 um, miss
     - -2.442 / -353.2
     - -0.265 / -0.110
     - 65,534, 833,147
     - 57.7%
     - 9:04
   * - 61,165 cells: bands, early sizing, every endpoint, 10 passes
     - not run
     - -2.746 / -172.1
     - not run
     - not counted
     - not counted
     - about 9 min
   * - 72,603 cells: bands, worst half, timing-driven placement
     - not run
     - -3.025 / -48.5
     - -0.416 / -0.165
     - 81,530, 987,242
     - 59.1%
     - 7:06 in its steps
   * - 72,603 cells: bands, worst half
     - pass
     - -0.824 / -39.2
     - -0.426 / -0.160
     - 77,164, 947,814
     - 57.6%
     - 11:24
   * - 72,751 cells: bands, worst 20% (final, ``build/flow``)
     - pass
     - -1.467 / -102.7
     - -0.440 / -0.182
     - 77,310, 933,841
     - 57.7%
     - 13:26 (9:23 on 8 threads)

The final run took 11:04 on 8 threads from an empty folder (synthesis 1:24,
floorplan 0:11, grid 0:06, placement 9:23). With the function checks (about
5 minutes), the floorplan check, its failing case and the early sign-off
(about 1 minute), CI comes to about 18 minutes, inside the 20-minute aim but
not well inside it. On its netlist, repairing the worst half of the endpoints
gave -1.467 / -20.6 ns in 414 s of repair, against -1.467 / -102.7 ns in 219 s
for the worst 20%. ``doc/layout.png`` is written from the placed database by
``make layout``. The early sign-off on the final database gave SIGNOFF
PARTIAL with lock, constrained, exceptions and sdc passed and nothing failing.

Step times of the 72,603-cell run with the worst half repaired: free placement 55 s, bands and legalization 34 s,
``repair_design`` 196 s, ``repair_timing`` 322 s. Its worst clk_dsp paths:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
   * - -0.824
     - lane multiplier ``two_q`` to ``words_q``, through a flop driving 135 fF
       and two ``buf_1`` fanout buffers
   * - -0.747
     - lane multiplier ``one_q`` to ``words_q``
   * - -0.732
     - driver model ``coef_rdata`` to ``updated_word``

Not run or not met
------------------

- Hold is not repaired before the tree. The SRAM inputs miss it by 0.43 ns at
  the slow corner, as planned for the early SRAM clock.
- Timing repair covers the worst 20% of the endpoints, with 10 passes each
  and no final sizing sweep, to keep the stage inside the CI budget.
- The fanout trees that ``repair_design`` builds for the kit's fanout limit of
  8 are chains of ``buf_1`` (two to five deep). They remain on the worst paths.
- The scan chains are not stitched. Each scan flop holds its own output and
  every scan enable is on ``scan_en``.
- Signal routing was not run, so layers are judged by the router's setting, and
  routability of the bands was not checked.
- The clk_dsp target of -0.34 ns at placement is not met.
- 11,817 cells are moved back onto a band edge before legalization. The check
  judges the median of each lane's cells only, not every cell.
