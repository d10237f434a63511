Ring answer words after a short clk_dsp reset
=============================================

Defect
------

After a clk_dsp reset the responder refused the ring node's request, which
was still high, on the sixth clk_dsp edge after the release, and loaded the
answer words with 4'h9 and zero. The node's acknowledge and ready
synchronizers could still show their samples from before the reset, so the
node could take the words on the clk_ring edge at which they changed: on
silicon a status bit or data bit could then settle to the old or the new
value on its own. A low of the acknowledge or of ``ready`` shorter than a
clk_ring period could also pass between two clk_ring edges unseen. Release
1.3 had removed the words' asynchronous clear, but not this reload.

Change (commit 7ff4dae)
-----------------------

``rtl/clock_control.sv``: after its reset the responder raises ``ready``
only after 24 clk_dsp cycles (a 5-bit count, 163 ns, about four clk_ring
periods), and answers no request (no load of the answer words, no rise of the
acknowledge) before ``settled``, one cycle later. From the assertion of the
reset to the first possible load there are at least 3 + 24 + 1 clk_dsp edges,
about 190 ns; the node needs at most two clk_ring edges after a clean sample
of the low acknowledge, 80 ns plus a sampling window, to stop taking. With
``ready`` low as long, the node always sees the reset and refuses a pending
access itself. The node's held request words were read for the same pattern:
the node loads them only at the start of an access, which needs a whole
packet of 7 clk_ring edges after its reset, while the responder stops reading
them two clk_dsp edges after the request falls, so they were left as they
are. The specification (Crossings) and the interface (Register ring, Resets)
state the hold-off.

Runs
----

``make ring-take`` (``tb/ring_take_tb.sv``, on the RTL, since it reaches
inside the design): a read of ID, then ``rst_dsp_n`` asserted for 1, 2.5, 4,
5.5, 8 or 30 ns at 61 offsets from 38 ns before to 100 ns after the node's
first clk_ring sample of the acknowledge, 366 trials. The bench fails when the
answer words change while the node's synchronized acknowledge is high or less
than 1 ns before a take, and when a report is not 4'h8 with the ID or 4'h9
with zero.

.. code-block:: text

   after the change (7ff4dae):
   ring_take: 366 trials, 264 reported done with the ID, 102 refused with zero; 1 word changes and 265 takes checked
   RING TAKE PASS

   responder before the change (tests/cases/ring_answer_reload_after_reset.patch, make ring-take-bad):
   RING TAKE: 342182.419 ns: answer words changed to 9/00000000 while the node's synchronized acknowledge is high
   RING TAKE FAIL: 117 failures

The one word change counted after the change is the first load; every later
answer in the run was 4'h8 with the ID, since the node refused the cut
accesses itself.

Sign-off function checks on the changed RTL (``signoff run --only
lock,design,bench,coverage,mutants``): the bench passed 18 of 18, coverage
passed, and mutants passed with a new survivor in control logic, number 102:
``is_register && ring_write`` stuck at 1 in the logic of ``access_dropped``,
so that a coefficient access begun after a dropped one never clears the flag
and is never answered. The bench's ``reset_ring`` run cut writes only at
random offsets, none inside the few clk_dsp cycles in which the responder
performs a coefficient write. The run now also cuts 39 coefficient writes in
steps of 3 ns over the three clk_ring cycles after their last byte, and
reads each word back; with it the same check gave 18 of 18 bench items and
caught mutant 102 (in the run ``reset_ring``): 29 of 30 and 19 of 20 in control caught, and the survivors are the two of release 1.3 (17 and 90).
