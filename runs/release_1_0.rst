The clean run for release 1.0
=============================

The release build: one ``make signoff`` at ``0c5cc40``
------------------------------------------------------

``make signoff THREADS=8`` in a clean clone at ``0c5cc40`` with an empty
build folder and the locked limits beside it (14 threads for detailed
routing and the ECO), no stage reused. It ran from 11:45 to 13:50 on a new
machine (2 hours 5 minutes): 16 minutes to global route, 32 in detailed
routing with its antenna repair, 35 in the three ECO rounds, 5 in the
scan-end stage, 8 for the hand-off set, 26 in the sign-off command and 4 in
the own checks. Every stage report gave the figures of the clean run at
``c04ba39`` and of the earlier release build below, and the scan-end stage
moved chain 5's end as there.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  crossings    12 of 12 items passed, 98 s
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed        (862 KLayout rules, 0 markers; density not checked)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... die_area_um2=2.6158e+06 ... wire_length_um=4.4376e+06 power_mw=90.638 period_ns=6.7817 setup_slack_ns=0.019544 hold_slack_ns=0.036306 timed_endpoints=22443 exceptions=16 excepted_endpoints=2276 ...
   SIGNOFF PASS canastero_ec: 31 passed; not applicable: frozen, levels, faults
   SCAN SHIFT PASS
   CLOCK TREE PASS: skew and insertion delay within the limits and the SRAM clock pins inside their window at every corner
   FOUR-STATE PASS
   check_floorplan: all passed
   RESET RELEASE PASS
   UTILIZATION PASS
   LIBERTY worst difference 1.4 ps (slow bus_in_data[35] hold)
   LIBERTY CHECK PASS

``runs/signoff.csv`` was written again from this build by ``signoff run
--record`` limited to the checks that give its figures, with an output
folder of its own; the layout picture was drawn again from its final
database by ``make layout``.

A first clean run at the same commit (09:44 to 11:48, in a folder without
the locked limits beside it) gave the same figures and verdicts, with
``lock`` not applicable: ``SIGNOFF PASS canastero_ec: 30 passed; not
applicable: lock, frozen, levels, faults``. With the locked limits then
copied beside that clone, ``signoff run --release`` on its build, in an
output folder of its own (``-j 4``), gave ``SIGNOFF PASS canastero_ec: 31
passed; not applicable: frozen, levels, faults`` with the release bars; its
DRC ran 590 rules (the kit's extra rules are left out of a release of over
10,000 cells), with no marker.

The earlier release build
-------------------------

What follows is the history before ``0c5cc40``: the clean run at
``c04ba39``, the scan-end stage added after it, and the build and release run
at ``533935c`` whose views and record the release build reproduced.

Clean run at ``c04ba39``
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a clean clone with an empty build folder (8 threads, 14
for detailed routing and the ECO), with the trunk rule (``clk_dsp_trunk``),
the clk_dsp pin inside the outline, the test-mode bench run and the hand-off
set. It took 2 hours 5 minutes from synthesis to the end of the own checks:
14 minutes to global route, 28 in detailed routing with its antenna repair,
33 in the three ECO rounds (15, 11 and 7), 11 for the hand-off set, 28 in
the sign-off command and 11 in the own checks. Every stage before the ECO
gave the same figures as the stopped run at ``71f39c4``.

.. code-block:: text

   clk_dsp   setup WNS -0.614 TNS -18.877 ns (slow), hold WNS -0.176 ns (slow), -0.113 ns (fast)   global route
   clk_dsp   setup WNS -0.644 TNS -8.550 ns (slow), hold WNS -0.121 ns (slow), -0.095 ns (fast)    routed, 0 markers
   clk_dsp   setup WNS -0.236 TNS -1.418 ns (slow), hold WNS 0.133 ns (slow), 0.016 ns (fast)     ECO round 1
   clk_dsp   setup WNS -0.027 TNS -0.036 ns (slow), hold WNS 0.204 ns (slow), 0.031 ns (fast)     ECO round 2
   clk_dsp   setup WNS 0.020 TNS 0.000 ns (slow), hold WNS 0.204 ns (slow), 0.051 ns (fast)       ECO round 3

Sign-off on that build:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 83 s
           fail synchroniser/u_fifo.wr_gray: u_fifo.rd_gray[0] to u_fifo.g_rd_gray_sync[0].u_sync.stages[0]: stage 3 of 4
           (u_fifo.g_rd_gray_sync[0].u_sync.stages[2]) must feed one flip-flop of its own clock and nothing else, and feeds
           scan_out[5], u_fifo.g_rd_gray_sync[0].u_sync.q
   FAIL  rebuilt      0 of 6 items passed
   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 2276, recorded as 2274 (within 0.02)
   SIGNOFF FAIL canastero_ec (not signed off): 27 passed; failed: crossings, rebuilt, record

Setup +0.020 ns (slow, func) and hold +0.036 ns passed, as did routing,
antennas, DRC, LVS, clocks, electrical, IR drop and the goals (die area
2,615,800 um2 against 2,616,000). ``rebuilt`` and ``record`` compared with
the views and figures of ``f7a0c1f``, as expected before they are renewed.
The own checks all passed on this build. The clock-tree check on the
sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - clk_dsp, slow / typical / fast
     - ``f7a0c1f``
     - ``c04ba39``, trunk rule
   * - insertion delay
     - 2.153 / 1.414 / 0.982 ns
     - 1.982 / 1.297 / 0.926 ns
   * - skew, SRAM clock pins included
     - 0.348 / 0.264 / 0.199 ns
     - 0.243 / 0.177 / 0.154 ns
   * - worst register clock-pin slew
     - 79.2 / 51.3 / 37.9 ps
     - 82.3 / 58.2 / 44.6 ps
   * - worst SRAM clock-pin slew
     - 282.6 / 215.7 / 169.6 ps
     - 306.7 / 240.2 / 191.7 ps
   * - SRAM clock pins early (E) and window
     - 0.189 in 0.046 to 2.324; 0.136 in -0.008 to 2.918; 0.090 in 0.037 to 1.773 ns
     - 0.125 in -0.078 to 2.069; 0.084 in -0.044 to 2.935; 0.051 in 0.000 to 1.786 ns

The Liberty check passed on this build's models: 280 ports at each corner,
worst difference 1.4 ps (``bus_in_data[35]`` hold, slow).

Chain 5's end
~~~~~~~~~~~~~

Stitching by location had put the third stage of a Gray pointer
synchronizer at the end of chain 5, so that stage drove ``scan_out[5]``
through its buffer besides its last stage. Stitching keeps only first stages
off a chain's end, and the floorplan and scan check judged only that. A new
stage after the ECO, ``8_2_scan_end``, moves any synchronizer stage but the
last off a chain's end by swapping it with the flop before it: three scan
connections change.

A first version routed only those three nets. The router's clean-up rerouted
other nets, one of which then broke the antenna rule, and a second version
with antenna repair passed the stage's own checks, but the sign-off routing
check found 79 trunk nets open and setup and hold missed (-0.024 and
-0.037 ns): as in the ECO rounds, trunk nets read back from an ECO's
database are not routed correctly in place. The stage now routes the trunk's
nets afresh, as each ECO round does.

The build at ``d4dd0ff``
~~~~~~~~~~~~~~~~~~~~~~~~

In a copy of the clean run's build folder, at ``d4dd0ff``, only the
scan-end stage and the stages after it ran again (``make final``, then
``make handoff``):

.. code-block:: text

   chain 5: u_fifo.g_rd_gray_sync[0].u_sync.q$_DFF_PN0_ now ends the chain, after u_fifo.g_rd_gray_sync[0].u_sync.stages[2]$_DFF_PN0_
   chain ends moved off synchronizer stages: 1
   nets rerouted: 189
   router violations: 0
   antenna violations: 0

The trunk's nets came out of their new route exactly as the third ECO round
had routed them: ``signoff run --record`` on that build gave the
same setup (+0.019544 ns), hold (+0.036306 ns), wire length and power as the
clean run, and its routing check found no open net. The views of ``make
handoff`` and the record were committed at ``533935c``. The own checks all
passed on that build: scan shift (8 chains, 1,061 bits each), four-state
reset, reset release (3 cycles), utilization (53.16%), the floorplan and scan
targets (chain 5 now ends on ``u_fifo.g_rd_gray_sync[0].u_sync.q``) and the
Liberty models (worst 1.4 ps).

The release run at ``533935c``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/canastero_ec.toml --release`` at ``533935c`` on that
build, with the locked limits beside the project (28 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  crossings    12 of 12 items passed, 83 s
   PASS  slack        39 of 39 items passed, 147 s
   PASS  routing      6 of 6 items passed, 281 s
   PASS  gatesim      22 of 22 items passed, 451 s
   PASS  lvs          11 of 11 items passed, 532 s
   PASS  drc          3 of 3 items passed, 547 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... die_area_um2=2.6158e+06 ... power_mw=90.638 period_ns=6.7817 setup_slack_ns=0.019544 hold_slack_ns=0.036306 ...
   SIGNOFF PASS canastero_ec: 31 passed; not applicable: frozen, levels, faults

The gate simulations include the stop-and-restart runs on the final
netlist. The clock-tree check on the release run's parasitics passed with
the same figures as on the clean run's (clk_dsp 1.982 ns, skew 0.243 ns at
the slow corner; the SRAM clock pins inside their window at every corner),
and the failing cases ``sram-window-bad``, ``liberty-check-bad``,
``handoff-sdc-bad`` and ``scan-check-bad`` failed on that build as
they must.

What was not done
-----------------

- ``signoff run --release`` ran on the first clean build at ``0c5cc40``,
  not on the release build itself; the two builds gave the same figures to
  the last digit in every stage report and in the sign-off run.
- Setup has 20 ps of margin and hold 36 ps. The ECO needed all three of its
  rounds to reach it. A compact placement of the driver model's multiplier
  was tried (``runs/driver_compact.rst``) and is not in the flow.
- The density rules were not checked, and the block carries no fill.
