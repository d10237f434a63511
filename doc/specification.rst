Canastero-EC specification
==========================

Canastero-EC is the echo canceller of a full-duplex telemetry node on long
seafloor and borehole instrument cables. It cancels the echo of the node's own
transmit signal in the received signal. Transmit samples pass through a
memory-polynomial model of the line driver, which regenerates the waveform
that is actually launched on the cable. A complex LMS filter of
``128 x LANES`` taps turns that reference into an echo estimate, which is
subtracted from the received sample. The result leaves as the cancelled
sample, and its quantized value adapts both the filter and the driver model.

The block is one flat level, ``canastero_ec``, in IHP SG13G2. Both converter
ports carry 16-bit complex samples at 1.024 Msps, so one sample pair enters
and one cancelled sample leaves every 144 cycles of clk_dsp (147.456 MHz,
6.7817 ns). The ports, the register ring and the registers are specified in
the interface document. This document gives the arithmetic, the pipeline, the
clocking and the floorplan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 3 (4 allowed)
     - filter lanes of 128 taps each
   * - ``TAPS``
     - ``128 * LANES``
     - filter length
   * - ``SCAN_CHAINS``
     - 8
     - width of ``scan_in`` and ``scan_out``

``LANES`` was set from the first synthesis (see runs/).

Notation
--------

A complex sample is a 32-bit word with I in bits 31:16 and Q in bits 15:0,
each a signed 16-bit integer. For integers:

- ``asr(v, s)`` is ``floor(v / 2**s)``, an arithmetic right shift.
- ``sats(v)`` clamps to -32767 .. 32767 (symmetric saturation).
- ``sat(v)`` clamps to -32768 .. 32767.
- ``a * b`` for complex values is the full complex product,
  ``(aI*bI - aQ*bQ, aI*bQ + aQ*bI)``, computed without loss.

Arithmetic
----------

Every value below is defined exactly. The RTL and the reference model must
agree bit for bit.

Driver model
~~~~~~~~~~~~

For pair ``n`` with transmit sample ``t = (tI, tQ)``:

1. ``b1 = (sats(tI), sats(tQ))``
2. ``p = min(asr(b1I*b1I + b1Q*b1Q, 15), 32767)``
3. ``b3 = (sats(asr(b1I*p, 15)), sats(asr(b1Q*p, 15)))``
4. ``b5 = (sats(asr(b3I*p, 15)), sats(asr(b3Q*p, 15)))``

These three basis values ``b_k(n)``, ``k`` in 1, 3, 5, are kept for two more
samples. The model has nine complex coefficients ``a(k, m)``, ``m`` in 0, 1, 2,
each 16-bit I and Q in Q2.14, so 16384 is 1.0. The reference is

``Y = sum over k, m of a(k, m) * b_k(n - m)`` (exact complex sum),

``y(n) = (sats(asr(YI, 14)), sats(asr(YQ, 14)))``.

A basis value of a sample before the first one after a cold start is zero.

Echo filter
~~~~~~~~~~~

The taps ``w(j)``, ``j`` = 0 .. TAPS-1, are 16-bit I and Q in Q1.15. The echo
estimate of pair ``n`` is

``S = sum over j of w_n(j) * y(n - j)`` (exact complex sum),

where ``w_n`` are the taps after the update with ``e(n-1)`` described below,
and ``y(i)`` of a pair before the first one after a cold start is zero. Lane
``L`` holds taps ``128 L`` to ``128 L + 127``.

Error and cancelled sample
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the received sample ``r = (rI, rQ)`` of pair ``n``:

``c(n) = (sat(rI - asr(SI, 15)), sat(rQ - asr(SQ, 15)))``.

``c(n)`` is the cancelled sample. Each component ``v`` of it is quantized to a
signed power of two: zero when ``v = 0``, else a sign (``v < 0``) and an
exponent ``E = floor(log2(|v|))``, 0 .. 15. The pair of quantized components
is the error ``e(n)``. The error of a pair before the first one after a cold
start is zero.

Updates
~~~~~~~

An update term multiplies a component ``x`` of a 16-bit value by a quantized
error component ``q`` and a step ``2**-S``:

- ``term(x, q, S) = 0`` if ``q`` is zero;
- else with ``s = 15 + S - E``, ``term = -rnd(x, s)`` for a negative ``q``
  and ``rnd(x, s)`` for a positive one.

``S`` is 0 .. 15, so ``s`` is 0 .. 30. ``rnd(x, s)`` is ``x / 2**s`` rounded
to nearest with halves away from zero: ``asr(x + 2**(s-1), s)`` for
``x >= 0`` and ``-asr(-x + 2**(s-1), s)`` for a negative ``x``, and ``x`` for
``s = 0``. The term of ``-x`` is then exactly minus that of ``x``, so the
rounding carries no bias towards either sign of the error. The complex
update of a 16-bit value ``w`` by error ``e`` and reference ``x`` is
``w + e * conj(x)`` with each product replaced by its term:

- ``dI = term(xI, eI, S) + term(xQ, eQ, S)``
- ``dQ = term(xI, eQ, S) - term(xQ, eI, S)``
- ``w' = (sats(wI + dI), sats(wQ + dQ))``

Tap ``j`` is updated at the start of its use for pair ``n``:
``w_n(j) = upd(w_{n-1}(j), e(n-1), y(n-1-j), S_lane)``.

The driver model applies ``e(n)`` after it has formed ``y(n+1)``:
``a(k, m) = upd(a(k, m), e(n), b_k(n-m), S_model)``. So ``y(n+1)`` uses the
coefficients updated through ``e(n-1)``, whatever the arrival timing.

``S_lane`` and ``S_model`` are the ``STEP`` register's fields as they stand
when the update is made, so a ``STEP`` write between passes also applies to
the error still pending.

The filter is held to this depth of cancellation: with zero commissioning
taps, ``a(1, 0) = 1.0``, ``S_lane = 2``, ``S_model = 15``, transmit samples
uniform in -4000 .. 4000 and a noiseless linear echo of six taps whose
gains have a magnitude of ``0.03 / (1 + k)``, the cancelled samples of pairs
2,001 to 3,000 after the enable carry at least 11 dB less power than the
echo (the testbench's run ``cancel``, with 3 and with 4 lanes).

Saturation
~~~~~~~~~~

References and taps are held to -32767 .. 32767 wherever they are produced
(driver model output, tap and coefficient updates, writes from the ring), so
no complex product of two of them reaches ``2**31``. A ring write of 0x8000
into either half of a coefficient or basis word stores 0x8001.

Sizes of the sums: products are 32 bits, a lane sum of 128 products fits 40
bits, and the sum of four lanes fits 42 bits.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - converter port
     - ``conv_port``
     - clk_conv
     - input registers, pairing, sequence numbers, newest-pair register, FIFO
       write side, accepting handshake
   * - pair FIFO
     - ``pair_fifo``
     - clk_conv to clk_dsp
     - 4 entries of 32 + 32 data, 16 sequence and 1 mark bits in flip-flops,
       Gray pointers, flush handshake
   * - DSP core
     - ``dsp_core``
     - clk_dsp, gated
     - pass control, driver model, lanes, error unit
   * - pass control
     - ``pass_control``
     - clk_dsp, gated
     - pass start, tap counters (one copy a lane), cold start sequencer,
       pair intake, sample boundary, sequence records
   * - driver model
     - ``driver_model``
     - clk_dsp, gated
     - basis computation, one time-shared complex multiplier, basis SRAM
   * - lane
     - ``lane``
     - clk_dsp, gated
     - coefficient SRAM, history SRAM, tap update, two-stage complex
       multiplier, accumulator, hand-off register
   * - error unit
     - ``error_unit``
     - clk_dsp, gated
     - ``rx`` pass register, lane adder, subtract, saturate, quantize, error
       return, output register
   * - clock control
     - ``clock_control``
     - clk_dsp, free-running
     - stop synchronizer, stop state machine, root clock gate, ring responder,
       registers
   * - ring node
     - ``ring_node``
     - clk_ring
     - packet receive and rewrite, handshake to the responder
   * - framer stage
     - ``framer_stage``
     - clk_sys
     - one register stage of the framer bus (two instances)
   * - reset synchronizer
     - ``reset_sync``
     - each
     - two stages at the root, one replicated distribution stage
   * - wrappers
     - ``sram_2p``, ``sram_1p``, ``clock_gate``, ``sync_cell``
     - 
     - the kit's SRAMs, ``sg13g2_slgcp_1``, two-flop synchronizer

Instance names that the flow finds by query: ``u_dsp``, ``u_dsp.u_driver``,
``u_dsp.g_lane[L].u_lane``, ``u_dsp.u_error``, ``u_dsp.u_pass``, ``u_clock``,
``u_ring``, ``u_conv``, ``u_fifo``, ``u_framer_in``, ``u_framer_out``,
``u_reset_dsp``, ``u_reset_conv``, ``u_reset_sys``, ``u_reset_ring``; SRAMs
at ``*.u_coef_ram.u_sram``, ``*.u_hist_ram.u_sram`` and
``u_dsp.u_driver.u_basis_ram.u_sram``; the root gate at
``u_clock.u_root_gate.u_cell``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Kit macro
     - Ports
     - Words 0 to 127
     - Words 128 to 255
   * - lane coefficients
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A reads the pass, B writes updates
     - working taps
     - commissioning taps
   * - lane history
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - single
     - circular reference history
     - continues the circle
   * - basis
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A writes, B reads
     - basis history
     - model coefficients: working at 128 + 3m + i, commissioning at
       192 + 3m + i, with i = 0, 1, 2 for orders 1, 3, 5

The wrappers tie the BIST inputs off, ``*_DLY`` to 1 and the bit masks to all
ones, and hold ``*_MEN`` low in reset and in test mode. An SRAM output holds
its last read word until the next read.

Pass timing
-----------

A pass processes one pair in the lanes. It issues coefficient reads at cycles
0 to 127, one tap a cycle, and history reads one cycle ahead of them. Lane
``L`` takes its newest reference from a register: ``y(n)`` for lane 0, and
for lane ``L > 0`` the reference that lane ``L-1`` used for its tap 127 in the
previous pass. The history SRAM supplies the 128 older references (tap 127's
update needs ``y(n-1-127-128L)``), and the newest reference is written last,
so the single-port history SRAM is busy 129 cycles of the 144.

The loop from the last coefficient read to the error registered in every lane
is limited to 12 cycles, and it takes exactly 12:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 127
     - SRAM read of tap 127 issued
   * - 128
     - data out (5.39 ns clock to data at the slow corner), registered at the
       pins
   * - 129
     - update add, write back
   * - 130
     - complex multiply, Booth rows reduced to three carry-save words
   * - 131
     - accumulate in carry-save form
   * - 132
     - final add, lane output register
   * - 133
     - transport to the error unit
   * - 134
     - lane sum and subtract in one carry-save tree, low carry
   * - 135
     - add of bits 41 to 15
   * - 136
     - saturate
   * - 137
     - quantize; cancelled sample into the east output register
   * - 138
     - error registered in every lane

The plan gave 11 cycles. Placed timing at the slow corner asked for a second
stage in the error unit's add, and the lane's product add and accumulator
add were folded into one carry-save accumulation to pay for it, so the loop
stands at the limit with no spare cycle.

The next pass may start once ``e(n)`` is in every lane: its first cycle
(cycle 139) latches the shift amounts from the error, so the DSP takes a pair
every 140 cycles at best. The 4 cycles of margin against the 144-cycle
sample period cover the frequency offset of the asynchronous clk_conv (at
most 2.8%). The driver model forms ``y(n+1)`` while the lanes work on pass
``n``, so two pairs are in flight, and ``r(n)`` waits in the pass register of
the error unit, loaded when pass ``n`` starts.

Derived margins:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Limit
   * - error loop, last coefficient read to error in every lane
     - 12 cycles
     - 12 cycles
   * - pass pace
     - 140 cycles
     - 144 cycles
   * - restart to first cancelled sample
     - about 20 + D + 140 with D = 29, measured 184 to 188 cycles
     - 288 cycles (2 sample periods)
   * - stop, last cancelled sample to gate closed
     - 4 cycles
     - 6 cycles after the sample boundary
   * - SRAM read, clock to data at the slow corner
     - 5.39 ns of 6.78 ns, capture flops at the pins
     - 6.58 ns with 0.2 ns uncertainty

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - clk_dsp
     - 6.7817 ns
     - the DSP core behind one root clock gate; clock control, the
       synchronizers into clk_dsp and the reset synchronizer free-running
   * - clk_conv
     - 30.5176 ns
     - converter port, FIFO write side
   * - clk_sys
     - 10 ns
     - framer stages
   * - clk_ring
     - 40 ns
     - ring node

All four are asynchronous to one another. The modes are ``func`` and
``shift`` (every clock at 40 ns, ``scan_en`` = 1, ``test_mode`` = 1).

Clock-tree budget for clk_dsp: the pin is at the middle of the north edge and
the root gate beside it. The reach to the far corners is about 2,100 um. A
trunk on upper metal at double width and spacing with buf_16 stages about
400 um apart gives about 2.3 ns of insertion at the slow corner against the
limit of 2.7 ns. As built, the trunk is every clk_dsp tree net from the pin
down to the inputs of the leaf buffers. These nets carry a rule of twice the
layer width and spacing (0.4 um and 0.42 um on Metal2 to Metal5) and are
routed on Metal4 and Metal5, and their buf_16 stages are the tree builder's,
at a buffer distance of 500 um. The SRAM clock pins are clocked early, inside the skew limit
of 0.6 ns, because the SRAM inputs have large hold times. Useful skew sits inside the same
limit: the tree stage clocks the driver model's ``sum_1`` and ``carry_1`` registers one buffer
late, and the timing ECO gives the registers that still miss setup a later clock by buffers
at their clock pins, or moves the registers that launch those paths to a net above the leaves,
which then loses the trunk rule; it keeps the spread of the clk_dsp sinks within 0.55 ns.

SRAM clock window
~~~~~~~~~~~~~~~~~

We call E the time by which the SRAM clock pins arrive before the registers
(mean register arrival of clk_dsp less mean SRAM clock arrival). Four bounds
limit E at each corner:

- Input hold. E is at least the SRAM hold time plus 0.05 ns, less the
  launching flop's minimum clock to Q and the path delay.
- Read setup. E is at least the SRAM clock to data out plus the capture
  flop's setup time and 0.2 ns, less the period of 6.7817 ns.
- Input setup. E is at most the period less 0.2 ns, the SRAM setup time, the
  launching flop's maximum clock to Q and the path delay.
- Read hold. E is at most the SRAM minimum clock to data out less the capture
  flop's hold time and 0.05 ns.

The table takes the path delay as zero and leaves the 5% derates out. The
flops on both sides are sg13g2_sdfrbpq_1, the scan flop that the design uses,
read at 0.0186 ns of clock and data slew and 0.0234 pF on Q. The SRAM figures
are read at the sixth clock slew index of each corner's table (0.3496, 0.244
and 0.2016 ns, just above the slews at the SRAM clock pins), at its third
input slew index (0.0616, 0.040 and 0.0344 ns, near the median input slew)
and at 0.0339 pF on the data out. The worse of rise and fall is taken. The
SRAM figures come from the kit's abstract Liberty views and are estimates,
and the SRAMs' fast view is at -55 C. Each cell gives the bound on E in ns
and, in parentheses, the Liberty figure it rests on. A negative E means late.

.. list-table::
   :header-rows: 1

   * - Bound
     - Pins
     - Slow 1.08 V 125 C
     - Typical 1.2 V 25 C
     - Fast 1.32 V -40 C
   * - flop figures
     - clock to Q, setup, hold
     - 0.391, 0.342, -0.232
     - 0.249, 0.213, -0.147
     - 0.168, 0.132, -0.095
   * - input hold, E at least
     - address, 2P and 1P
     - 0.77 (1.111)
     - 0.50 (0.700)
     - 0.36 (0.478)
   * - input hold, E at least
     - data in, 2P
     - 0.75 (1.086)
     - 0.33 (0.531)
     - 0.29 (0.411)
   * - input hold, E at least
     - data in, 1P
     - 0.62 (0.959)
     - 0.38 (0.579)
     - 0.25 (0.373)
   * - input hold, E at least
     - WEN, REN, MEN, 2P and 1P
     - 0.33 (0.673)
     - 0.25 (0.450)
     - 0.21 (0.325)
   * - read setup, E at least
     - data out, 2P
     - -0.80 (5.442)
     - -3.22 (3.153)
     - -4.47 (1.984)
   * - read setup, E at least
     - data out, 1P
     - -0.93 (5.313)
     - -3.21 (3.160)
     - -4.50 (1.952)
   * - input setup, E at most
     - every input, WEN and MEN the tightest
     - 6.00 (0.189)
     - 6.22 (0.115)
     - 6.35 (0.068)
   * - read hold, E at most
     - data out, 2P
     - 5.50 (5.317)
     - 3.18 (3.083)
     - 1.99 (1.944)
   * - read hold, E at most
     - data out, 1P
     - 5.37 (5.189)
     - 3.19 (3.089)
     - 1.96 (1.912)
   * - window without padding
     -
     - 0.77 to 5.37
     - 0.50 to 3.18
     - 0.36 to 1.96
   * - window measured on the release build
     - with padding and derates
     - -0.084 to 1.561
     - -0.084 to 2.915
     - -0.020 to 1.798
   * - E measured on the release build
     -
     - 0.004
     - 0.030
     - 0.034

The hold bound of the address inputs alone asks for more at the slow corner
than the skew limit allows, so no fixed early arrival can close the hold side.
It is closed by padding instead. ``repair_timing -hold`` with a margin of
0.05 ns runs after the tree is built and again in the ECO on the parasitics
extracted from the routed design, and puts delay cells (sg13g2_dlygate4sd3_1,
about 0.7 ns at the slow corner) in front of the inputs that miss. Before it,
after the tree, each SRAM input under that margin gets such a cell in front
of the SRAM pin alone, so that the register's other loads do not wait behind
it. Each
lowers the input hold bound of its path by its delay. The early clock only
reduces the padding needed. On the late side the skew limit binds long before
any timing bound.

What must hold at every corner is that E lies inside the window that the
timing graph gives. Moving the SRAM clock pins earlier by d adds d to the hold
slack at the SRAM inputs and to the setup slack of the read paths, and takes
d from the other two, so the window is E - min(input hold slack, read setup
slack) to E + min(input setup slack, read hold slack). The clock tree check
(``make clock-tree``) measures it on the final database with the sign-off
parasitics and the derates, and fails when E lies outside it at any corner.
The measured rows come from the release 1.5 build (runs, release 1.5). There E
stands closest to the hold side at every corner (+0.088, +0.114 and +0.054 ns
of input hold slack at the slow, typical and fast corners; +0.118 ns of read
setup slack at lane 2's coefficient SRAM at the slow corner). Release 1.4
measured E at -0.001, 0.025 and 0.029 ns, release 1.3 at 0.085, 0.075 and 0.060 ns,
release 1.1 at -0.007, 0.022 and 0.027 ns, and release 1.0 at 0.125, 0.084
and 0.051 ns. The padding in front of
the SRAM inputs makes up the difference.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released through two synchronizer stages on the domain's free-running clock
and a third, distribution stage. For clk_dsp the third stage is replicated
(one copy for each lane, one for the driver model, one for pass control and
the error unit, and one for clock control) and each copy drives a local reset
net, so release reaches every flop in 3 cycles, inside the limit of 4, and
recovery is met within one period. In test mode the synchronizers are bypassed and the reset
pins drive the reset nets directly. Datapath registers that a pass overwrites
before use carry no reset.

What a reset of one domain alone does is specified in the interface document.

Clock stop
----------

``dsp_stop_req`` is asynchronous and is synchronized on the free-running
clk_dsp. Once it is seen, the DSP takes no new pair and finishes the pairs it
holds, in the driver model and in the lanes. The sample boundary is the end of
the last such pass: error returned, cancelled sample presented and
``canc_valid`` low again, driver model idle, no ring access in progress. The
root clock gate closes at most 6 cycles after the sample boundary and
``dsp_stop_ack`` rises. The SRAMs are idle with ``*_MEN`` low, so their
contents are kept. While the gate is closed, every gated output holds its idle
value.

Restart and the newest pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the DSP is not accepting pairs (stopping, stopped, disabled, cold
starting or in reset), the converter port keeps only the newest pair in a
holding register and discards older ones. The accepting flag is a four-phase
handshake with the converter port:

1. The DSP lowers ``accepting`` and drops the pair that it has popped from
   the FIFO and not yet taken, marked or not.
2. The converter port sees it low, starts to hold the newest pair, and returns
   ``halt_seen`` high.
3. The DSP raises ``accepting`` again only after it has seen ``halt_seen``
   high, and from then on drops every FIFO entry ahead of the first marked
   one. A marked pair that is still in the FIFO then, pushed before the
   converter port saw the halt, counts as the first marked one, so it and any
   pair pushed behind it are processed before the held pair.
4. The converter port sees ``accepting`` high, pushes the held pair (or, with
   none held, the next pair formed) with the restart mark, lowers
   ``halt_seen``, and pushes later pairs normally.

Because step 3 waits for step 2, a halt is seen by the converter port even if
clk_conv was stopped through the whole halt, or the halt was shorter than one
clk_conv period. After a restart the DSP holds one pair, or in the case of
step 3 also the earlier marked pair and any pair behind it, so no backlog
builds up from stop to stop. A cold start drops every pair in the FIFO, so
after a cold start the held pair is the first processed. The first cancelled
sample comes about 20 + D + 140 cycles after the gate opens, inside the limit
of 288. A stop of clk_conv needs no handshake: the DSP waits for the next
pair.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - converter pairs
     - clk_dsp
     - asynchronous FIFO, Gray pointers synchronized in 4 stages
   * - FIFO flush request, each direction
     - other side
     - two-stage synchronizer, and acknowledge back in two stages
   * - ``accepting``
     - clk_conv
     - two-stage synchronizer
   * - ``halt_seen``
     - free-running clk_dsp
     - two-stage synchronizer
   * - ring request, held address and data
     - free-running clk_dsp
     - four-phase request and acknowledge, two stages each way, held data
       qualified by the request
   * - clk_dsp reset state, ``dsp_stop_ack``
     - clk_ring
     - two-stage synchronizers
   * - ``dsp_stop_req``
     - free-running clk_dsp
     - two-stage synchronizer
   * - reset pins
     - each domain
     - reset synchronizer

The pointers take two more stages than the flush request, so that after a
reset of one side the other side is already blocked by the flush request when
the cleared pointer arrives. Without that, the read side could see unequal
pointers for one cycle and pop an old entry.

The held words of the ring handshake (the request's address and data, the
answer's status and word) carry no reset. A reset of one side clears its
request or acknowledge at once, while the other side may still take the words
for two more edges of its clock, so the words must keep their value. Each side
loads its words only with a rise of its request or acknowledge, and never
while the other side's synchronized copy of it can be high. After a clk_dsp
reset the responder keeps ``ready`` and the acknowledge low for 24 clk_dsp
cycles after it leaves reset (163 ns, about four clk_ring periods), and answers
no request before that. The ring node therefore sees both low, and its two
edges of take have passed, before the answer words can be loaded again. It
refuses a pending access itself or, if a packet addressed to it passes while
it sees ``ready`` low, takes the responder's refusal after the hold-off.
After a clk_ring reset the node loads the request words only at the start of
an access, which takes a whole packet of 7 clk_ring edges, while the responder
stops reading them two clk_dsp edges after the request falls.

Size
----

With ``LANES`` = 3 the RTL of releases 1.4 and 1.5 synthesizes to 47,664 standard
cells and 7 SRAMs, with 630,878 um2 of standard cells. Releases 1.2 and 1.3
had 47,526 cells and 629,729 um2, release 1.1 had 46,517 cells and 620,158
um2, and release 1.0 had 72,751 cells and 818,018 um2. The count leaves out
the 3,038 ``sg13g2_buf`` cells of the netlist, because ABC
adds them and the floorplan stage removes them. The synthesis flattens the
multipliers, carry-save trees and update terms into the lane, the driver
model and the error unit before mapping, keeps every other module
whole until the mapped netlist is flattened, and maps the converter port,
ring node, framer stages, reset synchronizers, pair FIFO and clock control
for area and the rest for delay (the flow's settings ``SYNTH_FLATTEN`` and
``SYNTH_AREA_UNITS``). The table below is the planned size, by unit. ``make
unit-size`` generates it: it repeats the synthesis of ``make synth`` with the
same script, tags the cells of every mapped module with their unit just before
the netlist is flattened, and counts the flat netlist by tag, so the rows add
up exactly to the flat figures. A row holds all instances of its unit. Areas
are from the slow Liberty. Each row is rounded to 1 um2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Cells without ties
     - Tie cells
     - Flip-flops
     - Cell area (um2)
   * - driver model
     - ``driver_model``
     - 1
     - 7,307
     - 741
     - 738
     - 101,023
   * - lane
     - ``lane``
     - 3
     - 27,534
     - 2,403
     - 2,518
     - 374,338
   * - error unit
     - ``error_unit``
     - 1
     - 2,605
     - 482
     - 564
     - 48,498
   * - pass control
     - ``pass_control``
     - 1
     - 755
     - 113
     - 266
     - 19,102
   * - DSP core glue
     - ``dsp_core``
     - 1
     - 299
     - 0
     - 0
     - 2,803
   * - clock control
     - ``clock_control``
     - 1
     - 677
     - 36
     - 112
     - 10,549
   * - converter port
     - ``conv_port``
     - 1
     - 448
     - 144
     - 169
     - 12,528
   * - pair FIFO
     - ``pair_fifo``
     - 1
     - 1,488
     - 324
     - 370
     - 30,900
   * - ring node
     - ``ring_node``
     - 1
     - 634
     - 93
     - 166
     - 12,765
   * - framer stage
     - ``framer_stage``
     - 2
     - 146
     - 144
     - 146
     - 8,197
   * - reset synchronizer
     - ``reset_sync``
     - 4
     - 33
     - 4
     - 17
     - 1,011
   * - SRAM wrappers
     - ``sram_1p``, ``sram_2p``
     - 7
     - 36
     - 1,210
     - 0
     - 9,105
   * - top glue
     - ``canastero_ec``
     - 1
     - 0
     - 8
     - 0
     - 58
   * - total
     - 
     - 
     - 41,962
     - 5,702
     - 5,066
     - 630,878
   * - SRAM macros (estimate)
     - 
     - 7
     - 
     - 
     - 
     - 533,532

- A flip-flop is a cell whose Liberty cell has an ``ff`` group, so the root
  clock gate is counted with the other cells.
- The SRAM wrappers hold the memory enable gating and the tie cells on the
  macros' BIST, mask and delay pins.
- The flow removes 131 cells from the last lane after flattening. Its
  hand-off register (32 flip-flops) and the logic in front of it have no next
  lane to feed. The three lanes come from the same RTL but are mapped as three
  modules, which synthesis does not make exactly equal. Before flattening the
  modules hold 47,795 cells. The unused result bits of the driver model's
  multiplier, removed after flattening at release 1.0, now go before mapping,
  since the multiplier is flattened into the driver model.
- The synthesized netlist keeps one tie cell for each constant pin (5,702).
  After placement the flow shares them, and each tie cell drives up to 8
  nearby loads, the kit's fanout limit (flow/place.tcl, TIE CELLS), and 996
  remain after placement in releases 1.4 and 1.5 (997 in release 1.3; release 1.1 kept
  992 of its 5,663).
- Compared with release 1.0, 87 flip-flops are gone. Release 1.1 removed 98
  that held constants reaching them across the flattened multiplier ports,
  the rounded update terms of release 1.2 add 6, one in each lane and
  three in the driver model, and the responder's hold-off count of release
  1.4 adds 5.
- Against release 1.1 the block grows by 1,009 cells. The lanes (723 cells)
  and the driver model (227) grow because their update terms are now rounded.
  The clock control gains 37, of which 34 are tie cells on the reset pins of
  the ring answer flip-flops, which no longer have a reset. The error unit
  and the converter port, whose RTL did not change, gain 22.
- Against releases 1.2 and 1.3 the block grows by 138 cells. The clock
  control gains 60 cells and 5 flip-flops, the responder's hold-off count
  after a clk_dsp reset. The lanes (41 cells), the driver model (44) and the
  pass control (-6), whose RTL did not change, differ as synthesis maps them.
- The SRAM area rests on the kit's abstract views and is an estimate.

The first estimate was 32,600 cells for three lanes, with about 1,500 cells
for each 16 x 16 multiply, and set about 1,400 cells of hold padding, tie
cells and clock buffers apart. By the groups of that estimate, with the tie
cells counted in each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Estimate
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - lanes (3)
     - 22,500
     - 52,852
     - 29,173
     - 29,896
   * - driver model
     - 5,000
     - 8,629
     - 7,777
     - 8,004
   * - error unit, pass control, clock control
     - 2,000
     - 5,753
     - 4,559
     - 4,615
   * - converter port and FIFO
     - 1,200
     - 2,810
     - 2,401
     - 2,404
   * - ring node and registers (the registers are in the clock control)
     - 1,500
     - 817
     - 727
     - 727
   * - framer pipeline, resets
     - 400
     - 337
     - 327
     - 327
   * - SRAM wrappers, DSP core and top glue
     - 
     - 1,553
     - 1,553
     - 1,553
   * - total
     - 32,600
     - 72,751
     - 46,517
     - 47,526

At release 1.0 the causes of the difference were checked against its netlist and
against three trial syntheses of the same RTL, each of which changed the flow's script in one
or two steps. The trials were counted the same way and were not timed, so they
bound the causes and are not candidate netlists.

- Hierarchy kept through mapping. ABC maps every module on its own, so
  constants do not propagate and logic is not restructured across module
  ports. The Booth rows that a multiplier passes to its carry-save trees carry
  constant bits, and in the netlist 1,992 tie-low cells feed 3,116 logic cells,
  about 2,900 of them in the carry-save trees of the lane multipliers.
  Flattening before the flip-flops are mapped, with the delay script
  unchanged, gave 47,420 cells (25,331 fewer) and 963 tie-low cells. That
  netlist also carried 45,605 buffers from ABC's buffering, so the figure
  bounds the logic only. This is the largest cause.
- Delay-oriented mapping. The flow maps with ``map -B 0.9`` followed by ABC's
  buffering and sizing. An area script (``strash; dch; map -a; topo``) on the
  kept hierarchy gave 59,904 cells (12,847 fewer) and 725,168 um2. On the
  flattened design it gave 46,143 cells, only 1,277 fewer than the delay
  script there.
- A tie cell for each flip-flop without a reset. Every flip-flop of the kit
  has a reset pin, and 4,494 of the 5,153 flip-flops have no reset, so each of
  them has a ``sg13g2_tiehi`` of its own on ``RESET_B``. With the 1,250 tie
  cells on SRAM pins and the tie-low cells of the first cause, the netlist
  holds 7,779 tie cells, far more than the 1,400 cells set apart.
- Booth multipliers. Before flattening, a lane's complex multiplier (four
  16 x 16 products, radix-4 Booth rows reduced in two carry-save trees) holds
  11,187 cells without ties, about 2,800 a product against the estimated
  1,500, and with its 876 tie cells it is larger than the estimate for the
  whole lane. Its pipelining is a small part, at 252 flip-flops. The driver
  model's multiplier holds 4,932 cells, 341 tie cells and 350 flip-flops. How
  much of the size of a product comes from the first two causes is not known
  by unit, because the cells that ABC maps in a flat design carry no unit.

Release 1.1 takes the first and third causes in: the arithmetic is flattened
into its unit before mapping, and the tie cells are shared after placement.
Area mapping is kept to the units whose timing has room, since mapping every
unit for area left clk_dsp 1.247 ns short after placement (runs, area
recovery). Release 1.2 keeps that flow and flattens the new update terms with
the rest of the arithmetic. The block has 47,526 cells at synthesis, 1.46
times the estimate, and 42,820 once the tie cells are shared, 1.31 times
(release 1.1 had 41,846, 1.28 times). The requirements' figure of about 32,000
cells is not met, mostly because of the Booth multipliers, and the table by
unit takes the place of the estimate as the planned size.

Floorplan
---------

The outline is a 3:2 rectangle with its long edges north and south, with the
core sized for a starting utilization of 53% (synthesized standard cells and
macros over the core area). The floorplan stage derives it from the
synthesized area. At release 1.2 the synthesized cells take 629,778 um2 by
their LEF outlines and the seven SRAMs 533,532 um2, so the core needs 2.19
mm2. With a 10.08 um margin that gives a die of 1,838.88 x 1,225.98 um
(2,254,430 um2) and a core of 1,818.72 x 1,202.04 um (53.2%), as the floorplan
stage reports it. The core holds 318 rows of 3.78 um, and the row grid moves
its lower edge to 11.34 um and its upper edge to 12.60 um below the die edge.
Release 1.1, from 620,209 um2 of synthesized cells, had a die of 1,833.12 x
1,222.20 um, and release 1.0, from 818,048 um2, a die of 1,980.96 x 1,320.48
um. The stacked lane column, both SRAMs and the two halos between them, is
1,143.5 um high, so it fits the core height with 58.6 um to spare and the
history SRAM stays under its coefficient SRAM. The history SRAM stands at the
bottom of the core and the coefficient SRAM at its top, so that the spare
height is one channel in the middle of each lane column, 58.4 um between the
SRAMs once their origins are snapped to 0.42 um (34.4 um between their halos).
The channel is kept free of cells for the wires that cross the column (runs,
routed pass). The SRAMs are rotated into columns so that their pin edge, which
carries every signal pin on Metal2, faces the logic band of their unit. Each
lane is one column, the coefficient SRAM (137 x 703 um rotated) above the
history SRAM (119 x 417 um), with its logic band beside it. From west to east:

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - west
     - converter port, pair FIFO, driver model and its basis SRAM column,
       framer stage 1
   * - lanes 0 .. LANES/2 - 1
     - SRAM column, logic band facing east
   * - centre
     - error unit, pass control, clock control, ring node below the north
       edge, clk_dsp pin and root gate at the north middle
   * - remaining lanes
     - mirrored, pin edges facing the centre
   * - east
     - output register, framer stage 2

The SRAM columns block Metal1 to Metal4, so the framer bus, the error return,
``r(n)`` and the lane sums cross them on Metal5, which runs horizontally, with
repeaters in the logic bands. Signals use Metal1 to Metal5, the grid uses
Metal5 and TopMetal1, and TopMetal2 belongs to the chip.

Pins: converter and framer inputs on the west edge, cancelled samples and
framer outputs on the east edge, the ring, clocks, resets, stop handshake and
scan on the north edge.

Power grid
----------

Metal1 rails, Metal5 horizontal straps over the logic bands, TopMetal1
vertical straps over the whole core, and the block's supply pins on
TopMetal1. The rotated SRAMs carry their supply bars on Metal4 across the
column. ``VDD!`` covers only the 38.8 um (single port) or 47 um (two port)
nearest the pin edge and ``VDDARRAY!`` the far part, so each column gets its
own TopMetal1 straps placed from its pin edge (VDD at about 20 um, VSS at
about 45 um and VDD at about 85 um, mirrored for mirrored columns), each
dropping to the bars through via stacks. The static drop is limited to 3% a
rail.

Scan
----

Flip-flops become scan flip-flops after synthesis and are stitched by
location into 8 chains: chains 0 to 3 hold the gated clk_dsp flops, chain 4
the free-running clk_dsp flops, chain 5 clk_conv, chain 6 clk_sys and chain 7
clk_ring. In test mode the root gate is open (its test enable is
``test_mode``) and the reset synchronizers are bypassed. No chain ends on a
synchronizer stage other than the last, because such a stage must drive its
next stage alone: stitching keeps first stages off a chain's end, and the
scan-end stage after the ECO moves any other stage off it on the routed
database. ``scan_out`` is tied low in the RTL until the chains are stitched.
