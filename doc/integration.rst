Integration notes
=================

These notes are for the chip integrator who places ``canastero_ec`` on the
chip. Ports, protocols and registers are in the interface document, and the
arithmetic and the floorplan in the specification.

State of the hand-off
---------------------

The block is placed but not yet routed. The GDS, LEF, Liberty at both corners
and the final netlist and SPEF are not produced yet. The constraints for both
modes are in ``constraints/`` and are final in form: they hold the
specification's periods, uncertainties and port budgets.

Placement on the chip
---------------------

- The die is a 3:2 rectangle with its long edges north and south, about
  1,981 x 1,320 um at the trial netlist. Its size follows the synthesized
  area and will move a little until the RTL is frozen.
- Converter and framer inputs are on the west edge, cancelled samples and
  framer outputs on the east edge, and the ring, clocks, resets, stop
  handshake and scan on the north edge. clk_dsp is at the middle of the north
  edge, and the root clock gate sits under it.
- Signals use Metal1 to Metal5. The block's grid uses Metal5 and TopMetal1,
  and its supply pins are TopMetal1 straps. TopMetal2 is left to the chip.

Power
-----

The block's VDD and VSS pins are its vertical TopMetal1 straps, including the
straps placed over each SRAM column from its pin edge. The chip feeds them
where its TopMetal2 crosses them. The static drop is budgeted at 3% a rail
for the block and its feed together; the feed points that the drop analysis
will assume are to be written here once the grid analysis is run.

Clocks and resets
-----------------

- The four clocks are asynchronous to one another. Drive each with the
  period of the specification; clk_dsp is the only one with a tight skew
  budget inside the block (0.6 ns) and an insertion-delay limit of 2.7 ns
  from the pin, root gate included.
- Each reset pin is asynchronous, active low, and released inside the block
  through its own synchronizer. Any pin may be pulsed alone; the interface
  document gives the effect of each.
- clk_dsp may be stopped at the pin only while ``dsp_stop_ack`` is high, and
  must run again before ``dsp_stop_req`` falls.

Modes
-----

- ``func``: ``scan_en`` and ``test_mode`` held low.
- ``shift``: every clock at 40 ns, ``scan_en`` and ``test_mode`` high. In test
  mode the root clock gate is open and the reset synchronizers are bypassed,
  so the reset pins drive the reset nets directly. The scan chains are not
  stitched yet.
