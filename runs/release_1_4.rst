The release 1.4 build
=====================

Release 1.4 lays out the RTL with the responder's hold-off after a clk_dsp
reset (runs, ring answer words after a short clk_dsp reset) with the flow of
release 1.3 and a mended scan-end stage.

Views run
---------

The views run built the content of 7ff4dae from synthesis to the ECO with 8
threads (14 for detailed routing and the ECO):

.. code-block:: text

   2_floorplan  47,664 cells, 630,927 um2 by the LEF outlines; die 1,838.88 x 1,225.98 um (unchanged)
   6_cts     +0.139 ns
   7_grt     -0.380 ns before the setup repair, -0.351 ns after it (lane 1 tap register to its
             accumulator rows); overflow 0
   8_route   -0.234 ns; 1 router marker (a short between bus_mid_data[50] and bus_mid_valid on
             Metal5 over lane 2's coefficient SRAM), so the antenna repair was not run
   ECO 1     -0.444 ns, 1 router marker, 8 antenna violations
   ECO 2     -0.279 ns (kept), 0 markers, 1 antenna violation
   ECO 3     -0.281 ns, 0 markers, 0 antenna violations

Its scan-end stage did not end: chain 4 ended on eight synchronizer stages of
the pair FIFO's pointer synchronizers in a row, and the stage, which swapped
the last flop with the one before it until the chain ended on no
synchronizer stage, swapped two of them back and forth (15 million report
lines before it was stopped). At 8b40009 the nearest flop that is no
synchronizer stage moves to the chain's end in one step; the run went on from
the ECO's database (the stages before it were unchanged by content):

.. code-block:: text

   chain 4: u_fifo.rd_bin[0]$_DFFE_PN0P_ now ends the chain, after
            u_fifo.g_wr_gray_sync[0].u_sync.stages[1]$_DFF_PN0_ (8 synchronizer stages passed)
   scan end  181 nets rerouted for 1 antenna violation; 0 markers, 0 antenna violations

``make handoff`` and ``signoff run --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,record`` on
that database wrote ``views/`` and ``runs/signoff.csv`` (d3aa88f): setup
-0.28654 ns (func, slow, ``a_held[19]`` to ``sum_1[8]``, 6 of 10,568
endpoints, -0.7304 ns in all), hold +0.048086 ns (fast), cell area 804,850
um2, wire 3,238,630 um, 85.68 mW.

Release build
-------------

``make signoff THREADS=8`` in a clean clone at ``d3aa88f`` with an empty build
folder and the locked limits beside it (14 threads for detailed routing and
the ECO), no stage reused: 1 hour 38 minutes. Every stage reproduced the views
run exactly (the same slack at every stage, the same kept round, the same
chain end), and the sign-off figures equal the committed ``runs/signoff.csv``
(record 17 of 17). It is not signed off: clk_dsp setup misses at the slow
corner, which the pending list names.

.. code-block:: text

   6_cts     +0.139 ns        2 min 32 s
   7_grt     -0.380 ns before the setup repair, -0.351 ns after it; overflow 0
   8_route   -0.234 ns        14 min 45 s; 1 router marker, antenna repair not run
   ECO 1     -0.444 ns        17 min 23 s; 1 marker, 8 antenna violations
   ECO 2     -0.279 ns        11 min 12 s (kept); 0 markers, 1 antenna violation
   ECO 3     -0.281 ns        10 min 17 s; 0 markers, 0 antenna violations
   scan end  chain 4 ends on u_fifo.rd_bin[0] (8 synchronizer stages passed);
             181 nets rerouted; 0 markers, 0 antenna violations

.. code-block:: text

   OPEN  slack        38 of 39 items passed
         setup/func/slow: -0.28654 ns, u_dsp.u_driver.u_multiplier.a_held[19] to sum_1[8];
                          6 of 10568 endpoints miss, by 0.7304 ns in all
         setup/func/typ:  +2.4387 ns; setup/func/fast: +3.3192 ns
         hold/func/fast:  +0.048086 ns, bus_in_data[17] to u_framer_in.out_data[17]
         hold/func/typ:   +0.098371 ns; hold/func/slow: +0.08891 ns (basis SRAM A_DIN[24])
         hold/shift/fast: +0.048086 ns; recovery +1.922 ns, removal +0.317 ns at worst
   PASS  routing      0 of 50566 signal nets open, 0 violations, 0 shorts, wire 3,238,630 um
   PASS  lvs          121156 instances, 50782 nets and 293 ports compared; 0 opens, 0 shorts
   PASS  drc          862 KLayout rules, 0 markers (density not checked)
   PASS  ir           VDD 0.214% (2.57 mV), VSS 0.320% (3.84 mV)
   PASS  power        85.68 mW on the bench workload, typical
   PASS  electrical   slow: worst slew 0.436 ns of 0.595 (lane 1 coefficient SRAM B_DIN[19]),
                      worst capacitance 61.42 fF of 64, fanout 8 of 8
   PASS  clocks       register clock slew 110.77 ps at the typical corner (at most 150)
   PASS  lock, rebuilt (6 of 6), design, size, structure, bench (18 of 18), placement, grid,
         antenna, equiv, coverage (99.70% lines, 99.54% branches), crossings, parasitics,
         corners, macros, constrained, exceptions, sdc, gatesim (24 of 24), rtl,
         mutants (29 of 30, 19 of 20 in control), goals, record (17 of 17)
   figures: bench_cancel_db=15.6 synth_cells=50702 die_area_um2=2.2544e+06 cell_area_um2=8.0485e+05
            wire_length_um=3.2386e+06 power_mw=85.68 setup_slack_ns=-0.28654 hold_slack_ns=0.048086
   SIGNOFF OPEN canastero_ec (not signed off): 30 passed; open: slack; not applicable: frozen, levels, faults

Own checks, all passed:

- scan shift on the final netlist: every chain returned its 1,038-bit
  pattern (chains of 1,021, 1,022, 1,021, 1,022, 143, 519, 149 and 169
  flops);
- clock tree on the sign-off run's parasitics: clk_dsp insertion 1.959,
  1.286 and 0.897 ns, skew 0.346, 0.221 and 0.150 ns at the slow, typical
  and fast corners; the SRAM clock pins -0.001, 0.025 and 0.029 ns early,
  inside windows of -0.080 to 1.512, -0.084 to 2.910 and -0.021 to
  1.793 ns; worst register clock slew 145.4 ps at the slow corner (clk_sys),
  127.9 ps on clk_dsp;
- four-state reset, the four-lane ``cancel`` run (14.7 dB) and the ring
  answer bench (366 trials, 264 done, 102 refused);
- floorplan and scan targets on the final database;
- reset release: 3 edges at most, 9 distribution flops, 5,066 flops checked,
  4,436 tied off;
- utilization: 53.26% of synthesized cells and macros, 61.22% placed;
- Liberty models: 280 ports at each corner, worst difference 1.5 ps.

The final database holds 52,413 standard cells besides fill and taps
(counted on ``9_final.odb``).

What was not run
----------------

- ``signoff run --release`` was not run: with clk_dsp setup open it cannot
  pass.
- No new closure trial was run for this release; the flow is that of release
  1.3 with the scan-end stage mended.
