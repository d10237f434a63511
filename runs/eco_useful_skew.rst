Useful skew in the ECO
======================

Release 1.4 missed clk_dsp setup at the slow corner by 0.287 ns at sign-off,
on 6 of 10,568 endpoints: the driver model's multiplier from ``a_held`` and
``digits_1`` to ``sum_1`` and ``carry_1``, and lane 1's tap register to its
accumulator rows (runs, the release 1.4 build). Its ECO rounds moved the
worst slack by 0.2 to 0.5 ns on nets they did not aim at, while the stage
after the failing registers had 1.1 to 4.7 ns to spare and the registers that
launched the failing paths had 0.3 to 0.9 ns at their own inputs. The ECO now
moves clock edges on the endpoints that its repair leaves under the margin
(``flow/eco_skew.tcl``, between the setup and the hold repair of each round):
a later capture clock by a buffer at the register, an earlier launch clock by
moving the launching register to the tree net above the leaves, and, with the
spread binding, a later clock on the earliest sink. Every move keeps the
clk_dsp sinks' spread within 0.55 ns (the specification's skew limit is 0.6
ns) and is undone if it does not better the endpoint or takes the other side's
margin. Registers on port paths are left alone.

Reading on the database of release 1.4
--------------------------------------

The step alone, on the kept ECO round of release 1.4 with its extracted
parasitics, without the repair or routing. The first two readings came from
scratch scripts on the versions of the step named, which are not kept; the
third is ``SKEW_STAGE=8_1_eco make run-script
SCRIPT=scripts/eco_skew_reading.tcl`` on a copy of that folder, with the
committed step and settings:

.. code-block:: text

   first version (de0949e), new nets timed without wire:
     19 buffers, 9 registers moved, worst slack -0.279 -> +0.020 ns, spread 0.496 ns derated
   legalization at once and a wire on each new net, reach 100 um:
     17 buffers, 4 registers moved, worst slack -0.279 -> -0.058 ns
     (sum_1[7] from a_held[17], which found no tree net within 100 um)
   the same with a reach of 150 um (d2ff895, scripts/eco_skew_reading.tcl):
     17 buffers, 9 registers moved, worst slack -0.279 -> -0.011 ns, sinks from 1.705 to 2.260 ns

First trial (de0949e)
---------------------

The release 1.4 build folder from detailed routing on, the ECO redone. Round 1
put 9 buffers on 6 registers, each set on its register's place; its reroute
read -0.446 ns (lane 2's tap register through a hold buffer to its
accumulator rows, as in release 1.4's first round). At the start of round 2
the extraction gave the clk_dsp sinks a spread of 0.703 ns derated (0.67 ns
without derates) where round 1 had read 0.564: the legalizer had put the
buffers 50 to 120 um from their registers in the multiplier's compact block,
and two of their nets, routed at 1.4 and 1.8 times their half-perimeter,
carried 21 and 30 fF that the timer had not seen (``sum_1[7]`` at 2.428 ns
behind two buffers of 0.19 ns each). The run was stopped in round 2, since
the spread broke the skew limit.

Second trial (d2ff895)
----------------------

Each new buffer is legalized at once with the unchanged cells locked, and its
net is timed with a wire capacitance of 1.6 times its half-perimeter on the
flow's clock wire at the slow corner's scale; a spread over the limit at a
round's start takes out the ECO buffer before the latest sink; the reach for
launch moves is 150 um.

.. code-block:: text

   ECO 1   after repair: 6 buffers on 6 registers, 5 registers moved to nets above the leaves
           (4 of them lose the trunk rule); spread 0.482 ns derated predicted
           reroute: -0.444 ns, 2 router markers, 11 antenna violations         15 min 6 s
   ECO 2   spread 0.482 ns derated at the start (the extraction agreed with the prediction)
           after repair: 1 buffer; reroute: -0.343 ns (a_held[19] to sum_1[8]),
           0 markers, 3 antenna violations                                      11 min 8 s
   ECO 3   after repair: 3 buffers on sum_1[8] and carry_1[9]; reroute: +0.118 ns,
           hold +0.054 ns (fast), 0 markers, 1 antenna violation (kept)        20 min 10 s

The second round shows the ECO's old fault once more: after its repair only
one endpoint was under the margin of 0.1 ns, and its reroute left
``sum_1[8]`` at -0.343 ns. The third round's buffers on that register do not
depend on the data nets' routes, and the round kept +0.118 ns.

After the ECO the scan-end stage moved one chain end off a synchronizer
stage, and ``make signoff`` ran on the result (the views run of release
1.5). The sign-off command gave ``SIGNOFF FAIL`` on two checks, each for a
reason outside the design: ``slack`` passed all 39 timing items and failed
only because nothing failed under the pending row of clk_dsp setup any
more (the command asks for the row to be removed), and ``rebuilt`` because
the committed views were release 1.4's. Every own check passed.

.. code-block:: text

   setup/func/slow  +0.11805 ns  lane 2's coefficient SRAM A_DOUT[22] to ring_rdata[22]
                                 (the read path of an SRAM's abstract view: an estimate)
   setup/func/typ   +2.3866 ns (canc_data[0] output); setup/func/fast +2.8831 ns
   hold/func/fast   +0.048367 ns  bus_in_data[17] to u_framer_in.out_data[17]
   hold/func/slow   +0.088292 ns  basis SRAM A_DIN[24]; shift hold +0.048367 ns (fast)
   clocks           port skew within the bars (clk_dsp 0.057 ns of 0.5, typical);
                    clock-pin slew 111.41 ps (typical, clk_sys)
   make clock-tree  clk_dsp skew 0.548 / 0.337 / 0.227 ns, insertion 2.190 / 1.418 / 0.975 ns
                    (slow / typical / fast); SRAM clock pins early by 0.004, 0.030, 0.034 ns,
                    inside their windows
   final database   52,433 cells, 805,164 um2; 174 of the tree stage's 177 trunk nets keep the
                    wide rule; 10 ECO skew buffers

``make handoff`` on that database wrote ``views/``, and ``signoff run
--record --only bench,size,placement,routing,power,slack,exceptions,constrained,record``
wrote ``runs/signoff.csv``; the pending row was removed (9816263).
