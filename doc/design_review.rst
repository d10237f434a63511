Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below is a case that fails on
the plan as first written, with the fix now in the specification and the test
or run that covers it. R1 to R11 come from the first review and S1 to S4 from
a second reading of the plan. A case is marked open until its test or run has
passed on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 7 40 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Each clk_dsp stop left one pair in the driver model and one in the
       port. At a gain of 4 cycles a sample, one extra pair takes about 5,200
       cycles to clear, while the required run stops every 2,500 cycles or
       less, so the backlog grew until the 4-entry FIFO overflowed.
     - The DSP finishes the pairs it holds before the gate closes. The port
       keeps only the newest pair while the DSP is not accepting and pushes
       it with a restart mark; the DSP drops entries ahead of the mark.
       Sequence records show every discard.
     - Bench runs ``stop_restart`` with two seeds (the second with stops
       about 1,000 cycles apart): every gap explained by the records, one
       pair held after each restart.
   * - R2
     - high
     - The driver model must take pair n+1 about 14 cycles before pass n+1,
       but ``rx(n)`` is used only at cycle 137 of pass n, so one pair
       register either lost ``rx(n)`` or cost 7 cycles a sample.
     - Two pairs are in flight; ``rx(n)`` sits in a pass register loaded at
       the start of pass n. The sample boundary includes the driver model.
     - Bench run ``workload``, bit-exact, with ``FIGURE cycles_per_sample``
       measured at the ports.
   * - R3
     - high
     - A ring write caught by the gate closing or by ``rst_dsp_n`` executed
       after restart although the ring had answered otherwise, so a retry
       ran it twice. ``rst_ring_n`` mid-access completed the access with
       reset address and data. Reads of clk_conv counters hung through a
       clk_conv stop.
     - A responder on the free-running clk_dsp accepts or refuses each access
       whole, and the gate does not close during an accepted one. The ring
       node's held address and data carry no reset. No ring access reaches
       clk_conv.
     - Bench runs ``ring`` and ``reset_ring``: each access completes once or
       is refused, register contents checked after each.
   * - R4
     - medium
     - The FIFO's cross reset, asserted asynchronously into the running
       clk_dsp side, could change the empty flag inside the setup window of a
       pop and give a mixed pair.
     - A reset on either side reaches the other as a synchronized flush
       request acted on at a clock edge; the reset side waits for the
       acknowledge.
     - Bench run ``reset_conv`` at several phases of a pass; the sign-off
       crossings check.
   * - R5
     - medium
     - With 16-bit values, ``(-32768 - j32768)`` squared has an imaginary
       part of ``2**31``, which wraps in 32 bits; a model of the same width
       copies the wrap.
     - References and taps saturate symmetrically to +-32767 wherever they
       are produced.
     - Bench run ``full_scale`` with negative full-scale references and
       commissioning taps of 0x8000.
   * - R6
     - medium
     - With the newest reference written first, reads moved to cycles 1 to
       129 and the error loop reached 12 cycles with no margin; the plan's
       table also summed to 10.
     - The newest reference comes from a register and the history write goes
       last, which gave 11 cycles. Timing closure later spent the spare cycle
       on a second error-unit stage, so the loop is now 12 cycles, the limit.
     - RTL assertion on the loop length (12 cycles at most) in every bench
       run; placed timing of the SRAM read stage at the slow corner (met at
       placement, runs placed timing). On the routed pass's unfinished route
       sign-off's worst setup paths are in the multipliers, not the SRAM
       read stage (runs routed pass). At ``f7a0c1f`` sign-off's setup and
       hold are met at every corner on the clean route (runs rc corners).
   * - R7
     - medium
     - A cold start left the lane hand-off registers, the driver model's held
       reference and pending error and the FIFO read side stale, so the first
       pass used an old sample.
     - These registers take a reset and are in the cold-start clear.
     - Bench run ``cold_start`` in mid-traffic, bit-exact afterwards; the
       four-state reset simulation.
   * - R8
     - medium
     - A commissioning write during a pass met port A reading and port B
       writing updates; either an update or the write was lost.
     - Coefficient accesses are accepted only while the DSP is not busy.
     - Bench run ``cold_start``: a coefficient write while busy is refused
       and memory unchanged; while idle it reads back equal.
   * - R9
     - medium
     - For a die of about 1,950 x 1,300 um with the pin at the north edge and
       200 um buffer spacing, insertion at the slow corner came to 2.7 ns,
       on the limit.
     - Pin at the north middle, root gate beside it, trunk on upper metal at
       double width and spacing with buf_16 stages about 400 um apart, 2.3 ns
       budget.
     - The project's insertion-delay and skew script at every corner: 2.57 ns
       and 0.41 ns at the slow corner before routing, on placement parasitics
       (runs first full pass); 2.876 ns and 0.598 ns on the sign-off
       parasitics of the routed pass (runs routed pass); 2.571 ns and
       0.363 ns on the sign-off parasitics of the channel pass, within the
       limits, with the tree's nets split to the fanout of 8 (runs channel
       pass); 2.786 ns and 0.382 ns on those of the via rows pass, over the
       insertion limit, with the root gate driving 0.16 pF; a buffer beside
       the gate gave 2.341 ns on placement parasitics in a trial (runs clock
       tree fixes), and 2.099 ns and 0.331 ns, then 2.153 ns and 0.348 ns, on
       the sign-off parasitics of the full runs at ``c89c396`` and
       ``f7a0c1f`` (runs rc corners). With the trunk built on upper metal
       at double width and spacing, the release build gave 1.982 ns and
       0.243 ns (0.926 ns and 0.154 ns at the fast corner) on its sign-off
       parasitics (runs clk_dsp trunk, release 1.0). On the smaller outline
       of release 1.1 (die 1,833 x 1,222 um) the release build gave 1.812 ns
       and 0.231 ns at the slow corner (0.844 ns and 0.134 ns at the fast
       corner) on its sign-off parasitics (runs release 1.1). On the outline
       of releases 1.2 to 1.4 (die 1,839 x 1,226 um) the release 1.3 build
       gave 1.936 ns and 0.345 ns at the slow corner (0.867 ns and 0.143 ns
       at the fast corner) on its sign-off parasitics (runs release 1.3), and
       the release 1.4 build 1.959 ns and 0.346 ns (0.897 ns and 0.150 ns at
       the fast corner; runs release 1.4). In the release 1.5 build, with the
       ECO's useful skew inside the limit, they are 2.190 ns and 0.548 ns
       (0.975 ns and 0.227 ns at the fast corner; runs release 1.5).
   * - R10
     - medium
     - ``VDD!`` of a rotated SRAM covers only the 38.8 um or 47 um nearest
       its pin edge, so a core-wide TopMetal1 pitch of 75.6 um missed it in
       about half of the columns.
     - TopMetal1 straps placed for each column from its pin edge.
     - Sign-off macros, grid and IR drop checks pass on the routed pass's GDS
       (0.17% and 0.37% static drop) and on the channel pass's (0.160% and
       0.257%) and on the via rows pass's (0.158% and 0.231%, with the strap
       vias over the columns cut to two rows); LVS ran and failed only on the
       shorts of the unfinished route (runs routed pass, channel pass, via
       rows pass). At ``f7a0c1f`` the route is clean, LVS passes, and the
       static drop is 0.181% (VDD) and 0.241% (VSS) (runs rc corners).
   * - R11
     - low
     - The size table summed wrongly and left out about 1,400 cells of hold
       padding, ties and clock buffers.
     - Table corrected.
     - Cell count of the first synthesis in runs/.
   * - S1
     - high
     - clk_conv stops, then a full clk_dsp halt comes and goes before
       clk_conv runs again. The port's synchronizer reads accepting high
       before and after, pushes no marked pair, and a DSP that drops entries
       until a mark never takes a pair again. A halt shorter than one
       clk_conv period does the same.
     - Accepting is a four-phase handshake: the DSP raises it again only
       after the port has returned ``halt_seen``, so every halt is seen by
       the port whatever its clock does.
     - Bench run ``stop_restart`` with a clk_conv stop spanning a clk_dsp
       halt, and a halt shorter than a clk_conv period.
   * - S2
     - high
     - The responder performs an enable write and raises acknowledge, then
       ``rst_dsp_n`` clears both before the ring node sees the acknowledge.
       After release the responder sees the request still high and performs
       it again: the DSP is enabled on untrusted SRAM contents without a
       cold start. During reset no access is answered.
     - The ring node refuses while the synchronized clk_dsp reset state is
       high. After its reset the responder refuses, without performing, a
       request already high until it has seen the request low.
     - Bench run ``reset_dsp`` with an enable write timed across the reset:
       ``ENABLE`` reads 0 afterwards and the access is answered refused.
   * - S3
     - medium
     - The host clears enable just after a pass starts with a second pair
       taken; finishing both takes about 280 cycles, and a coefficient write
       arriving 40 cycles later is accepted because enable is 0, and meets a
       tap update on port B. A cold start has the same gap, and an enable
       write sent right after the cold start command let a pass start on
       half-copied taps.
     - Busy is enabled, holding any pair or running a cold start.
       Coefficient accesses, cold start, setting enable and ``STEP`` writes
       are refused while busy, and busy is readable in ``STATUS``.
     - Bench run ``cold_start``: commands sent back to back after a disable
       and after a cold start are refused until busy falls.
   * - S4
     - medium
     - After ``rst_conv_n`` clears the write pointer, the pointer and the
       flush request cross in separate synchronizers that can resolve a cycle
       apart; if the pointer wins, the read side sees unequal pointers and
       pops an old entry. RTL simulation always lets the flush win.
     - The Gray pointers take two more synchronizer stages than the flush
       request in each direction.
     - Bench run ``reset_conv`` (clean case only: RTL simulation cannot show
       the race); the crossings structure in sign-off and a review of the
       stage counts in the netlist.
