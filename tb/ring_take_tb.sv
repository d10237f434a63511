// Ring answer words at a short clk_dsp reset, on the RTL alone.
//
// The interface (Register ring) says that an access that clk_dsp had already answered when a
// clk_dsp reset began is reported either as done (4'h8 with its word) or as refused (4'h9 with
// zero), never with a mixed word. The specification (Crossings) says that the answer words must
// keep their value while the ring node may still take them. A two-state simulation cannot show a
// torn word, so this bench watches the crossing itself: the answer words (the responder's status
// and word, as the top wires them to the ring node) must not change while the node's synchronized
// acknowledge is high, nor within 1 ns before a clk_ring edge at which the node takes them.
//
// Each trial reads the ID register, waits until the responder raises the acknowledge, and asserts
// rst_dsp_n for a short time at an offset from the first clk_ring edge that samples the
// acknowledge, from 40 ns before that edge to 100 ns after it. A poll then reports the access:
// it must be 4'h8 with the ID or 4'h9 with zero, and name address 0.
//
// The bench reaches inside the design (the answer words, the node's synchronized acknowledge and
// its take), so it runs on the RTL only: tests/ring_take.sh builds it, make ring-take runs it.
module ring_take_tb;

  localparam real DSP_PERIOD  = 6.7817;
  localparam real CONV_PERIOD = 30.5176;
  localparam real SYS_PERIOD  = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real DRIVE_DELAY = RING_PERIOD / 8.0;
  localparam real TAKE_SETUP  = 1.0;              // ns before a take edge in which no word may change

  localparam logic [3:0]  NODE        = 4'hC;
  localparam logic [3:0]  TYPE_POLL   = 4'h0;
  localparam logic [3:0]  TYPE_READ   = 4'h1;
  localparam logic [3:0]  STATUS_DONE = 4'h8;
  localparam logic [3:0]  STATUS_REFUSED = 4'h9;
  localparam logic [3:0]  STATUS_PENDING = 4'hA;
  localparam logic [31:0] BLOCK_ID    = 32'h4345_0003;

  logic clk_dsp = 1'b0;
  logic clk_conv = 1'b0;
  logic clk_sys = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_conv_n = 1'b0;
  logic rst_sys_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [31:0] canc_data;
  logic        canc_valid;
  logic [71:0] bus_out_data;
  logic        bus_out_valid;
  logic        dsp_stop_ack;
  logic [7:0]  scan_out;

  always #(DSP_PERIOD / 2.0) clk_dsp = !clk_dsp;
  always #(CONV_PERIOD / 2.0) clk_conv = !clk_conv;
  always #(SYS_PERIOD / 2.0) clk_sys = !clk_sys;
  always #(RING_PERIOD / 2.0) clk_ring = !clk_ring;

  canastero_ec dut (
    .clk_dsp        (clk_dsp),
    .clk_conv       (clk_conv),
    .clk_sys        (clk_sys),
    .clk_ring       (clk_ring),
    .rst_dsp_n      (rst_dsp_n),
    .rst_conv_n     (rst_conv_n),
    .rst_sys_n      (rst_sys_n),
    .rst_ring_n     (rst_ring_n),
    .conv_tx_data   (32'd0),
    .conv_tx_valid  (1'b0),
    .conv_rx_data   (32'd0),
    .conv_rx_valid  (1'b0),
    .bus_in_data    (72'd0),
    .bus_in_valid   (1'b0),
    .canc_data      (canc_data),
    .canc_valid     (canc_valid),
    .bus_out_data   (bus_out_data),
    .bus_out_valid  (bus_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .dsp_stop_req   (1'b0),
    .dsp_stop_ack   (dsp_stop_ack),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("RING TAKE: %0.3f ns: %s", $realtime, text);
  endtask

  // CROSSING MONITOR
  // The words as the node receives them, its synchronized acknowledge, and its take.
  wire [3:0]  answer_status = dut.ring_status;
  wire [31:0] answer_word   = dut.ring_rdata;
  wire        ack_seen      = dut.u_ring.ack_seen;
  wire        take          = dut.u_ring.take;

  realtime last_change = -1.0e9;
  int      changes_checked = 0;
  int      takes_checked = 0;

  always @(answer_status or answer_word) begin
    if ($realtime > 0.0) begin
      last_change = $realtime;
      changes_checked++;
      if (ack_seen === 1'b1)
        fail($sformatf("answer words changed to %0h/%08h while the node's synchronized acknowledge is high",
                       answer_status, answer_word));
    end
  end

  always @(posedge clk_ring) begin
    if (take === 1'b1) begin
      takes_checked++;
      if ($realtime - last_change < TAKE_SETUP)
        fail($sformatf("node takes %0h/%08h %0.3f ns after the answer words changed",
                       answer_status, answer_word, $realtime - last_change));
    end
  end

  // RING PACKETS
  logic [7:0] out_bytes[$];
  logic [7:0] packet[$];

  always @(negedge clk_ring) begin
    if (ring_out_frame === 1'b1) out_bytes.push_back(ring_out_data);
  end

  // Sends one 7-byte packet for the node and returns the bytes that left in its place.
  task automatic exchange(input logic [3:0] kind, input logic [15:0] address, output logic [7:0] answer[7]);
    logic [7:0] bytes[7];
    bytes = '{{NODE, kind}, address[15:8], address[7:0], 8'd0, 8'd0, 8'd0, 8'd0};
    @(posedge clk_ring);
    out_bytes.delete();
    for (int index = 0; index < 7; index++) begin
      #(DRIVE_DELAY);
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[index];
      @(posedge clk_ring);
    end
    #(DRIVE_DELAY);
    ring_in_frame = 1'b0;
    ring_in_data  = '0;
    repeat (3) @(posedge clk_ring);
    if (out_bytes.size() != 7) fail($sformatf("packet answered with %0d bytes", out_bytes.size()));
    for (int index = 0; index < 7; index++) answer[index] = (index < out_bytes.size()) ? out_bytes[index] : 8'hxx;
  endtask

  // TRIALS
  int reports_done = 0;
  int reports_refused = 0;
  int trials = 0;

  task automatic trial(input real offset_ns, input real width_ns);
    logic [7:0] answer[7];
    logic [3:0] status;
    logic [31:0] word;
    // the read of ID
    fork
      exchange(TYPE_READ, 16'h0000, answer);
      begin
        // the first clk_ring edge that samples the acknowledge high; clk_ring rises at
        // 20 ns + k * 40 ns. An offset before the acknowledge's rise asserts at once.
        realtime first_edge;
        @(posedge dut.ring_ack);
        first_edge = RING_PERIOD / 2.0 + RING_PERIOD * $ceil(($realtime - RING_PERIOD / 2.0) / RING_PERIOD);
        if (first_edge == $realtime) first_edge += RING_PERIOD;
        if (first_edge + offset_ns > $realtime) #(first_edge + offset_ns - $realtime);
        rst_dsp_n = 1'b0;
        #(width_ns);
        rst_dsp_n = 1'b1;
      end
    join
    // the node has seen the reset or taken the answer well within 2 us
    #(2000.0);
    exchange(TYPE_POLL, 16'h0000, answer);
    status = answer[0][3:0];
    word = {answer[3], answer[4], answer[5], answer[6]};
    trials++;
    if (answer[0][7:4] !== NODE) fail("answer lost the node address");
    if ({answer[1], answer[2]} !== 16'h0000)
      fail($sformatf("report names address %02h%02h, the access was to 0000", answer[1], answer[2]));
    if (status === STATUS_DONE && word === BLOCK_ID) reports_done++;
    else if (status === STATUS_REFUSED && word === 32'd0) reports_refused++;
    else fail($sformatf("offset %0.1f ns, width %0.1f ns: report %0h with %08h, not 8 with %08h nor 9 with 0",
                        offset_ns, width_ns, status, word, BLOCK_ID));
    // a second poll repeats the report
    exchange(TYPE_POLL, 16'h0000, answer);
    if (answer[0][3:0] !== status || {answer[3], answer[4], answer[5], answer[6]} !== word)
      fail("a second poll does not repeat the report");
  endtask

  localparam real WIDTHS[6] = '{1.0, 2.5, 4.0, 5.5, 8.0, 30.0};

  initial begin
    logic [7:0] answer[7];
    #(100.0);
    rst_conv_n = 1'b1;
    rst_sys_n  = 1'b1;
    rst_ring_n = 1'b1;
    rst_dsp_n  = 1'b1;
    #(2000.0);
    // a first read, not interrupted, is done with the ID
    exchange(TYPE_READ, 16'h0000, answer);
    #(1000.0);
    exchange(TYPE_POLL, 16'h0000, answer);
    if (answer[0][3:0] !== STATUS_DONE || {answer[3], answer[4], answer[5], answer[6]} !== BLOCK_ID)
      fail($sformatf("read of ID without a reset reports %0h with %02h%02h%02h%02h", answer[0][3:0],
                     answer[3], answer[4], answer[5], answer[6]));
    for (real offset = -38.0; offset <= 100.0; offset += 2.3)
      foreach (WIDTHS[index]) trial(offset, WIDTHS[index]);
    $display("ring_take: %0d trials, %0d reported done with the ID, %0d refused with zero; %0d word changes and %0d takes checked",
             trials, reports_done, reports_refused, changes_checked, takes_checked);
    if (reports_done == 0 || reports_refused == 0) fail("the offsets did not reach both reports");
    if (failures == 0) $display("RING TAKE PASS");
    else $display("RING TAKE FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #(5.0e6);
    $display("RING TAKE FAIL: watchdog");
    $finish;
  end

endmodule
