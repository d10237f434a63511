Full run with the strap via rows and the free core above the basis column
=========================================================================

``make signoff`` ran once at commit ``0d953f4`` in a clean clone with an
empty build folder (8 threads, 14 for detailed routing). It carries the two
changes of ``sram_via_rows`` (two rows of cuts in the strap vias over the
SRAM columns, and cells above the basis column left where the placer put
them) and the timing ECO stage switched on. Synthesis to global route took
21 minutes and gave the same figures as trial W of that record.

Detailed routing
----------------

The router ran its thirteen rounds (0 to 12) in 81.7 minutes and ended with
52 markers:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - ``af11a48``, second run
     - 25,804
     - 9,560
     - 8,713
     - 1,261
     - 811
     - 596
     - 437
     - 337
     - 261
     - 238
     - 168
     - 106
     - 86
   * - ``0d953f4``
     - 24,065
     - 8,739
     - 8,249
     - 831
     - 344
     - 176
     - 124
     - 117
     - 111
     - 84
     - 53
     - 52
     - 52

The Metal5 shorts beside the strap vias over the columns are gone but for
one spacing marker at x 509.8 um, y 779 um (VDD against
``bus_mid_data[40]``), and five Metal5 shorts between signals remain, each
alone. 46 of the 52 markers lie in one spot of the driver band, at x 395 to
420 um and y 255 to 295 um: Metal2 shorts and spacing between pins of the
driver model's multiplier, and three Metal4 shorts. That spot is the 50 um
bin at x 400 to 450 um, y 250 to 300 um, which stood at 97% cell density
after placement in trial W, beside lane 0's history SRAM, where the driver
model's cells that crossed that SRAM are mirrored back.

The routing stage's antenna branch did not run, since the route had
markers. Its own check counted 137 nets over the antenna ratio. On the
parasitics that it extracted, clk_dsp read -1.423 ns (TNS -42.9 ns) at the
slow corner, against -0.587 ns at global route. The worst path is the driver
model's multiplier (``digits_1[10]`` to ``sum_1[24]``), whose cells the
placement spreads over 450 um of the driver band's height: one
``o21ai_1`` drives 0.147 pF to a gate 240 um away (1.72 ns, 2.2 ns slew).

The timing ECO
--------------

The ECO stage then repaired on those parasitics in 105 s:

.. code-block:: text

   [INFO RSZ-0038] Inserted 11 buffers in 13 nets.
   [INFO RSZ-0094] Found 113 endpoints with setup violations.
       final |       0 |     192 |        0 |      0 |    87 |    +0.1% |   -0.393 |       -5.7 |       -2.0 |     19 | u_dsp.u_driver.u_multiplier.sum_1\[13\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 30 hold buffers.
   cells added or resized by the ECO: 224
   nets rerouted: 524

Setup repair only resized cells: every buffering move failed with
``RSZ-0075`` (``makeBufferedNet failed``), on the routed database as on the
one of ``7127ad1`` in a scratch session, with and without the incremental
global route started. The stage's incremental detailed route then ran over
the whole die, as the router's first pass does, and had 4,055 markers at 80%
of round 0. At that rate its rounds would have taken the stage past the
session, so the run was stopped there and resumed with ``ECO_REPAIR=0``
given to make: the routed database passed unchanged to the final stage and
to sign-off, and the ECO went on in a trial folder of its own from the same
routed database (8 threads). Its rounds 0 to 2 gave 5,965, 2,190 and 1,923
markers; it had not finished when this record was written.

Sign-off
--------

``signoff run signoff/canastero_ec.toml`` on that GDS and database, both
modes:

.. list-table::
   :header-rows: 1

   * - Check
     - ``7127ad1``
     - ``0d953f4`` (ECO off)
   * - routing
     - 4 of 14 items, 2,218 markers, 865 shorts
     - 4 of 10 items, 48 markers (Metal2 13 spacing, 26 shorts; Metal4 3 shorts; Metal5 1 spacing, 5 shorts), 14 shorts
   * - LVS
     - 191 shorts
     - 11 shorts
   * - antenna
     - 175 nets
     - 137 nets (worst listed 459.9 against 200)
   * - setup, func, slow
     - -5.687 ns, 361 endpoints
     - -1.952 ns, 227 endpoints (driver model's multiplier)
   * - hold, fast
     - -0.082 ns, both modes
     - -0.030 ns in func (lane 0's history SRAM ``A_DIN[25]``), 11 endpoints
   * - clock slew, typical
     - 271 ps, 6 pins
     - 245.7 ps, 5 pins (``u_framer_in.out_valid``)
   * - electrical, slow
     - 13 slew, 16 capacitance misses
     - 8 slew misses (``u_driver.ram_write_data[13]`` 3.188 ns against 2.507 ns), 1 capacitance (basis SRAM ``B_DOUT[19]`` 84.3 fF against 64)
   * - DRC
     - 3 of 11 items, 327 markers
     - 3 of 7 items, 13 markers (Metal2 width 2, spacing 9; Metal5 spacing 2, at the one router marker beside the strap via); density not checked

The clock slew miss is the stray register of ``clock_tree_fixes``, whose
change came after this run had started.

Next
----

- The driver band spot: the mirror of cells across lane 0's history SRAM
  packs the band's east edge; the next placement needs room there.
- The ECO's incremental route costs a full set of rounds. Its trial's end
  count decides whether the stage can stay on in a full run.
- Setup repair on extracted parasitics cannot buffer (``RSZ-0075``), so the
  driver model's long multiplier nets need buffering before routing: the
  placement's spread of that multiplier over the band's height is the cause.
