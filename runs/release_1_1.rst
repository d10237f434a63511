The clean run for release 1.1
=============================

The release build: one ``make signoff`` at ``f77baa1``
------------------------------------------------------

``make signoff THREADS=8`` in a clean clone at ``f77baa1`` with an empty
build folder and the locked limits beside it (14 threads for detailed
routing and the ECO), no stage reused. It ran from 21:09 to 22:39
(1 hour 30 minutes): 11 minutes to global route, 24 in detailed routing with its antenna repair (a CI rehearsal of ``.ci/run`` ran beside it), 25 in the three ECO rounds, 2 for the scan-end stage, the final database and the GDS, 8 for the hand-off set, 22 in the sign-off command (with the ``--release`` run below beside it) and 3 in the own checks. Every stage report gave the figures of views
run H (runs, area recovery), whose hand-off views and record the commit
carries.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        39 of 39 items passed, 168 s
   PASS  routing      6 of 6 items passed, 236 s
   PASS  clocks       28 of 28 items passed, 277 s
   PASS  lvs          11 of 11 items passed, 422 s
   PASS  drc          3 of 3 items passed, 1129 s   (862 KLayout rules, 0 markers; density not checked)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... die_area_um2=2.2404e+06 core_area_um2=2.1724e+06 cell_area_um2=7.9041e+05 wire_length_um=3.1136e+06 power_mw=84.415 period_ns=6.7817 setup_slack_ns=0.10207 hold_slack_ns=0.052125 timed_endpoints=22220 exceptions=16 excepted_endpoints=2278 ...
   SIGNOFF PASS canastero_ec: 31 passed; not applicable: frozen, levels, faults
   SCAN SHIFT PASS
   CLOCK TREE PASS: skew and insertion delay within the limits and the SRAM clock pins inside their window at every corner
   FOUR-STATE PASS
   check_floorplan: all passed
   RESET RELEASE PASS
   UTILIZATION PASS
   LIBERTY worst difference 1.8 ps (slow bus_in_data[54] hold)
   LIBERTY CHECK PASS

``signoff run --release`` on this build, with the locked limits beside it and
an output folder of its own:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 731 s    (590 KLayout rules, the kit's extra rules left out of a release of over 10,000 cells; 0 markers)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS canastero_ec: 31 passed; not applicable: frozen, levels, faults

The layout picture (``doc/layout.png``) was drawn from this build's final
database by ``make layout``, the pin spans of the integration notes were read
from it by ``scripts/pin_spans.tcl``, and ``make area-growth`` on it gave the
growth table of the README.

What was not run
----------------

- No second clean run at this commit: the views and the record come from
  views run H, built from the same content in stages (runs, area recovery),
  and this build reproduced them (``rebuilt`` and ``record``).
