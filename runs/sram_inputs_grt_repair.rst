Closure trials after release 1.2: SRAM input hold and setup repair on the global routes
=======================================================================================

Release 1.2 (``1cb6652``) missed clk_dsp setup by 0.230 ns at sign-off and
left 57 clock nets open after its scan-end stage. The trials below read the
causes on that layout and tried one change at a time. Every trial ran at 8
threads (14 for detailed routing and the ECO), from scratch copies of the
flow, so that each repeats exactly; figures are clk_dsp setup WNS at the
slow corner unless a line says otherwise.

What the release 1.2 layout showed
----------------------------------

- The worst routed path ran from a basis SRAM's read data capture flop
  (``coef_rdata[16]``, placed at about (470, 246) um) to the update adder of
  the driver model at y = 1,000 to 1,190 um: the update datapath sat 850 um
  from the basis SRAM's data pins (x = 282 um, y = 24 to 726 um). Of the
  path's 6.4 ns, 2.6 ns were fanout and wire (the flop's Q 211 fF, a buf_8
  184 fF, a buf_2 264 fF).
- Hold repair after the tree had put one delay cell (``hold5633``, 0.69 ns)
  in front of lane 1's ``coef_b_wdata[27]``, serving the SRAM's B_DIN pin and
  the scan input of the next flop together, so that the lane's Booth rows
  also sat behind it. The own clock-tree check's SRAM-window miss at the fast
  corner equals this SRAM input hold miss.

Trials
------

The changes of trials D, E and F are kept under ``runs/patches/``, outside
the flow: each applies with ``git apply`` to the commit that its section
names (``be3b8df`` for D, ``255f5b6`` for E and F).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (scratch copy of the flow)
     - 6_cts
     - 7_grt
     - Decision
   * - release 1.2
     - none (reference)
     - +0.090
     - -0.349
     -
   * - I
     - a buf_2 branch for each shared SRAM input at its first net back (302
       pins; 216 to 223 buffers)
     - -0.786 (-0.830 in a second run)
     - not run
     - rejected: the root nets grew (``coef_b_wdata[30]`` Q 0.218 pF, 1.36 ns slew)
   * - A
     - driver model stacked compactly: held terms 476.7 to 597.8 um,
       updated words 597.8 to 664.0 um, over the multiplier at 11.3 to
       476.7 um; SRAM inputs padded alone (272 delay cells)
     - +0.054
     - -0.382
     - rejected: the multiplier's ``digits_1`` to ``sum_1`` paths lengthened
   * - B
     - release 1.2 placement (placement and scan databases byte-equal to
       release 1.2's); SRAM inputs padded alone before hold repair (241
       delay cells on 238 + 3 pins)
     - +0.181
     - -0.297
     - kept (``flow/cts.tcl``, SRAM INPUT HOLD)
   * - B + probe
     - on B's global-route database: ``repair_timing -setup`` on the global
       routes, 13 s (93 violating endpoints; 32 buffers, 73 resizes, 37 pin
       swaps)
     - 
     - -0.054
     - kept (``flow/grt.tcl``); the hold repair tried there stopped with
       GRT-0232 on the SRAM abstracts and is not in the flow
   * - C
     - B with the committed global-route repair (``be3b8df``), from
       synthesis in a clean clone; a first try stopped in detailed routing
       when the machine was restarted, the second ran to the hand-off
     - +0.181
     - -0.054
     - routed -0.285; ECO rounds -0.532, -0.551, -0.237 (round 3 kept); see
       below

At global route after trial B, hold was -0.201 ns (slow) and -0.115 ns
(fast) at lane 0's coefficient SRAM pins; the flow repairs hold after the
tree only, so these are global-route estimates before detailed routing.
After the probe's repair the worst path was lane 0's ``one_i[1]`` to
``acc_rows_i[15]``, whose last ``xnor2_1`` drove 51 fF with 0.59 ns of slew.

The scan-end stage
------------------

Release 1.2's scan-end stage ran an antenna repair on the clock trunk read
back from the kept ECO round and left 57 clock nets open. The stage now
checks antennas first and reroutes only when a chain end moved or an antenna
violation stands; it then destroys the wires of the trunk's nets with their
non-default rule and of every touched net, and routes them afresh. On
release 1.2's kept ECO database it rerouted 175 nets with no router marker,
the antenna violation fell from 1 to 0, and ``signoff run --only routing``
passed six checks of six (wire 3.2343e6 um).

Run C after routing
-------------------

Detailed routing lost 0.23 ns against the global routes. The worst paths
started at the multiplier's multiplicand register ``a_held``, whose bits
reach every Booth row through a string of buffers, and ended at ``sum_1``
and ``carry_1``:

.. code-block:: text

   8_route  -0.285 ns  a_held[17] -> carry_1[13]   (TNS -1.271)
            a_held[17]/Q -> fanout1983 -> 1982 -> 1981 -> 1980 (buf_2): 1.24 ns to the first Booth select
   ECO 1    -0.532 ns  lane 0 coef_b_wdata[26] -> acc_rows_i[22]: the register's Q drives 0.236 pF,
                       a fanout buffer left 650 um away at y = 932 um
   ECO 2    -0.551 ns  a_held[18] -> sum_1[8]: sum_1[8] clocked 0.059 ns before a_held[18]
   ECO 3    -0.237 ns  (TNS -0.372), hold +0.118 slow, +0.052 fast: kept

On the routed database (8_route, slow corner, extracted parasitics), the
stage into ``a_held`` had 0.73 ns to spare (``a_held[3]``), the stage out of
``sum_1`` and ``carry_1`` 1.87 ns (``low_2[18]``), and hold into ``sum_1``
0.26 ns at the fast corner.

The sign-off command on run C (``signoff run --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,record``, with
an output folder of its own) gave setup -0.236 ns at the slow corner
(``digits_1[1]`` to ``sum_1[8]``, 3 of 10,553 endpoints, -0.369 ns in all),
hold +0.052 ns at the fast corner, routing 6 of 6 items passed, and the
figures now in ``runs/signoff.csv`` (cell area 802,629 um2, wire 3.2292e6 um,
85.38 mW). Its LEF, Liberty models and SDCs are the committed ``views/``.

Trial D: the multiplicand clocked one stage early
-------------------------------------------------

Trial D (``ed9ea11``, also ``runs/patches/trial_d_early_multiplicand.patch``) kept run C's placement and changed two things: the
tree stage moved the clock pins of ``a_held`` from their leaf net to the
leaf buffer's input net wherever that net stayed within the fanout limit of
8 (17 of 32 moved; the other 15 sat under nets that already had 8 loads),
and the global-route repair took a margin of 0.3 ns for the 0.23 ns that
run C lost in detailed routing.

.. code-block:: text

   6_cts    +0.181 ns
   7_grt    -0.290 ns before the repair, -0.030 ns after it (digits_1[4] -> sum_1[8])
   8_route  -0.347 ns  digits_1[13] -> carry_1[13]   (TNS -1.675)

The repair on the global routes stopped near the same figure with either
margin, and after routing the worst paths moved to the Booth digit register
``digits_1``, the stage's other high-fanout source, 0.06 ns worse than run
C. The run was stopped in its first ECO round so that the release build
could have the machine, and the change was withdrawn (``809eef8``).

Trial E: a second useful-skew stage
-----------------------------------

Trial E (a scratch copy of the flow at ``255f5b6``, not committed to the
flow; its change is ``runs/patches/trial_e_two_skew_buffers.patch``) kept run
C's placement and clocked ``sum_1`` and ``carry_1`` behind two ``buf_2`` in
series on each leaf instead of one (``SKEW_STAGES = 2``), since the stage
after them had 1.87 ns to spare and hold into them 0.26 ns at the fast
corner on run C's routed database. It ran after the release build, at low
priority beside its sign-off run.

.. code-block:: text

   6_cts    +0.181 ns  (65 clock pins behind 24 chains of 2 buffers)
   7_grt    -0.343 ns before the repair, -0.037 ns after it
   8_route  -0.473 ns  a_held[17] -> carry_1[13]   (TNS -1.984)
            capture clock 0.087 ns after the launch (run C: 0.013 ns)
            a_held[17]/Q -> fanout1983 (buf_2, 0.109 pF) -> fanout1982 -> ...

The capture clock came later as intended, but the routed wires of the
multiplicand's fanout string came out longer than in run C, and the path
lost more than the skew gained. The run was stopped after routing, before
its ECO rounds.

Trial F: buf_8 fanout trees behind the multiplier's source registers
---------------------------------------------------------------------

Trial F (a scratch copy of the flow at ``255f5b6``, not committed to the
flow; its change is ``runs/patches/trial_f_strong_fanout.patch``) kept run
C's placement and, in the tree stage after the design repair, made every
buffer of the fanout trees of ``a_held`` and ``digits_1`` a ``buf_8`` (148
buffers), since those strings of ``buf_2`` took 1.0 to 1.6 ns of the worst
paths. It ran to detailed routing, after the release build.

.. code-block:: text

   6_cts    +0.181 ns
   7_grt    -0.450 ns before the repair (phase[0] -> digits_1[22], the stage into the registers,
            now loaded by the buf_8 inputs), -0.097 ns after it (digits_2[4] -> sum_1[9])
   8_route  -0.440 ns  digits_1[13] -> sum_1[12]   (TNS -1.975); 1 router violation left
            digits_1[13]/Q -> fanout1903 (buf_8, 0.098 pF, 0.206 ns) -> nor2_2 -> fanout604 -> fanout603 (buf_2)

The first fanout stage became faster (0.206 against 0.348 ns in trial D),
but the Booth select decode behind it has its own strings of ``buf_2``, the
stage into the registers lost 0.15 ns to the larger input load, and the
routed path came out 0.16 ns worse than run C. The run was stopped after
routing.

What limits the stage
---------------------

Four layouts of the rounded terms (three in ``repair_layout`` and run C)
and trials D, E and F missed clk_dsp setup by 0.23 to 0.47 ns after routing,
always in the driver model's multiplier from ``digits_1`` or ``a_held`` through the
Booth select and six compressor levels to ``sum_1`` and ``carry_1``: about
26 cells, of which 1.0 to 1.6 ns is the fanout tree of the launching
register. The same stage read -0.054, -0.030, -0.037 and -0.097 ns at
global route in runs C, D, E and F and -0.285, -0.347, -0.473 and -0.440 ns
after detailed routing: the routed wires of the fanout strings of the
registers and of the Booth select decode decide the slack, and the global
routes do not predict them. Not tried: register duplication of
``digits_1`` and ``a_held`` in the RTL (the RTL changes only for the
repairs), a decode of the Booth selects duplicated per row group, and a
placement that puts the Booth rows beside the digit and multiplicand
registers.
