A clean route, and the sign-off corners' RC scale
==================================================

Full run at ``c89c396``
-----------------------

``make signoff`` in a clean clone with an empty build folder (8 threads, 14
for detailed routing), with the crowd and margin changes of
``crowded_edges``. It took 64 minutes from synthesis to the block's views:
11 to global route, 18 for detailed routing with its antenna repair, 8 for
the ECO, 25 for the sign-off command and 2 for the own checks and views.

Detailed routing went from 21,974 markers after the first round to 0 after
the ninth (21,974, 6,723, 6,371, 158, 33, 15, 15, 1, 0), in 13.5 minutes
against 81.7 at ``0d953f4``. The antenna check then found 130 nets, the
repair left 7, and its route ended at 0 markers again. The ECO (one round)
resized 37 cells, swapped 15 pin pairs and added 56 hold and 20 electrical
buffers; its reroute of 236 nets ended at 0 markers and its antenna repair
left 0 nets.

.. code-block:: text

   router violations: 0
   antenna violations after routing: 130
   antenna violations after repair: 7
   clk_dsp   setup WNS -0.731 TNS -9.910 ns (slow), hold WNS -0.008 ns (slow), -0.005 ns (fast)
   ...
   cells added or resized by the ECO: 110
   nets rerouted: 236
   router violations: 0
   clk_dsp   setup WNS -0.348 TNS -2.948 ns (slow), hold WNS 0.084 ns (slow), 0.036 ns (fast)

Sign-off (``signoff run signoff/canastero_ec.toml``, both modes):

.. code-block:: text

   SIGNOFF FAIL canastero_ec (not signed off): 21 passed; failed: routing, antenna, drc, lvs,
   record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

- routing: 0 of 80,742 nets open, 0 violations, 0 shorts, no signal above
  Metal5; antenna: 0 nets; DRC: 862 rules run, 0 markers; LVS: 0 opens,
  0 shorts. Each of these failed only on its item ``pending/*``: "nothing
  fails under the pending row ... remove the row".
- slack: setup -0.746 ns at the slow corner in func, 106 of 10,653
  endpoints, 21.14 ns in all (the driver model's multiplier,
  ``digits_1[10]`` to ``sum_1[22]``); typical +2.240 ns, fast +2.856 ns;
  hold met at every corner (+0.027 ns fast); shift met.
- clocks: clock-pin slew 166.76 ps at the typical corner on 5 framer stage 2
  registers (``u_framer_out.out_data[33]``), against 150.
- electrical: lane 0's history SRAM ``A_DOUT[12]`` and ``A_DOUT[11]`` drive
  67.15 and 65.53 fF at the slow corner against 64; slew and fanout met.
- record: setup slack and wire length differ from ``runs/signoff.csv``.
- IR drop 0.24% (VDD) and 0.219% (VSS); power 90.93 mW; the other groups
  pass.

The own checks all passed on the final database: clk_dsp insertion
2.099 ns at the slow corner (limit 2.7), skew 0.331 ns slow, SRAM clock pins
early by 0.187, 0.131 and 0.086 ns (planned 0.2 to 0.3), scan shift,
four-state reset, reset release, floorplan and scan targets, utilization.

Why sign-off read 0.4 ns more than the flow
-------------------------------------------

On the routed database the flow's reading of the worst path was -0.348 ns,
sign-off's -0.746 ns. In one OpenROAD session on the final database, the
path read +0.654 ns on placement estimates, -0.348 ns on the flow's own
extraction and -0.746 ns on sign-off's slow SPEF, exactly sign-off's figure,
so the timer agrees and the parasitics differ. Both extractions use the same
pattern rules (the kit's and the platform's files are identical), and
setting the cut resistances that sign-off sets changed nothing. The nets'
values are equal; sign-off's slow SPEF declares ``*C_UNIT 1.12 PF`` and its
fast one ``*C_UNIT 0.88 PF``: its slow corner takes the extracted
capacitance 12% above nominal (max RC) and its fast one 12% below (min RC).
The flow timed both corners on nominal parasitics.

The worst path's long net also shows the detours of the driver band: the
``o21ai_1`` at (322, 694) um drives one ``xnor2_1`` at (354, 452) um, 274 um
apart, over 488 um of routed wire (250 um on Metal4, 238 on Metal5), 97 fF
nominal, 109 fF at the slow corner, against 47.5 fF estimated at placement.
Over 3,968 sampled nets the extracted wire capacitance at the slow corner
was 1.13 times the placement estimate (1.12 to 1.17 in each size class).

Changes (commit ``faea8f1``)
----------------------------

- RC corners: the estimates take the platform's layer and wire capacitance
  times 1.12 at the slow corner and 0.88 at the fast one
  (``RC_SCALE_SLOW``, ``RC_SCALE_FAST``), and each extraction is read as a
  copy per corner whose capacitance unit carries the scale. On the final
  database of ``c89c396`` the flow's timer then read -0.746 ns, sign-off's
  figure, and the placement estimate +0.377 ns.
- ECO rounds: the one round repaired to +0.002 ns at its own reading and
  its reroute left -0.348 ns. The ECO now runs ``ECO_ROUNDS = 2`` sessions,
  each repairing on the extraction of the one before, with a setup margin of
  0.1 ns. One round with the corner scale on the routed database of
  ``c89c396`` (a scratch folder, 6 threads) read -1.109 ns before and
  -0.434 ns after (274 cells added or resized, 606 nets rerouted, 0 router
  markers, 22 antenna nets repaired to 0; route 623 s and antenna repair
  381 s).
- Far leaf buffers: the buf_16 of the framer stage 2 registers stood at x
  1,176 um, 750 um from its five registers. After the stray-sink step, a
  leaf buffer more than ``LEAF_DISTANCE`` (300 um) from the median of its
  registers moves to that median. In a 4-thread run of the new flow to the
  tree (a scratch folder), 37 leaf buffers moved (31 of clk_sys, 6 of the
  free-running clk_dsp registers), clk_dsp read +0.179 ns after the tree,
  and the clock-tree check passed on placement parasitics (clk_dsp skew
  0.436 ns and insertion 2.251 ns at the slow corner).

Full run at ``faea8f1``
-----------------------

``make signoff`` in a clean clone with an empty build folder (8 threads, 14
for routing and the ECO), 75 minutes from synthesis to the views: 10 to
global route, 21 for detailed routing with its antenna repair, 15 for the
two ECO rounds, 27 for the sign-off command, 2 for the own checks and views.
The slow corner now reads at max RC throughout:

.. code-block:: text

   4_place  clk_dsp   setup WNS -0.072 TNS -0.339 ns (slow)
   6_cts    far leaf buffers moved: 37
   6_cts    clk_dsp   setup WNS 0.179 TNS 0.000 ns (slow), hold WNS 0.066 ns (slow), 0.050 ns (fast)
   7_grt    global route overflow: 0
   7_grt    clk_dsp   setup WNS -0.584 TNS -21.875 ns (slow), hold WNS -0.038 ns (slow), -0.109 ns (fast)
   8_route  router violations: 0 (22,247 after the first of eight rounds)
   8_route  antenna violations after routing: 138, after repair: 4, router violations after antenna repair: 0
   8_route  clk_dsp   setup WNS -0.451 TNS -8.251 ns (slow), hold WNS -0.104 ns (slow), -0.040 ns (fast)
   ECO 1    141 cells added or resized, 312 nets rerouted, 0 router markers, 0 antenna nets
   ECO 1    clk_dsp   setup WNS -0.821 TNS -3.749 ns (slow), hold WNS 0.142 ns (slow), 0.022 ns (fast)
   ECO 2    21 cells added or resized, 42 nets rerouted, 0 router markers, 0 antenna nets
   ECO 2    clk_dsp   setup WNS -0.103 TNS -0.163 ns (slow), hold WNS 0.142 ns (slow), 0.052 ns (fast)

The first ECO round repaired to +0.048 ns at its reading and then read
-0.821 ns: a ``nand4_1`` at (325, 945) um drives four gates of the
multiplier at (423 to 437, 590 to 609) um, and the net was rerouted because
one of its loads was resized. The second round put a wire buffer on it.

Sign-off read exactly the flow's figure:

.. code-block:: text

   SIGNOFF FAIL canastero_ec (not signed off): 21 passed; failed: routing, antenna, drc, lvs,
   clocks, record; open: slack, electrical

- routing, antenna, DRC, LVS and now clocks failed only on their items
  ``pending/*``: nothing fails under those rows. The clock-pin slew that
  failed at ``c89c396`` passes.
- slack: setup -0.103 ns at the slow corner in func, 3 of 10,653
  endpoints, 0.163 ns in all (``digits_1[10]`` to ``sum_1[22]``, through the
  ``o21ai_1`` that drives 72 fF); hold +0.052 ns at the fast corner.
- electrical: the basis SRAM's ``B_DOUT[19]`` drives 96.56, 87.72 and
  78.99 fF at the slow, typical and fast corners against 64: its net runs to
  a buffer 205 um away (81 fF of wire at nominal). The flow's
  ``repair_design`` reported the pin and left it.
- own checks: clk_dsp insertion 2.149 ns and skew 0.345 ns at the slow
  corner; SRAM clock pins early by 0.188, 0.135 and 0.090 ns; scan shift,
  four-state reset, reset release, floorplan and scan targets and
  utilization (53.16%) pass. Power 91.20 mW, IR drop 0.239%.

Weak drivers in the ECO (commit ``f7a0c1f``)
--------------------------------------------

Neither item can be resized: ``o21ai_1`` is the kit's only size of that
gate, and an SRAM pin has none. Setup repair on the routed database cannot
buffer (``RSZ-0075``). Each ECO round now first finds, on every path under
the ECO's setup margin, the stages slower than 0.6 ns whose driver is not a
buffer, and every driver over its capacitance limit, and puts a ``buf_4``
beside the driver's output pin, which takes over the net's loads; the
round's repair, legalization and reroute follow. ``ECO_ROUNDS`` is 3, and
the ECO's settings moved from ``flow/drt.mk`` to ``flow/eco.mk``, so that a
change to them no longer routes the block again.

On the ECO output of ``faea8f1``, in scratch folders at 6 threads, a third
round with the slow-stage buffers alone (six drivers) read -0.103 ns before
and +0.075 ns after, hold +0.052 ns at the fast corner, 0 router markers and
0 antenna nets. The same round with the capacitance rule as well buffered
seven drivers, ``B_DOUT[19]`` among them (18 cells added or resized, 38 nets
rerouted): +0.073 ns, hold +0.052 ns, 0 router markers, 0 antenna nets, and
no pin over its capacitance limit at the flow's reading (``B_DOUT[19]`` now
drives 6.1 fF).

Run at ``f7a0c1f``
------------------

The clone of the ``faea8f1`` run was moved to ``f7a0c1f`` and ``make
signoff`` run again: by the stamps, detailed routing ran again (the ECO's
settings had been in ``flow/drt.mk``, one of its inputs) and gave the same
rounds and figures as at ``faea8f1``, and the ECO, the final stage, the
sign-off command, the own checks and the views followed:

.. code-block:: text

   ECO 1    weak drivers buffered: 22, cells added or resized: 178
   ECO 1    clk_dsp   setup WNS -0.339 TNS -2.812 ns (slow), hold WNS 0.131 ns (slow), 0.040 ns (fast)
   ECO 2    weak drivers buffered: 3, cells added or resized: 17, antenna violations 1, after repair 0
   ECO 2    clk_dsp   setup WNS 0.080 TNS 0.000 ns (slow), hold WNS 0.143 ns (slow), 0.053 ns (fast)
   ECO 3    weak drivers buffered: 0, cells added or resized: 2, nets rerouted: 8
   ECO 3    router violations: 0
   ECO 3    clk_dsp   setup WNS 0.101 TNS 0.000 ns (slow), hold WNS 0.143 ns (slow), 0.053 ns (fast)

The rounds took 8.5, 7.8 and 5.0 minutes on 14 threads. Sign-off read the
flow's figures again:

.. code-block:: text

   SIGNOFF FAIL canastero_ec (not signed off): 22 passed; failed: routing, antenna, drc, lvs,
   slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Each of the seven failed only on its item ``pending/*`` ("nothing fails
under the pending row ... remove the row"):

- slack: setup +0.101 ns at the slow corner in func (``u_clock.accepting``
  to ``u_dsp.u_pass.halt_count[15]``), +2.291 ns typical, +2.817 ns fast;
  hold +0.143, +0.123 and +0.053 ns (slow, typical, fast; the last into
  lane 2's coefficient SRAM ``B_DIN[3]``); shift met, hold +0.062 ns.
- electrical: worst slew 0.474 ns against 0.595 (lane 1's coefficient SRAM
  ``B_DIN[5]``), worst capacitance 60.9 fF against 64 (basis SRAM
  ``B_DOUT[29]``), fanout at most 8.
- clocks: clock-pin slew 66.4 ps at most at the typical corner.
- routing: 0 of 80,986 nets open, 0 violations, 0 shorts; antenna: 0 nets;
  DRC: 862 rules, 0 markers (density not checked); LVS: 0 opens, 0 shorts,
  166,957 instances, 81,223 nets and 293 ports compared.
- IR drop 0.181% (VDD) and 0.241% (VSS); power 91.22 mW.

The own checks passed: clk_dsp insertion 2.153, 1.414 and 0.982 ns and skew
0.348, 0.264 and 0.199 ns (slow, typical, fast), the other clocks' skew at
most 0.125 ns; SRAM clock pins early by 0.189, 0.136 and 0.090 ns (planned
0.2 to 0.3); scan shift (8 chains, 1,061 bits each), four-state reset, reset
release (3 cycles), the floorplan and scan targets, and utilization (53.16%
synthesized, 61.92% placed).

``signoff/pending`` was then cut to the three items of the project's own
that stay open (the SRAM clock pins' early arrival, the clk_dsp trunk and
the cell count), ``runs/signoff.csv`` was recorded again by the command
(``--only bench,size,placement,routing,power,slack,exceptions,constrained,record --record``:
8 passed), and the full sign-off run was repeated on the same GDS and
database.

The repeated run on the same GDS and database, with that list and that
file:

.. code-block:: text

   SIGNOFF PASS canastero_ec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock is not applicable there because the clone has no locked files
beside it; ``signoff lock`` in the project's own checkout reported
``LOCK PASS``.
