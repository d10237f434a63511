Layout of the three repairs (release 1.2)
=========================================

The rounded update terms, the cold start that drops the FIFO and the ring
answer words without reset (commit ``23bb4c0``) were laid out by a new run of
the flow, not by an ECO on the release 1.1 database: the update terms change
the lanes and the driver model throughout. Every run here was at 8 threads,
14 for detailed routing and the ECO, so each repeats exactly.

Synthesis and placement
-----------------------

Synthesis gave 47,526 cells (without ABC's buffers) and 629,778 um2 of
standard cells, 1,009 cells and 9,620 um2 more than release 1.1, for the
rounding in the twelve lane terms and the four of the driver model. The bar
of 695,000 um2 still holds. The outline follows the new area at 53%: a die
of 1,838.88 x 1,225.98 um (2,254,426 um2), and the feed points of the
static drop check were written again from its grid (24 VDD straps, one
fewer). Placement met clk_dsp at +0.001 ns, as in release 1.1, and global
routing had no overflow.

The routed timing
-----------------

The first run (N1) kept the flow of release 1.1 and missed clk_dsp after
routing. Its worst stage was the driver model's multiplier from the Booth
digits and the multiplicand register to ``sum_1`` and ``carry_1``, through
the Booth select, six compressor levels and about 25 cells:

.. code-block:: text

   6_cts    +0.090 ns   (repair to +0.181, hold repair then to +0.090)
   7_grt    -0.418 ns
   8_route  -0.563 ns   u_dsp.u_driver.u_multiplier.sum_1[11]
   ECO 1    -0.524 ns   lane 0, coef_b_wdata[26] to acc_rows_i[22] (0.241 pF on the tap register)
   ECO 2    -0.271 ns   sum_1[11]
   ECO 3    -0.798 ns   sum_1[11]: xnor2_1 u_dsp.u_driver._6471_ now drives 79 fF, 1.03 ns of slew
   ECO 4    -0.366 ns   (a trial round at 6 threads)

The multiplier's next stage (one compressor and an 18-bit add into
``low_2``) had 2.0 ns to spare at ``sum_1``'s outputs on the routed
database, so the tree stage now clocks ``sum_1`` and ``carry_1`` one buffer
later than their leaf (``flow/cts.tcl``, USEFUL SKEW): 65 clock pins behind
24 ``sg13g2_buf_2``, 0.14 ns later at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - 6_cts
     - 7_grt
     - 8_route
     - ECO rounds
   * - N1
     - flow of release 1.1
     - +0.090
     - -0.418
     - -0.563
     - -0.524, -0.271, -0.798
   * - S1
     - useful skew on ``sum_1`` and ``carry_1``
     - +0.090
     - -0.349
     - -0.422
     - -0.358, -0.485, -0.680
   * - S2
     - S1, and the lanes' product words (593 pins, 180 buffers)
     - -0.015
     - -0.610
     - stopped
     -
   * - T
     - S1, and a second repair of the worst path after the tree
     - +0.090
     - stopped
     -
     -
   * - S3
     - S1, and weak drivers buffered in the ECO from 0.4 ns
     - +0.090
     - -0.349
     - -0.422
     - -0.288, -0.232, -0.396

- S2 clocked the lanes' tap registers later too, since the skew buffers sat
  on the leaf nets that the tap registers share with the product words: the
  launch of ``coef_b_wdata[30]`` moved from about 1.8 to 2.04 ns, and the
  tree stage met only -0.015 ns. It was stopped after global routing.
- T's second repair made no change: it works on the worst path alone, and
  that path ends at lane 1's ``ring_rdata[6]``, whose start is the
  coefficient SRAM's read data, at +0.181 ns. It was stopped after the tree.
- In S1 and N1, each ECO round's reroute lost slack elsewhere, so the last
  round was not the best one. The ECO now keeps the round with the best
  clk_dsp setup slack on its own extraction (Makefile, TIMING ECO).
- The repair cannot size the kit's XOR and XNOR cells (one size each), which
  took 0.46 to 0.58 ns on 35 to 46 fF in the multiplier's compressor tree,
  under the ECO's threshold of 0.6 ns for a weak driver. S3 lowers it to
  0.4 ns (53 drivers buffered in the first round). Its rounds came closer,
  -0.288 and -0.232 ns, and its third lost again (-0.396 ns): the second
  round's worst path starts at the driver model's ``coef_rdata[16]``, the
  capture flop of its SRAM's read data, whose net and fanout tree carried
  0.21 to 0.27 pF after the reroute. Kept, the second round is the layout of
  the release build.

Three layouts, each with a change aimed at the cause that the one before it
showed, missed clk_dsp after routing, so the setup target stands in
``signoff/pending`` with the release build's figure. Each ECO round reroutes
every net of a cell it touched and the whole clk_dsp trunk, and the slack
moved by 0.1 to 0.5 ns from round to round on nets that the repair did not
aim at; the repair itself works on the previous extraction.

What was not tried
------------------

- The floorplan and placement of the driver model's multiplier: its Booth
  select nets span its block (a digit's fanout tree reached 0.12 pF), and the
  lanes' tap registers drive both the SRAM's write data and the Booth rows.
- Register duplication in the RTL, which the repairs do not ask for.
