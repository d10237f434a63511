The clk_dsp trunk on a wide rule
================================

The plan runs the clk_dsp trunk from the root gate to the leaf buffers on
upper metal at double width and spacing. Until ``f7a0c1f`` the tree was built
with ``-apply_ndr none`` and no clock net had a rule (``clock_tree_fixes``,
trial C, taken only to global route).

Change
------

After the tree's own repairs, ``flow/cts.tcl`` walks the clk_dsp tree from
the pin and takes every net whose loads are all tree buffers or the root
gate: the free-running branch, the delay chain that balances it, the root
gate's buffer and every net down to the inputs of the leaf buffers. These
nets get the rule ``clk_trunk``, twice the layer width (0.4 um) and spacing
(0.42 um) on Metal2 to Metal5, and the routing stages keep non-leaf clock
nets on Metal4 and Metal5 (``set_routing_layers -clock``, ``TRUNK_LAYERS``).
The tree builder's stages stay as built: buf_16 at its 500 um buffer
distance.

.. code-block:: text

   trunk net clk_root_gate: driver clkbuf_root_gate (sg13g2_buf_16), 2 loads, 22 x 639 um
   trunk net clknet_0_clk_root_gate_regs: driver clkbuf_0_clk_root_gate_regs (sg13g2_buf_16), 2 loads, 705 x 272 um
   trunk net clknet_1_1_0_clk_root_gate_regs: driver clkbuf_1_1_0_clk_root_gate_regs (sg13g2_buf_16), 4 loads, 435 x 661 um
   clk_dsp trunk nets with rule clk_trunk (Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4, spacing Metal2 0.42 ...): 186

The global router takes the rule and the layer range: the guides of the trunk
nets lie on Metal4 and Metal5 apart from the via stacks at their pins. Of the
841 driver-to-load hops on trunk nets, 55 are longer than 400 um and the
longest is 822 um (``clknet_7_46__leaf_clk_root_gate_regs`` to a leaf
buffer), all driven by buf_16; no repeater was added on them.

Global route trial
------------------

From the scan database of ``f7a0c1f`` (8 threads), with the rule and layers:

.. list-table::
   :header-rows: 1

   * - Global route, slow corner
     - ``f7a0c1f``
     - With the trunk rule
   * - clk_dsp setup
     - -0.584 ns, TNS -21.9 ns
     - -0.451 ns, TNS -19.1 ns
   * - hold, slow / fast
     - -0.038 / -0.109 ns
     - -0.101 / -0.116 ns
   * - overflow
     - 0
     - 0

First full run (``71f39c4``), stopped in the ECO
------------------------------------------------

``make signoff`` from synthesis, with the clk_dsp pin moved inside the
outline, went through detailed routing with the rule: 0 markers after
the router's rounds (1,078 s, against about 840 s at ``f7a0c1f``), 140
antenna nets, 9 after the repair. The first ECO round took setup from
-0.644 to -0.384 ns. The second round's detailed route then stopped:

.. code-block:: text

   Error: clknet_0_clk_dsp_regs 4 pin not visited #guides = 82
   Error: checkConnectivity break, net clknet_3_7_0_clk_dsp_regs
   ...
   Error: checkConnectivity break, net clknet_split_15
   [ERROR DRT-0206] checkConnectivity error.

All 55 nets that broke carry the rule, and most of them were not touched by
that round's edits. Routed with the rule by the first ECO round and read
back in the second, their wires no longer reached their pins for the router.

On the clock-tree check, the first round's database (flow extraction,
nominal capacitance, so not comparable with sign-off's scaled corners)
read clk_dsp insertion 1.867 / 1.215 / 0.859 ns and skew 0.285 / 0.182 /
0.146 ns (slow / typical / fast). The SRAM clock pins arrived only
0.018 ns early at the slow corner, since the registers' branch is now
faster, so the inputs' hold rests on the repair's padding.

Two trials of the second round from the first round's database (7 threads
each):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - E1
     - no clock layer range in the ECO's routing
     - the same 55 breaks, DRT-0206
   * - E2
     - every trunk net loses its wires in the round and is routed again
     - 0 markers, 0 antenna nets after repair, setup +0.022 ns, hold
       +0.269 / +0.046 ns (slow / fast)

The sign-off command's routing check on trial E2's database found no open
net:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 326 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The second note means that sign-off does not check the rule's double spacing;
only the router keeps it.

So the ECO now removes the trunk nets' wires in every round
(``flow/eco.tcl``), and the clean run at ``c04ba39`` carries that change.
The cause inside the router was not found.
