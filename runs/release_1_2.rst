The release 1.2 build
=====================

``make signoff THREADS=8`` in a clean clone at ``1cb6652`` with an empty build
folder and the locked limits beside it (14 threads for detailed routing and
the ECO), no stage reused: 1 hour 43 minutes. Every stage reproduced trial
S3 of the repair layouts exactly (runs, layout of the repairs): -0.349 ns at
global route, -0.422 ns routed, ECO rounds -0.288, -0.232 and -0.396 ns, and
the ECO kept round 2. It is not signed off.

.. code-block:: text

   OPEN  slack        37 of 39 items passed
         setup/func/slow: -0.23025 ns, coef_rdata[16] to updated_word[29]; 12 of 10553 endpoints miss
         hold/func/fast:  -0.014895 ns, ram_write_data[21] to u_basis_ram A_DIN[21]; 1 endpoint
   FAIL  routing      4 of 9 items passed   57 of 50405 signal nets open, all clock nets
                                            (clknet_0_clk_root_gate, clknet_0_clk_dsp_regs, ...)
   FAIL  lvs          10 of 11 items passed 57 opens, the same nets
   FAIL  parasitics   0 of 3 items passed   the same 57 nets have no or partial parasitics
   FAIL  drc          3 of 7 items passed   M3.d 2, M4.b 1, M4.d 61, M5.d 43 (min. area and one spacing, on clock nets)
   FAIL  rebuilt      0 of 6 items passed   views/ still hold release 1.1's views
   FAIL  record       11 of 16 items passed runs/signoff.csv still holds release 1.1's figures
   PASS  bench 18 of 18, gatesim 24 of 24, coverage, mutants, equiv, rtl, structure,
         crossings, electrical, clocks, power, ir, grid, macros, antenna, goals and the rest
   figures: bench_cancel_db=15.6 synth_cells=50542 die_area_um2=2.2544e+06 cell_area_um2=8.0312e+05
            wire_length_um=3.2311e+06 power_mw=84.983 setup_slack_ns=-0.23025 hold_slack_ns=-0.014895
   SIGNOFF FAIL canastero_ec (not signed off): 24 passed; failed: routing, drc, lvs, parasitics, rebuilt, record; open: slack

Own checks: scan shift, four-state reset, floorplan and scan targets, reset
release (3 edges at most, 9 distribution flops, 5,061 flops checked, 4,436
tied off), utilization and the Liberty check (4.2 ps worst) passed; the
clock-tree check failed. Its figures on the sign-off parasitics: clk_dsp
insertion 1.861, 1.215 and 0.847 ns, skew 0.408, 0.268 and 0.198 ns at the
slow, typical and fast corners (the useful skew at ``sum_1`` and ``carry_1``
included), worst register clock slew 155.0 ps at the slow corner; the SRAM
clock pins at the fast corner came 0.022 ns early against a window that
starts at 0.037 ns, a miss.

Cause of the opens, as far as read
----------------------------------

The 57 open nets are clk_dsp tree nets, most of them the trunk with its wide
rule. Each ECO round routes the trunk afresh, because a trunk written by one
session and read by the next loses pin connections (runs, clk_dsp trunk). The
ECO now keeps its best round, here round 2, and the scan-end stage, which
made no change, routed no net again, so the trunk as written by round 2 was
read back as it stood. The routed database of round 2 itself was not checked
for opens, and the release 1.1 build, which read back its last round the same
way, had none, so the cause is not settled.

What was not run
----------------

- No fix of the opens, the hold miss or the SRAM window miss was tried.
- The views and ``runs/signoff.csv`` were not written again from this build.
- ``signoff run --release`` was not run.
