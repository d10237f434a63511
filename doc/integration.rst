Integration notes
=================

These notes are for the chip integrator who places ``canastero_ec`` on the
chip. Ports, protocols and registers are in the interface document, and the
arithmetic and the floorplan in the specification.

State of the hand-off
---------------------

The block has been taken to a GDS by ``make signoff`` from a clean checkout,
and the sign-off command has run on it in both modes. In the run of commit
``f7a0c1f`` detailed routing ended without a marker, and routing, antennas,
DRC (density aside) and LVS are clean; setup, hold, clock slew and the
electrical limits are met at every corner, at the sign-off command's
extraction. The open items, all of them plan figures and not sign-off
checks, are in the README and in ``signoff/pending``. ``make views`` writes
the block's abstract LEF and one Liberty timing model a corner (slow,
typical, fast) from the final database and the sign-off run's parasitics,
each corner in a session of its own, into ``build/flow/views``. The
constraints for both modes are in ``constraints/`` and hold the
specification's periods, uncertainties and port budgets. SRAM timing and
power rest on the kit's abstract views of the macros and are estimates.

Placement on the chip
---------------------

- The die is a 3:2 rectangle with its long edges north and south,
  1,980.96 x 1,320.48 um, fixed at RTL freeze.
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
for the block and its feed together. The drop analysis assumes TopMetal2
rails every 50 um, VDD and VSS alternating, centred at y = 25 + 50 k um in
the block's coordinates, and takes each crossing of a rail with a strap of
its net as a feed point: 351 points on 27 VDD straps and 286 on 22 VSS
straps (``make feed-points`` writes the list into the sign-off
configuration). A chip grid of another pitch changes those points, and the
analysis should be repeated with them.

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
  so the reset pins drive the reset nets directly. Eight chains run from
  ``scan_in[k]`` to ``scan_out[k]``: 0 to 3 the gated clk_dsp flops (1,044 or
  1,045 each), 4 the free-running clk_dsp flops (138), 5 clk_conv (519),
  6 clk_sys (149) and 7 clk_ring (169). Each chain has one clock, so the
  tester may shift them with the clocks in phase; no chain has a lockup
  latch.
