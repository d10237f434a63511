Canastero-EC integration notes
==============================

``canastero_ec`` is the echo canceller of our full-duplex telemetry node for
long seafloor and borehole instrument cables. It removes the echo of the
node's own transmit signal from the received samples, passes the framer bus
from west to east and answers on the register ring. The block is one flat
level in IHP SG13G2 with three filter lanes, seven SRAMs, four asynchronous
clocks and two modes (``func`` and ``shift``). Ports, protocols and registers
are given in Canastero-EC interface, and the arithmetic, clocking and
floorplan in Canastero-EC specification.

The outline is a 3:2 rectangle with its long edges north and south.
Coordinates in these notes are in um from the block's south-west corner. Each
figure names the run that made it. The release build is one ``make signoff`` in a
clean clone at ``9816263`` (release 1.5) with an empty build folder and the
locked limits beside it (runs, release 1.5). Its sign-off run gave SIGNOFF
PASS, and the committed views are this build's. Release 1.1
(``f77baa1``, die 1,833.12 x 1,222.20 um) was signed off before it, and the
notes at commit ``f77baa1`` describe it; release 1.0 (``0c5cc40``) had a die
of 1,980.96 x 1,320.48 um, and the notes at ``5e5850c`` describe it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - die
     - 1,838.88 x 1,225.98 um (2.254 mm2)
     - release build
   * - core
     - 1,818.72 x 1,202.04 um inside a margin of 10.08 um
     - release build
   * - sign-off
     - SIGNOFF PASS, 31 checks passed in both modes; clk_dsp setup +0.118 ns at the slow corner, hold +0.048 ns at the fast corner
     - release build, ``9816263``

Hand-off views
--------------

``make handoff`` writes the hand-off set into ``build/flow/handoff``. It is
part of ``make signoff``, so every full run from a clean checkout builds the
set again from its own final database.

.. list-table::
   :header-rows: 1

   * - View
     - Written from
     - Committed under ``views/``
   * - GDS
     - the final database, with the kit's SRAM layouts
     - no
   * - abstract LEF
     - the final database
     - yes
   * - Liberty timing models, slow, typical and fast
     - the final database, with the flow's own extraction at that corner
     - yes
   * - Verilog netlist, with and without supply pins
     - the final database
     - no
   * - SPEF, slow, typical and fast
     - the flow's own extraction of the final database
     - no
   * - SDC of ``func`` and of ``shift``
     - the mode's constraints, written standalone
     - yes

The corners are those of sign-off: slow at 1.08 V and 125 C with the
extracted capacitance 12% over nominal, typical at 1.20 V and 25 C, and fast
at 1.32 V and -40 C with the capacitance 12% under nominal. Because the
flow's extraction takes the same scale, the flow and the sign-off command
read nearly the same slack (clk_dsp setup +0.118 ns after the flow's kept
ECO round and +0.118 ns at sign-off in the release build).

The committed LEF, Liberty models and SDCs are generated files. The sign-off
command's ``rebuilt`` check compares each of them with the view just built,
Liberty figures within 1%, so a committed view that no longer matches the
layout fails sign-off. ``make liberty-check`` times a wrapper that holds one
instance of the block, with the slow and the fast model in turn, under the
``func`` SDC's port budgets. Each port's slack must match the flat run's
within 10 ps.

Three points on the Liberty models:

- The models carry no on-chip variation. The chip applies its own derates
  to their arcs, so the check compares model and flat timing with the
  derates removed on both sides.
- The setup and hold checks of a data input are computed at the slew that an
  sg13g2_buf_2 gives on that port's own net (the SDC's driving cell), with
  the driver's delay left out. A chip driver that is much weaker or stronger
  moves them.
- ``rst_*_n`` and ``dsp_stop_req`` enter synchronizers, and the block bounds
  them only by ``set_max_delay -ignore_clock_latency``. The models time them
  as synchronous checks against their clock pins, which means nothing for
  an asynchronous input, so the chip must bound them as asynchronous inputs
  and ignore those arcs. The Liberty check leaves them out for that reason.

Placement and pins
------------------

Signals are routed on Metal2 to Metal5, and Metal1 carries only the cells'
own wiring and the rails.
The block's grid uses Metal5 and TopMetal1, and TopMetal2 is left to the chip.
The abstract LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole
outline (``make handoff`` widens the obstructions that write_abstract_lef
gives to the outline), so the chip crosses the block on TopMetal2 only.

Pin positions are read from the final database of the release build
(``scripts/pin_spans.tcl``). The
floorplan assigns each group to its edge and band, and the pin placer orders
the pins inside a group, so bits of a bus are not in index order and can move
in another run. The LEF gives each pin. Spans are pin centres, y on the west
and east edges and x on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - west
     - Metal3
     - ``conv_tx_data[31:0]``, ``conv_rx_data[31:0]``, interleaved, with
       ``conv_rx_valid`` and ``conv_tx_valid``
     - 557.76 to 612.36 (valids at 576.24 and 585.48)
   * - west
     - Metal3
     - ``bus_in_data[71:0]``, ``bus_in_valid``
     - 613.20 to 673.68 (valid at 672.84)
   * - east
     - Metal3
     - ``canc_data[31:0]``, ``canc_valid``, ``bus_out_data[71:0]``,
       ``bus_out_valid``, interleaved
     - 568.68 to 656.88 (``canc_valid`` 635.04, ``bus_out_valid`` 651.84)
   * - north
     - Metal2
     - ``clk_conv``, ``rst_conv_n``, ``rst_sys_n``, ``clk_sys``
     - 468.48, 469.44, 470.40, 471.36
   * - north
     - Metal2
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``,
       ``ring_out_frame``, ``clk_ring``, ``rst_ring_n``
     - 904.32 to 935.04 (``clk_ring`` 935.04, ``rst_ring_n`` 908.16)
   * - north
     - Metal2
     - ``dsp_stop_ack``, ``dsp_stop_req``, ``rst_dsp_n``, ``clk_dsp``
     - 905.28, 911.04, 913.92, 919.68
   * - north
     - Metal2
     - ``scan_out[7:0]``, ``test_mode``
     - 907.20 to 934.08 (``test_mode`` 923.52)
   * - north
     - Metal2
     - ``scan_in[7:0]``, ``scan_en``
     - 1,010.88 to 1,018.56 (``scan_en`` 1,018.56)
   * - over the core
     - TopMetal1
     - ``VDD``, 24 vertical straps 2.2 um wide
     - 23.68 to 1,794.56
   * - over the core
     - TopMetal1
     - ``VSS``, 19 vertical straps 2.2 um wide
     - 61.48 to 1,813.50

The signal pins are 0.72 um deep and 0.20 um wide, at least 0.84 um apart on
the west and east edges and 0.96 um apart on the north edge. ``clk_dsp`` is
placed at the middle of the north edge with the root clock gate under it, and
its pin is 0.30 x 0.60 um on Metal2, inside the outline (x 919.53 to 919.83,
y 1,225.38 to 1,225.98). The supply straps run from y 10.7 to
1,214.0 um. Over each SRAM column three of them (VDD, VSS, VDD) stand 20, 45
and 85 um from the column's pin edge.

Clocks and port budgets
-----------------------

The four clocks are asynchronous to one another, and each has its own tree
from its pin. Insertion delay runs from the pin to the latest sink, root gate
and SRAM clock pins included, and is measured by ``make clock-tree`` on the
sign-off run's extracted parasitics. That check also prints the earliest,
latest and mean register arrival of every clock at every corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Insertion delay, slow / typical / fast
     - Skew, slow / typical / fast
     - Run
   * - clk_dsp
     - 6.7817 ns
     - 2.190 / 1.418 / 0.975 ns
     - 0.548 / 0.337 / 0.227 ns
     - release build
   * - clk_conv
     - 30.5176 ns
     - 1.116 / 0.698 / 0.459 ns
     - 0.037 / 0.028 / 0.024 ns
     - release build
   * - clk_sys
     - 10 ns
     - 1.460 / 0.986 / 0.704 ns
     - 0.465 / 0.335 / 0.255 ns
     - release build
   * - clk_ring
     - 40 ns
     - 0.773 / 0.486 / 0.321 ns
     - 0.045 / 0.034 / 0.028 ns
     - release build

Every port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The SDC names as reference the register
clock pin whose arrival is nearest that mean over the corners. An input budget
of 12 ns thus leaves the chip 12 ns from the clock edge at the block's
registers to the block's input pin, and an output budget of 3.0 ns is the
time that the chip needs from the output pin to its capturing register, up
to the next edge at the block's registers. Chip registers that exchange data
with the block should therefore get their clock near that mean, which the
chip's tree can do by taking the block's mean register arrival as the
insertion delay of the block's clock pin. The Liberty models carry the
block's trees in their arcs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``conv_tx_*``, ``conv_rx_*``
     - clk_conv
     - 12.0 ns
     - 
   * - ``bus_in_*``
     - clk_sys
     - 5.0 ns
     - 
   * - ``bus_out_*``
     - clk_sys
     - 
     - 4.5 ns
   * - ``canc_*``, ``dsp_stop_ack``
     - clk_dsp
     - 
     - 3.0 ns
   * - ``ring_in_*``, ``ring_out_*``
     - clk_ring
     - 16.0 ns
     - 16.0 ns
   * - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain k
     - 40% of the period
     - 40% of the period

Every minimum delay is 0. The budgets assume a ``sg13g2_buf_2`` driving each
input and 20 fF on each output. In ``shift`` every clock has a period of
40 ns and every port a budget of 16 ns. The paths from ``dsp_stop_req`` and
the four reset pins, which belong to no clock, are held to 6.7817 ns in
``func`` and 40 ns in ``shift``, without a hold check.

Clock stop
----------

clk_dsp may be stopped at the pin while the other clocks run, through the
stop handshake:

1. The chip raises ``dsp_stop_req``, which the block synchronizes on the
   free-running clk_dsp.
2. The block takes no new pair, finishes the pairs that it holds, closes its
   root clock gate at most 6 clk_dsp cycles after the sample boundary and
   raises ``dsp_stop_ack``.
3. While ``dsp_stop_ack`` is high, the chip may stop clk_dsp at the pin. It
   must run again before ``dsp_stop_req`` falls.
4. The chip lowers ``dsp_stop_req``. The gate opens, ``dsp_stop_ack`` falls
   within 4 cycles, and the first cancelled sample follows within 288 cycles
   once a pair has been formed.

SRAM contents and registers are kept through the stop. ``dsp_stop_ack`` is a
clk_dsp output, so a reader in another clock domain must synchronize it. In
the release run the stop-and-restart runs of the bench passed on RTL and on
the final netlist, so both limits held. The bench measures the gate closed 4
cycles after the last cancelled sample and the first cancelled sample 184 to
188 cycles after the restart.

Resets
------

Each domain has its own active-low reset pin. It is asserted asynchronously
and released through the domain's synchronizer (two stages and a
distribution stage), so the domain's clock must run at the pin when the
reset is released. Release reached every flop within 3 cycles in the release
build (``make reset-release``). A port accepts a transfer from the
fourth rising edge of its clock after the release. Any reset may be asserted
alone at any time. Its full effect is given in Canastero-EC interface, Reset
of one domain alone.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Effect of that reset alone
   * - ``rst_dsp_n``
     - clk_dsp
     - The DSP returns to its power-on state and the pairs that it holds are
       lost. SRAM contents are not trusted, so the host must cold start and
       enable again. The ring refuses accesses until 24 clk_dsp cycles (163
       ns) and about two clk_ring cycles after the release.
   * - ``rst_conv_n``
     - clk_conv
     - The converter port and the FIFO write side are cleared and the FIFO is
       flushed. The DSP waits for the next pair.
   * - ``rst_sys_n``
     - clk_sys
     - Both framer stages are cleared and their beats lost.
       ``bus_out_valid`` is low during reset.
   * - ``rst_ring_n``
     - clk_ring
     - The ring node restarts and packets passing during reset are lost. The
       clk_dsp registers keep their values.

In test mode the synchronizers are bypassed and each reset pin drives its
reset nets directly.

Scan
----

The flops are stitched by location into 8 chains, each on one clock. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Run
   * - 0, 1, 2, 3
     - clk_dsp, behind the root gate
     - 1,021, 1,022, 1,021, 1,022
     - release build
   * - 4
     - clk_dsp, free-running
     - 143
     - release build
   * - 5
     - clk_conv
     - 519
     - release build
   * - 6
     - clk_sys
     - 149
     - release build
   * - 7
     - clk_ring
     - 169
     - release build

Shifting uses the mode ``shift``:

- every clock at 40 ns (25 MHz);
- ``scan_en`` = 1 and ``test_mode`` = 1;
- every reset pin held high, because in test mode it drives its reset nets
  directly.

In test mode the root clock gate is open, whatever ``dsp_stop_req`` does. No
chain has a lockup latch, and no chain mixes clocks, so the tester may pulse
the clocks in phase. In the release build the shift simulation on the
final netlist returned all 1,038 bits of its pattern through every chain
(``make scan-shift``), and ``shift`` met setup and hold (hold +0.048 ns).
Only shift is timed. Capture, with ``scan_en`` low and
``test_mode`` high, was not timed.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its TopMetal1 straps, listed with the
pins above. We assume that the chip's TopMetal2 rails cross the block
horizontally every 50 um, centred at y = 25 + 50 k um, VDD for even k and VSS
for odd k, and that the chip connects each rail to every strap of its net
that it crosses. That gives 516 feed points, 288 on the VDD straps and 228 on
the VSS straps, which stand in the ``[power]`` table of the sign-off
configuration as printed by ``make feed-points``. A chip grid of another
pitch or offset changes the points. ``FEED_RAIL_PITCH`` and
``FEED_RAIL_OFFSET`` set them for ``make feed-points``, and the sign-off
``ir`` check must then be run again.

The static drops of the block and of the chip add, so the chip has 3% of the
1.2 V supply minus the block's drop on each rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Left to the chip
     - Run
   * - static drop on VDD
     - 0.213% (2.55 mV)
     - 2.787%
     - release build, estimate
   * - static drop on VSS
     - 0.318% (3.82 mV)
     - 2.682%
     - release build, estimate
   * - power on the bench workload, typical corner
     - 85.76 mW (clock-tree buffers, the ECO's skew buffers and the root gate 29.5 mW, SRAMs 13.0 mW)
     - 
     - release build, estimate

The drop was computed at that power, with the feed points above.

Fill and density
----------------

The rows are filled with the kit's plain fill cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``). The block carries no decap cells and no metal fill. The
sign-off DRC found no marker on the release build with the kit's 862 rules,
but it did not check density, so the chip's metal fill and density checks must cover
the block's area.

Not analyzed and estimated
--------------------------

The following were not analyzed for the block:

- crosstalk (no delta delay or noise analysis);
- dynamic voltage drop;
- electromigration on signal and supply wires;
- the inside of the SRAMs, which DRC and LVS treat as black boxes.

The SRAMs are timed and powered through the kit's abstract Liberty views, so
the power, the IR drop and the timing of every SRAM path are estimates. The
latter includes the arcs of the block's Liberty models that pass through an
SRAM.
