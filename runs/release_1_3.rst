The release 1.3 build
=====================

``make signoff THREADS=8`` in a clean clone at ``255f5b6`` with an empty build
folder and the locked limits beside it (14 threads for detailed routing and
the ECO), no stage reused: 2 hours 11 minutes, with a CI rehearsal beside it
at the start and trial E beside its last 35 minutes. Every stage reproduced
run C of the closure trials exactly (runs, closure trials after release
1.2), whose hand-off views and figures are the committed ``views/`` and
``runs/signoff.csv``. It is not signed off: clk_dsp setup misses at the slow
corner, which the pending list names.

.. code-block:: text

   6_cts     +0.181 ns      2 min 12 s (241 delay cells in front of SRAM pins alone)
   7_grt     -0.297 ns before the setup repair, -0.054 ns after it; overflow 0
   8_route   -0.285 ns      26 min 18 s; 0 router markers, antenna violations 140 -> 4
   ECO 1     -0.532 ns      19 min 16 s
   ECO 2     -0.551 ns      16 min 34 s
   ECO 3     -0.237 ns      17 min 1 s (kept); hold +0.118 slow, +0.052 fast
   scan end  175 nets rerouted for 1 antenna violation; 0 markers, 0 antenna violations

.. code-block:: text

   OPEN  slack        38 of 39 items passed
         setup/func/slow: -0.23606 ns, u_dsp.u_driver.u_multiplier.digits_1[1] to sum_1[8];
                          3 of 10553 endpoints miss, by 0.3693 ns in all
         hold/func/fast:  +0.051602 ns, lane 1 coef_b_wdata[3] to its coefficient SRAM's B_DIN[3]
         hold/shift/fast: +0.055222 ns, bus_in_data[3] to u_framer_in.out_data[3]
   PASS  routing      0 of 50365 signal nets open, 0 violations, 0 shorts, wire 3,229,196 um
   PASS  lvs          120901 instances, 50589 nets and 293 ports compared; 0 opens, 0 shorts
   PASS  drc          862 KLayout rules, 0 markers (density not checked)
   PASS  ir           VDD 0.237% (2.84 mV), VSS 0.319% (3.82 mV)
   PASS  power        85.38 mW on the bench workload, typical (clock 29.69, SRAMs 13.02)
   PASS  electrical   slow: worst slew 0.463 ns of 0.595 (lane 0 coefficient SRAM B_DIN[9]),
                      worst capacitance 58.67 fF of 64, fanout 6 of 8
   PASS  clocks       register clock slew 105.47 ps at the typical corner (at most 150)
   PASS  lock, rebuilt (6 of 6), design, size, structure, bench (18 of 18), placement, grid,
         antenna, equiv, coverage (99.70% lines, 99.54% branches), crossings, parasitics,
         corners, macros, constrained, exceptions, sdc, gatesim (24 of 24), rtl,
         mutants (29 of 30, 19 of 20 in control), goals, record (17 of 17)
   figures: bench_cancel_db=15.6 synth_cells=50542 die_area_um2=2.2544e+06 cell_area_um2=8.0263e+05
            wire_length_um=3.2292e+06 power_mw=85.38 setup_slack_ns=-0.23606 hold_slack_ns=0.051602
   SIGNOFF OPEN canastero_ec (not signed off): 30 passed; open: slack; not applicable: frozen, levels, faults

Own checks, all passed:

- scan shift on the final netlist: every chain returned its 1,038-bit
  pattern (chains of 1,021, 1,022, 1,021, 1,022, 138, 519, 149 and 169
  flops);
- clock tree on the sign-off run's parasitics: clk_dsp insertion 1.936,
  1.258 and 0.867 ns, skew 0.345, 0.213 and 0.143 ns at the slow, typical
  and fast corners; the SRAM clock pins 0.085, 0.075 and 0.060 ns early,
  inside windows of -0.032 to 2.098, -0.041 to 2.909 and 0.008 to
  1.764 ns; worst register clock slew 157.8 ps at the slow corner
  (``sum_1[19]``, behind a useful-skew buffer), 105.5 ps at the typical
  corner;
- four-state reset, and the four-lane ``cancel`` run (14.7 dB);
- floorplan and scan targets on the final database;
- reset release: 3 edges at most, 9 distribution flops, 5,061 flops checked,
  4,436 tied off;
- utilization: 53.21% of synthesized cells and macros, 61.12% placed;
- Liberty models: 280 ports at each corner, worst difference 4.0 ps.

What was not run
----------------

- ``signoff run --release`` was not run: with clk_dsp setup open it cannot
  pass.
- No ECO round beyond the flow's three was tried on this build.
