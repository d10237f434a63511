Clock tree: stray leaf sinks and the root gate
==============================================

Stray sinks on clk_sys leaf nets
--------------------------------

The sign-off run at commit ``7127ad1`` failed its clock slew check at the
typical corner: 271 ps against 150 ps on 6 clk_sys pins, the worst at
``u_framer_in.out_valid``. clk_sys clocks only framer stage 1 at the west
edge and framer stage 2 at the east edge.

Cause
~~~~~

A read of the global-route database of the trial with the via rows and the
placement change (``sram_via_rows``, trial W, 7 threads) found the pin on
``clknet_5_18__leaf_clk_sys``, whose buffer stands at x 1,318 um and which
drove that one stage 1 register at x 119 um and four stage 2 registers at x
1,937 to 1,954 um: 0.18 pF of wire. The tree builder's leaf clusters had
mixed the two edges on this net and on ``clknet_5_10__leaf_clk_sys``. Most
other clk_sys leaf nets span 650 to 860 um with their buffer, since the
tree's leaf points lie on a grid over the core and the registers only at its
edges, but each serves one edge and was within the limit.

Change
~~~~~~

After the tree, a register that lies more than 300 um (``STRAY_DISTANCE``)
from the median of the other registers on its leaf net moves to the leaf net
of the same clock, at the same depth, whose registers lie nearest, where
that net is below the fanout of 8. Buffers, the builder's dummy loads and
the clock gates' shallow trees stay as built.

A trial of the tree stage and global route (2 threads, from trial W's scan
database, not a full run) moved 5 registers:

.. code-block:: text

   stray sink u_clock.u_halt_sync.q$_DFF_PN0_ moved from clknet_5_14__leaf_clk_dsp_regs to clknet_5_13__leaf_clk_dsp_regs (118 um from its sinks)
   stray sink u_clock.u_halt_sync.stages\[0\]$_DFF_PN0_ moved from clknet_5_15__leaf_clk_dsp_regs to clknet_5_13__leaf_clk_dsp_regs (73 um from its sinks)
   stray sink u_framer_in.out_data\[57\]$_DFF_P_ moved from clknet_5_10__leaf_clk_sys to clknet_5_11__leaf_clk_sys (10 um from its sinks)
   stray sink u_framer_in.out_data\[71\]$_DFF_P_ moved from clknet_5_10__leaf_clk_sys to clknet_5_11__leaf_clk_sys (16 um from its sinks)
   stray sink u_framer_in.out_valid$_DFF_PN0_ moved from clknet_5_18__leaf_clk_sys to clknet_5_11__leaf_clk_sys (50 um from its sinks)

.. list-table::
   :header-rows: 1

   * - Global route, slow corner
     - Trial W
     - With the change
   * - ``u_framer_in.out_valid`` clock net
     - 5 loads, 0.18 pF of wire, 1,926 um across
     - 8 loads, 0.05 pF of wire, all of stage 1
   * - clk_dsp
     - -0.587 ns, TNS -19.6 ns; hold -0.023 / -0.000 ns
     - -0.589 ns, TNS -19.4 ns; hold -0.023 / +0.004 ns
   * - clk_sys hold, slow / fast
     - +0.279 / +0.093 ns
     - +0.246 / +0.075 ns
   * - overflow
     - 0
     - 0

The change came after the full run at commit ``0d953f4`` had started, so
that run's figures do not include it. The clock slew at sign-off and the
skew of the new tree were not measured.

The root gate
-------------

The project's clock-tree check on the final database of the full run at
``0d953f4`` (``via_rows_pass``, sign-off parasitics) read clk_dsp's
insertion delay at 2.786 ns at the slow corner, over the limit of 2.7 ns
(2.571 ns at ``7127ad1``). The latest register's clock path, read at the slow
corner on the same parasitics:

.. code-block:: text

     2    0.16    1.00    0.79    7.91 ^ u_clock.u_root_gate.u_cell/GCLK (sg13g2_slgcp_1)
     1    0.02    0.07    0.39    8.30 ^ clkbuf_regs_1_clk_dsp/X (sg13g2_buf_16)

The kit's clock gates come in one size, and the tree builder had left the
root gate driving 0.16 pF of wire to the first buffers of its tree: 1.0 ns
of slew, 0.79 ns in the gate and 0.39 ns in the buffer after it. The free
branch is balanced to the gated one, so the whole tree carried that delay.
The same check on trial W's tree database, with placement parasitics, gave
2.788 ns, so the miss was there before routing; the tree stage's own report
does not measure insertion.

Change: before the tree is built, a buf_16 at the root gate takes over the
gate's loads, so that the gate drives only that buffer and the builder
balances against the faster gated branch. A trial of the tree stage (4
threads, from trial W's scan database, with the stray-sink change), judged
by ``scripts/check_clock_tree.tcl`` on placement parasitics:

.. list-table::
   :header-rows: 1

   * - clk_dsp, placement parasitics
     - Trial W
     - With the root buffer
   * - insertion, slow / typical / fast
     - 2.788 / 1.947 / 1.438 ns (miss at slow)
     - 2.341 / 1.691 / 1.300 ns
   * - skew, slow / typical / fast
     - 0.494 / 0.446 / 0.402 ns
     - 0.522 / 0.466 / 0.415 ns
   * - SRAM clock pins early, slow / typical / fast
     - 0.220 / 0.190 / 0.159 ns
     - 0.247 / 0.209 / 0.171 ns
   * - setup after the tree
     - -0.088 ns, TNS -0.238 ns
     - -0.059 ns, TNS -0.140 ns
   * - hold after the tree, slow / fast
     - +0.059 / +0.050 ns
     - +0.061 / +0.050 ns
   * - global route, clk_dsp
     - -0.589 ns, TNS -19.4 ns (with the stray-sink change); hold -0.023 / +0.004 ns
     - -0.714 ns, TNS -19.2 ns; hold -0.032 / -0.010 ns; no overflow

The skew rises by 28 ps at the slow corner and stays within 0.6 ns. The
SRAM clock pins now come within the planned 0.2 to 0.3 ns early at the slow
and typical corners on these parasitics; the fast corner stays short. The
worst setup path at global route is 0.125 ns worse and the total about the
same. No full run has this change yet, and routed figures were not measured.

A rule for the clk_dsp trunk (trial C, not in the flow)
--------------------------------------------------------

The plan puts the clk_dsp trunk on upper metal at double width and
spacing. The tree is built with ``-apply_ndr none``, so no clock net has a
non-default rule. In a scratch copy of the tree stage, on trial B's scan
database of ``crowded_edges`` (6 threads), the clk_dsp nets whose loads are
all clock buffers were given a rule of 0.4 um width and 0.42 um spacing on
Metal2 to Metal5 (``create_ndr``, ``assign_ndr``) after the tree's repairs:
13 nets (``clknet_0_clk_dsp``, ``clk_dsp_regs``, ``clknet_0_clk_dsp_regs``,
the eight ``clknet_3_*_0_clk_dsp_regs`` and two delay nets of the early SRAM
clocks). Global routing then had no overflow, and clk_dsp read -0.368 ns,
TNS -8.2 ns, hold -0.020 / -0.016 ns (slow / fast), against -0.410 ns,
TNS -7.1 ns, +0.008 / -0.083 ns without the rule. The rule does not keep
these nets on the upper layers, detailed routing was not run, and the
trunk's insertion delay on routed wires was not measured, so the change is
not in the flow and the trunk stays open.
