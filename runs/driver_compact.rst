Trial F1: the driver model's multiplier in a compact block
==========================================================

Why
---

The release build's worst setup paths (+0.020 ns at sign-off) run inside the
driver model's multiplier (``u_dsp.u_driver.u_multiplier``). Its worst path at
global route of the release build:

.. code-block:: text

   u_dsp.u_driver.u_multiplier.digits_1[1]$_DFFE_PP_/Q  ...  carry_1[10]$_DFFE_PP_/D   -0.614 ns (slow)
     u_dsp.u_driver.u_multiplier._3195_/Y (sg13g2_xnor2_1)  0.103 pF  1.332 ns slew  1.067 ns

Placement spreads every unit over the full height of its band, in the order
that a free placement gave its cells. The driver band is 161 um wide (x 285.3
to 446.7 um) and 1,296 um high, and holds 8,855 cells (117,767 um2) at about
56% density. The multiplier, 5,213 cells of 65,014 um2, took the lower part of
it, y 0 to 800 um, at about 50% density: a tall, narrow block in which a
partial-product net crosses several hundred um. The band's width is fixed by
the floorplan (its share of the logic width by synthesized area) and the
basis SRAM column west of it, so only the height can shrink: at the
placement density of 0.62 the multiplier needs 649 um.

What was changed
----------------

In a scratch copy of ``flow/place.tcl`` at ``0c5cc40`` (not committed), after
each unit's cells are spread over its band and before the second global
placement, the multiplier's cells alone are spread again, in the same order
in y, over the lowest part of the band, as high as their area at the
placement density needs:

.. code-block:: tcl

   lassign [dict get $bands driver] lx ux
   set height [expr {round($compact_area / (($ux - $lx) * $dbu * $::env(COMPACT_DENSITY)))}]
   spread $compact y [$core yMin] [expr {[$core yMin] + $height}]

with ``COMPACT_PREFIX = u_dsp.u_driver.u_multiplier.`` and
``COMPACT_DENSITY = 0.62``. The run restarted from the release build's
``3_pdn`` database with 8 threads, as the release build ran.

Results at global route
-----------------------

.. code-block:: text

   compact: 5213 cells of u_dsp.u_driver.u_multiplier. in 648.6 um from the core foot

.. list-table::
   :header-rows: 1

   * - slow corner, global-route parasitics
     - release build (``0c5cc40``)
     - trial F1
   * - placement (after repair): clk_dsp setup WNS / TNS
     - -0.062 / -0.290 ns
     - -0.051 / -0.233 ns
   * - after the tree: clk_dsp setup WNS
     - +0.190 ns
     - +0.202 ns
   * - global route: clk_dsp setup WNS / TNS
     - -0.614 / -18.877 ns
     - -0.342 / -9.057 ns
   * - global route: clk_dsp hold WNS slow / fast
     - -0.176 / -0.113 ns
     - -0.156 / -0.064 ns
   * - overflow
     - 0
     - 0
   * - driver multiplier endpoints below 0 ns (below 0.3 ns), worst
     - 33 (49), -0.614 ns
     - 16 (50), -0.342 ns
   * - lane multipliers' endpoints below 0 ns (below 0.3 ns), worst
     - 94 (291), -0.301 ns
     - 55 (254), -0.259 ns
   * - standard cells after global route
     - 82,402
     - 82,479

The endpoint counts are from one ``find_timing_paths`` query for each group of
D pins on the global-route parasitics (a probe script, not committed). The
lanes were not moved, so their change is the placer's response to the
changed start, not an effect of the trial.

Routed
------

The trial went on through detailed routing and the ECO with 6 threads for
the router (the release build used 14, and the router's result depends on
its thread count), at a low priority beside the release build:

.. code-block:: text

   routed         clk_dsp setup WNS -0.819 TNS -9.232 ns, 1 router violation, 123 antenna nets   (release build: -0.644 / -8.550, 0 markers)
   ECO round 1    clk_dsp setup WNS -0.481 TNS -2.533 ns, hold -0.027 ns fast                     (release build: -0.236 / -1.418)
   ECO round 2    clk_dsp setup WNS +0.028 TNS  0.000 ns, hold +0.046 ns fast, 0 markers          (release build: -0.027 / -0.036)

The third ECO round, the scan-end stage and sign-off had not run when this
record was written, so no sign-off figure of the trial exists.

What it shows and what is open
------------------------------

- At global route the compact block halves the driver multiplier's failing
  endpoints and takes 0.27 ns off clk_dsp's worst slack; the worst path is
  then in a lane's multiplier (-0.259 ns) and the driver's (-0.342 ns) by
  turns.
- After detailed routing the trial was worse than the release build, with
  the router at another thread count, and better after the second ECO round.
  Whether the gain reaches sign-off is not known.
- Taking the change into the flow changes every stage from placement on, so
  the views and the record must be written again and a second clean run made
  at the commit that holds them. That did not fit into this work and is the
  next step for the setup margin.

