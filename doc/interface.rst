Canastero-EC interface
======================

This document gives what is seen at the ports and in the registers of
``canastero_ec``, fully enough to verify the block from. The arithmetic is in
the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Clock
     - Function
   * - west
     - ``conv_tx_data[31:0]``, ``conv_tx_valid``
     - in
     - clk_conv
     - transmit sample, I in 31:16, Q in 15:0
   * - west
     - ``conv_rx_data[31:0]``, ``conv_rx_valid``
     - in
     - clk_conv
     - received sample
   * - west
     - ``bus_in_data[71:0]``, ``bus_in_valid``
     - in
     - clk_sys
     - framer bus entry
   * - east
     - ``canc_data[31:0]``, ``canc_valid``
     - out
     - clk_dsp
     - cancelled sample
   * - east
     - ``bus_out_data[71:0]``, ``bus_out_valid``
     - out
     - clk_sys
     - framer bus exit
   * - north
     - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - clk_ring
     - register ring from the previous node
   * - north
     - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - clk_ring
     - register ring to the next node
   * - north
     - ``clk_dsp``, ``clk_conv``, ``clk_sys``, ``clk_ring``
     - in
     - 
     - clocks
   * - north
     - ``rst_dsp_n``, ``rst_conv_n``, ``rst_sys_n``, ``rst_ring_n``
     - in
     - asynchronous
     - resets, active low
   * - north
     - ``dsp_stop_req``
     - in
     - asynchronous
     - clock stop request
   * - north
     - ``dsp_stop_ack``
     - out
     - clk_dsp
     - the DSP clock is stopped
   * - north
     - ``scan_en``, ``test_mode``
     - in
     - shift
     - scan shift enable, test mode
   * - north
     - ``scan_in[7:0]``
     - in
     - shift
     - scan chain inputs
   * - north
     - ``scan_out[7:0]``
     - out
     - shift
     - scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` are held low.

Converter port
--------------

A sample is taken on a rising edge of clk_conv where its valid is high. A pair
is formed from one transmit and one received sample. Normally both arrive in
the same cycle and form a pair at once. When only one arrives, it is held
until the other kind arrives. A second sample of the same kind replaces the
held one, which is discarded. If both kinds arrive while one is held, the two
new samples form the pair and the held one is discarded. A pair reaches the
FIFO on the second rising edge of clk_conv after it is formed at the earliest,
so a pair formed on the last two edges before clk_conv stops waits until the
clock runs again. The pairs formed are numbered by a 16-bit sequence number,
which starts at 0 after ``rst_conv_n`` and wraps. Samples are not taken while
``rst_conv_n`` is asserted nor on the first three rising edges of clk_conv
after its release; the fourth edge takes them.

The DSP processes pairs in order of their sequence numbers, and each
processed pair gives exactly one cancelled sample. A pair is discarded, and
gives no cancelled sample, in these cases only:

1. While the DSP is not accepting pairs, the converter port keeps only the
   newest pair formed. Each older pair formed in that time is discarded.
2. When the DSP stops accepting, it drops the pair that it has popped from
   the FIFO and not yet taken, marked or not. When it accepts again, it drops
   the FIFO entries ahead of the first marked one, which is the pair pushed
   with the restart mark, or a marked pair that the converter port pushed
   before it saw the DSP stop accepting. A cold start drops every pair in the
   FIFO.
3. A reset of either clock domain of the pair FIFO flushes its entries. After
   a release of ``rst_conv_n`` the port pushes no pair before the flush
   handshake has ended, on the ninth rising edge of clk_conv if clk_dsp runs,
   and until then keeps only the newest pair formed, which it pushes with the
   restart mark.
4. A ``rst_dsp_n`` loses the pairs that the DSP holds.
5. A held sample replaced by a newer one of its kind, above.
6. The FIFO is full when a pair is formed. The port then keeps the newest
   pair and discards the older one, with no record. This cannot happen while
   the DSP keeps its pace of 140 cycles against the 144 of the sample rate.

The DSP accepts pairs while it is enabled, not stopping or stopped, not cold
starting and out of reset. The discards are visible in the ``HALT_COUNT`` and
``HALT_SEQ`` registers: each time the DSP takes a pair with the restart mark,
it increments ``HALT_COUNT`` and records the sequence number of the last pair
processed before it and of the marked pair. Every pair between the two was
discarded. No other pair is discarded, so the records and the pairs driven
give the exact list of processed pairs.

Cancelled samples
-----------------

``canc_valid`` is high for exactly one clk_dsp cycle for each cancelled
sample, with ``canc_data`` valid in that cycle (I in 31:16, Q in 15:0). Both
are low while ``rst_dsp_n`` is asserted and while the DSP clock is stopped.
While pairs are queued the DSP takes one every 140 cycles at best, so
cancelled samples are spaced by at most 144 cycles at the sample rate.

Framer bus
----------

``bus_out_data`` and ``bus_out_valid`` repeat ``bus_in_data`` and
``bus_in_valid`` exactly two clk_sys cycles later. Each valid beat in gives
one valid beat out, with no gap or reordering. ``bus_out_data`` follows
``bus_in_data`` in every cycle, valid or not, and also in reset. While
``rst_sys_n`` is asserted, ``bus_out_valid`` is low and the valid beats in the
two stages are lost. A beat is taken again from the fourth rising edge of
clk_sys after the release.

Register ring
-------------

The ring is a byte-wide pipeline through every node, on clk_ring. A packet is
7 consecutive bytes with the frame bit high, followed by at least one cycle
with the frame bit low. Each packet passes through the node with a latency of
exactly one clk_ring cycle. The ring never stalls.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Request (in)
     - Answer (out)
   * - 0
     - 7:4
     - node address
     - node address, unchanged
   * - 0
     - 3:0
     - type: 0 poll, 1 read, 2 write
     - status of the previous access
   * - 1, 2
     - 
     - register address, high byte first
     - address of the previous access
   * - 3 to 6
     - 
     - write data, most significant byte first
     - data of the previous access

The node address of ``canastero_ec`` is 4'hC. A packet with another address
passes unchanged, and so does every byte past the seventh. While the frame
bit is low, ``ring_out_data`` repeats ``ring_in_data`` one cycle later. A
packet for this node of fewer than 7 bytes is answered as far as it goes and
starts no access. A longer one is answered and starts its access as one of 7
bytes.

A packet with the node's address is answered in place. Its bytes leave one
cycle later rewritten with the status, address and data of the previous
access of this node. With the answer, the node starts the packet's own access,
unless a previous access is still pending, the type is poll, or the type is
unknown (status 4'hB for the next answer). A packet answered 4'hA leaves no
record, whatever its type. The host therefore sends a request and then polls,
or sends the next request, to learn the result.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Data
   * - 4'h8
     - done
     - the word read; for a write, the word sent to a register or the word
       stored in a coefficient word
   * - 4'h9
     - refused, with no effect
     - zero
   * - 4'hA
     - still pending: this packet's request was not started
     - zero
   * - 4'hB
     - unknown type or unmapped address, with no effect
     - zero
   * - 4'hC
     - no access since the node's reset
     - zero

Only the last access is reported. The address field is that of the access
reported: the pending one for 4'hA, the packet's own for 4'h9 and 4'hB, and
zero for 4'hC. A write that was refused or had status 4'hB had no effect on
any register or memory. An access in flight when clk_dsp enters reset is
answered 4'h9 once the node has seen the reset, while the reset may still be
held. If clk_dsp had already answered it when the reset began, it is reported
either as done (4'h8 with its word) or as refused (4'h9 with zero), never with
a mixed word: done if the node took the answer before it saw the reset,
refused if it saw the reset first. Its effect on registers is undone by the reset, and a coefficient write
may or may not have reached its SRAM, whose contents are untrusted after a
clk_dsp reset anyway.

The node refuses an access without passing it to clk_dsp while clk_dsp is in
reset or in the responder's 24 cycles after it, or stopped (``dsp_stop_ack``
high, as seen through a synchronizer). The
responder in clk_dsp, which runs on the free-running clock, accepts or refuses
each access whole. It refuses every access while the DSP is stopping or
stopped, and the accesses listed below while the DSP is busy. While clk_dsp
is in reset, stopping or stopped, every read or write is answered 4'h9,
mapped or not. An access that the node passed to clk_dsp before it saw
``dsp_stop_ack`` high, and that is not answered when the clk_dsp pin stops,
stays pending (4'hA) while the pin is stopped and is refused once it runs
again. The clock gate does not close while an accepted access is in progress.

Registers
---------

Addresses are 16 bits and registers 32 bits. All are in clk_dsp. Unused bits
read 0, and writes to read-only registers are refused.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 16'h0000
     - ``ID``
     - read
     - 32'h4345_0003
     - block identifier; bits 3:0 give ``LANES``
   * - 16'h0001
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``ENABLE``; bit 1 ``COLD_START`` (write 1 to start, reads 0)
   * - 16'h0002
     - ``STATUS``
     - read
     - 0
     - bit 0 enabled, bit 1 busy, bit 2 cold start running, bit 3 accepting
   * - 16'h0003
     - ``STEP``
     - read, write
     - 0
     - bits 3:0 ``S_lane``, bits 11:8 ``S_model``
   * - 16'h0004
     - ``HALT_COUNT``
     - read
     - 0
     - bits 15:0 marked pairs taken since the clk_dsp reset, wrapping
   * - 16'h0005
     - ``HALT_SEQ``
     - read
     - 32'hFFFF_FFFF
     - bits 31:16 last pair processed before the latest mark (16'hFFFF if
       none since reset), bits 15:0 the marked pair
   * - 16'h0006
     - ``LAST_SEQ``
     - read
     - 16'hFFFF
     - bits 15:0 the latest pair taken. The first pair taken after the
       clk_dsp reset carries the mark, so 16'hFFFF means none here only while
       ``HALT_COUNT`` reads 0, and in ``HALT_SEQ`` bits 31:16 only while it
       reads 0 or 1.
   * - 16'h1000 + 16'h100 L + a
     - lane ``L`` coefficient word ``a``
     - read, write
     - none
     - word ``a`` (0 to 127) holds tap ``128 L + a`` and word ``128 + a``
       its commissioning value
   * - 16'h1800 + a
     - basis SRAM word ``a``
     - read, write
     - none
     - ``a`` 0 to 127 basis history (words ``4 s + i`` of slot ``s`` = 0 to
       3 in use, ``i`` = 0, 1, 2 for orders 1, 3, 5, slot ``(k + 1) mod 4``
       for the k-th pair after a cold start, counting the first as k = 0),
       128 to 136 working, 192 to 200 commissioning model coefficients, 137
       to 191 and 201 to 255 plain memory

Any other address, and lane ``L >= LANES``, gives status 4'hB. Coefficient
and basis words hold I in bits 31:16 and Q in bits 15:0, and are written with
symmetric saturation of each half.

Busy and ordering rules
-----------------------

The DSP is busy while it is enabled, while it holds any pair (in the driver
model, the lanes or the error unit), and while a cold start runs. ``STATUS``
bit 1 shows it.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - coefficient read or write while busy
     - refused, memory unchanged
   * - coefficient access while not busy
     - done; a read after a write to the same word returns the saturated word
   * - ``CTRL`` write while busy
     - done only if it writes ``ENABLE`` = 0 and ``COLD_START`` = 0; else
       refused
   * - ``CTRL`` write with ``COLD_START`` = 1 while not busy
     - cold start begins; ``ENABLE`` in the same write is ignored and stays 0
   * - ``STEP`` write while busy
     - refused
   * - register read at any time the DSP runs
     - done
   * - any access while stopping, stopped or in clk_dsp reset
     - refused
   * - ``ENABLE`` cleared during a pass
     - no new pair is taken; the pairs held are finished and give their
       cancelled samples; busy falls after the last one
   * - stop request during a pass or a cold start
     - the pass or cold start finishes first; the gate closes at most 6
       cycles after the sample boundary
   * - stop request during a ring access
     - the access completes before the gate closes
   * - two ring requests in a row without a poll
     - the second is answered 4'hA and not started if the first is pending

A cold start copies working from commissioning sets (lane coefficient words
128 + k to k, basis words 192 to 200 to 128 to 136, with saturation), clears
every history SRAM word, the basis history, the error, the lane hand-off
registers, the driver model's held reference and pending error and the ``rx``
pass register, and drops every pair in the FIFO, marked or not. It takes
about 260 cycles. The first pair processed after it sees all history and error
at zero.

A halt is any interval in which the DSP is not accepting. The first pair that
the converter port pushes after it has seen the halt carries the restart
mark.

Clock stop
----------

The host raises ``dsp_stop_req`` and waits for ``dsp_stop_ack``. The request
is seen at most 3 clk_dsp cycles after it rises. From then on no pair is
taken. The sample boundary is the first cycle after that in which the DSP
holds no pair, no cold start runs, no ring access is in progress and
``canc_valid`` is low, so with pairs held it follows the last cancelled
sample. The root clock gate closes at most 6 clk_dsp cycles after the sample
boundary, and ``dsp_stop_ack`` rises with it. While ``dsp_stop_ack`` is high, the clk_dsp
pin may be stopped; it must run again before ``dsp_stop_req`` falls. When the
request falls, the gate opens and ``dsp_stop_ack`` falls within 4 cycles. The
first cancelled sample after that comes at most 288 clk_dsp cycles later,
counted from the fall of ``dsp_stop_ack``, or from the forming of the first
pair after it if the converter port kept none through the halt. SRAM
contents, taps, model coefficients, histories and registers are kept through
the stop.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_dsp_n``
     - The DSP returns to its power-on state: disabled, registers at reset
       values, pairs held lost, FIFO read side flushed. SRAM contents stay but
       are not trusted: the host must cold start and enable again. An access
       in flight is answered refused. The responder answers no access for 24
       clk_dsp cycles after it leaves reset (163 ns), so the ring node always
       sees the reset and refuses accesses without passing them until about
       two clk_ring cycles later. After that the responder refuses a request
       that was already raised before the reset, so no access is repeated.
       ``dsp_stop_ack`` is low while ``rst_dsp_n`` is asserted.
   * - ``rst_conv_n``
     - Pairing, the held samples, the sequence number and the FIFO write side
       are cleared, and the FIFO is flushed through the flush handshake. The
       DSP keeps running, and the pairs formed after the release reach it as
       discard case 3 of the converter port gives.
   * - ``rst_sys_n``
     - The framer stages are cleared and the beats in them lost;
       ``bus_out_valid`` is low during reset.
   * - ``rst_ring_n``
     - The ring node restarts. ``ring_out_frame`` is low during reset, and
       packets passing then are lost. After the release the node takes the
       next byte with the frame bit high as byte 0 of a packet, so the bytes
       of a packet cut by the reset pass unchanged or are answered, and start
       an access only if at least 7 of them are accepted after the release
       (never for a packet of 7 bytes). An access already passed to clk_dsp is
       either performed whole, with the address and data that the host sent,
       or not at all; its result is lost. Registers in clk_dsp keep their
       values. After release the node answers 4'hC until its first access.

No port accepts a transfer while the logic behind it is in reset, nor on the
first three rising edges of its clock after the release (two synchronizer
stages and the distribution stage). The fourth edge accepts.

Test mode
---------

With ``test_mode`` high and ``scan_en`` low the block works as in functional
mode, with the differences that the specification gives in its sections on
resets, memories and scan:

.. list-table::
   :header-rows: 1

   * - Item
     - Functional mode
     - Test mode
   * - reset pins
     - asserted asynchronously, released through the synchronizer
     - drive the reset nets directly, in assertion and release
   * - first rising edge after a release that accepts
     - the fourth
     - the first
   * - root clock gate of clk_dsp
     - closed by the stop controller
     - open whatever the stop controller does
   * - SRAMs
     - enabled
     - held idle (``*_MEN`` low)

- Assertion acts at once in both modes. After a release, the domain's logic
  leaves reset on the first rising edge of its clock, so a converter sample,
  a framer beat or a ring byte present at that edge is taken. The release
  must meet the recovery and removal times of the domain's flops, because no
  synchronizer stands behind the pin. After a release that does not, the
  first edge that accepts is not specified.
- For clk_dsp, a stop request held high across the release of ``rst_dsp_n``
  counts as raised just before the first rising edge of clk_dsp after the
  release (the fourth in functional mode). ``dsp_stop_ack`` then rises no
  more cycles after that edge than it does after a request raised just
  before an edge while the DSP is idle and out of reset.
- The stop handshake and the cancelled sample port behave through a stop as
  in functional mode. The DSP core keeps its clock while ``dsp_stop_ack`` is
  high, but it takes no pair and no ring access then, so the open gate is not
  visible at the ports.
- After a release of ``rst_conv_n`` the sequence numbers count from the pair
  formed on the first edge, but the converter port may take samples before
  the accepting handshake has ended. How many of the pairs formed ahead of
  the first marked pair are discarded is then not specified. ``HALT_SEQ``
  names the marked pair, and every pair from it on is processed.
- Otherwise pairs are taken, processed and discarded by the rules of
  functional mode, each processed pair gives one cancelled sample, and the
  registers behave as in functional mode. Because the SRAMs are held idle,
  the value of a cancelled sample and the data and effect of a coefficient or
  basis word access are not specified.
