The release 1.5 build
=====================

Release 1.5 lays out the RTL of release 1.4 with the timing ECO's useful skew
(runs, useful skew in the ECO). Its views and record come from that record's
second trial, the views run.

Release build
-------------

``make signoff THREADS=8`` in a clean clone at ``9816263`` with an empty build
folder and the locked limits beside it (14 threads for detailed routing and
the ECO), no stage reused: 2 hours 1 minute, with a CI rehearsal and the ``--release`` run beside it. Every stage reproduced release 1.4's
build up to detailed routing and the views run from there on (the same slack
at every stage, the same kept round), and the sign-off figures lie within the
bars of the committed ``runs/signoff.csv`` (record 17 of 17).

.. code-block:: text

   6_cts     +0.139 ns
   7_grt     -0.380 ns before the setup repair, -0.351 ns after it; overflow 0
   8_route   -0.234 ns; 1 router marker, antenna repair not run
   ECO 1     -0.444 ns        18 min 28 s; 2 markers, 11 antenna violations; 6 skew buffers, 5 registers moved
   ECO 2     -0.343 ns        11 min 28 s; 0 markers, 3 antenna violations; 1 skew buffer
   ECO 3     +0.118 ns        20 min 50 s (kept); 0 markers, 1 antenna violation; 3 skew buffers
   scan end  one chain end moved off a synchronizer stage; 0 markers, 0 antenna violations

.. code-block:: text

   PASS  slack        40 of 40 items passed
         setup/func/slow: +0.11805 ns, lane 2's coefficient SRAM A_DOUT[22] to ring_rdata[22]
                          (an estimate: the path starts at the SRAM's abstract view)
         setup/func/typ:  +2.3866 ns; setup/func/fast: +2.8831 ns
         hold/func/fast:  +0.048367 ns, bus_in_data[17] to u_framer_in.out_data[17]
         hold/func/typ:   +0.098422 ns; hold/func/slow: +0.088292 ns (basis SRAM A_DIN[24])
         hold/shift/fast: +0.048367 ns; recovery +1.9246 ns, removal +0.31792 ns at worst
   PASS  clocks       28 of 28; clock-pin slew 111.41 ps (typical, clk_sys); clk_dsp port skew 0.057 ns
   PASS  routing      0 of 50582 signal nets open, 0 violations, 0 shorts
   PASS  lvs          121149 instances, 50798 nets and 293 ports compared; 0 opens, 0 shorts
   PASS  drc          862 KLayout rules, 0 markers (density not checked)
   PASS  ir           VDD 0.21258 %, VSS 0.318 %
   PASS  power        85.76 mW on the workload, typical corner
   SIGNOFF PASS canastero_ec: 31 passed; not applicable: frozen, levels, faults

Own checks, all passed:

.. code-block:: text

   scan-shift     8 chains (1021, 1022, 1021, 1022, 143, 519, 149, 169 flops), 1038 bits returned
   clock-tree     clk_dsp skew 0.548 / 0.337 / 0.227 ns, insertion 2.190 / 1.418 / 0.975 ns;
                  SRAM clock pins early by 0.004 / 0.030 / 0.034 ns, inside their windows
   four-state     no control output unknown after reset
   bench-lanes    LANES = 4 cancellation 14.7 dB
   ring-take      366 trials passed
   check          floorplan and scan targets, all passed
   reset-release  3 edges at most, 5066 flops checked
   utilization    53.26% synthesized, 61.23% placed
   liberty-check  worst difference 1.5 ps

``signoff run --release`` on the same build, with its own ``--out`` and 6
cores beside the build's sign-off run, applies the release bars: ``SIGNOFF
PASS canastero_ec: 31 passed; not applicable: frozen, levels, faults``.
