Placed clk_dsp timing: repair of the fanout trees
=================================================

The trial placement missed clk_dsp setup at the slow corner by 1.467 ns
(TNS -102.7 ns) before the clock tree, against the target of -0.34 ns. Two
attempts had gone before: the retimed RTL and the placement in unit bands
(``trial_netlist``). This record is the third attempt, on the repair after
placement. Placement is now two stages: ``flow/place.tcl`` (global placement in
the bands and legalization, ``4_1_place.odb``) and ``flow/resize.tcl``
(electrical and timing repair, ``4_place.odb``), so every repair trial starts
from the same legal placement.

Cause
-----

Most failing classes were high-fanout operand and control nets, not logic
depth. ``repair_design`` built their fanout trees from ``sg13g2_buf_1``, four
to six deep, at 0.37 to 0.80 ns a stage:

::

   ^ u_dsp.g_lane[0].u_lane.coef_b_wdata[31]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.301
   ^ fanout4278/X (sg13g2_buf_1)                                               0.568
   ^ wire4279/X (sg13g2_buf_8)                                                 0.819
   ^ fanout4277/X (sg13g2_buf_4)                                               1.416
   v u_dsp.g_lane[0].u_lane.u_multiplier._4324_/Y (sg13g2_inv_8)              1.563
   v fanout1747/X (sg13g2_buf_1)                                               1.945

``u_fifo.rd_bin[0]`` passed five ``buf_1`` in a row before fanning out over
the west band (2.8 ns to the head multiplexer), and lane 0's Booth digit flops
``one_q``, ``two_q`` at y 530 um drive selects up to y 1,100 um. The bounded
``repair_timing`` (10 passes on the worst 20% of endpoints) never rebuilt
these trees.

Trials
------

Each trial started from the same ``4_1_place.odb`` at commit ``925028f``
plus the stage split, on 4 threads. Figures are clk_dsp at the slow corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS / TNS (ns)
     - Cells, area (um2)
     - Repair time (s)
     - Worst class after it
   * - as before
     - -1.467 / -102.7
     - 77,310, 933,841
     - 258 + 320
     - lane tap operand to ``words_q``
   * - ``repair_design -buffer_gain 4``
     - stopped (EST-0104)
     - 
     - 403
     - 
   * - no ``buf_1`` in repair
     - -0.643 / -18.8
     - 77,339, 945,168
     - 255 + 112
     - lane ``two_q`` to ``words_q``
   * - no ``buf_1`` or ``buf_2``
     - stopped, -7.23 after ``repair_design``
     - +5.6% area
     - 
     - 1x drivers overloaded by buf_4 trees
   * - no ``buf_1``, every endpoint
     - -0.646 / -6.2
     - 77,343, 944,994
     - 308 + 190
     - lane ``two_q`` to ``words_q``
   * - same with a 0.75 ns transition limit
     - stopped after 19.7 min in ``repair_design``
     - 
     - 
     - 
   * - same plus a WNS round, one legalization at the end
     - -0.364 / -4.1
     - 77,354, 945,204
     - 268 + 164
     - driver ``phase`` to ``digits_2``
   * - **same plus a WNS round after legalization (kept)**
     - **-0.154 / -0.46**
     - 77,351, 945,335
     - 268 + 192
     - driver multiplier ``digits_2`` to ``sum_1``

The kept recipe:

- ``sg13g2_buf_1`` is never used by repair (``REPAIR_DONT_USE``), so fanout
  trees start at ``buf_2``. With that change alone the violating endpoints
  after ``repair_design`` fell from 800 to 308.
- ``repair_timing`` works on every violating endpoint (``REPAIR_TNS`` = 100)
  with 10 passes each, and the design is legalized.
- A second round works on the worst path alone (``-phases WNS``, 100
  passes), after legalization. Cells that the first round inserts at the top
  of lane 0 move up to 100 um when legalized, so the worst path ended 0.2 ns
  worse when both rounds shared one legalization.

``make place`` reproduced the kept trial exactly on 8 threads:

::

   standard cells: 77351, area 945335 um2
   utilization of placed cells and macros: 58.2%
   clk_dsp   setup WNS -0.154 TNS -0.464 ns (slow), hold WNS -0.440 ns (slow), -0.182 ns (fast)
   clk_conv  setup WNS 5.105 TNS 0.000 ns (slow), hold WNS 0.338 ns (slow), 0.109 ns (fast)
   clk_sys   setup WNS 3.811 TNS 0.000 ns (slow), hold WNS 0.202 ns (slow), 0.052 ns (fast)
   clk_ring  setup WNS 5.363 TNS 0.000 ns (slow), hold WNS 0.329 ns (slow), 0.098 ns (fast)

The target of -0.34 ns is met, with 1.2% more cell area. Hold before the tree
is unchanged and is repaired after the tree.

Not kept
--------

- ``-buffer_gain`` is an alias of ``-pre_placement`` in this OpenROAD and
  stopped on the placed design. ``-phases STARTPOINT_FANOUT`` crashed.
  Rebuffering the 77 worst startpoints (``rsz::fully_rebuffer``) made the
  operand path worse (-4.05 ns). A second WNS round made it worse (-0.264 ns).
- An RTL change was tried beside the flow trials, on the old repair: two
  carry-save levels moved from the lane multiply stage into the accumulate
  stage, one Booth digit copy per product, a second capture flop for the
  driver's coefficient update, a registered FIFO head, and driver decodes
  registered a cycle early. Every bench run passed with identical logs, and
  mutants and coverage were unchanged, but clk_dsp came to -0.902 ns on the
  old repair, the cells rose by 6.5% to 77,520, and the basis SRAM capture
  flops lost 0.72 ns (placement moved both copies away from the pins). Since
  the repair alone met the target on the unchanged RTL, the RTL change was
  not merged.

Open
----

- The remaining worst paths are the driver model's multiplier
  (``digits_2`` to ``sum_1``, ``carry_1``) and the lane Booth digits. Hold is
  not judged here.
- Place spreads each unit over the full core height, which stretches the
  4-entry FIFO over 1,200 um and crowds the top of lane 0, where legalization
  loses 0.15 ns.
