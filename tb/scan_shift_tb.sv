// Scan shift check: every chain of the gate netlist returns a random pattern after exactly its length in clocks.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 8192;

  logic       clock = 1'b0;
  logic [7:0] scan_in = 8'h0;
  wire  [7:0] scan_out;

  int length [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  logic observed [CHAINS][2 * MAX_BITS];

  // All four clocks are driven by one 40 ns clock, as in the shift mode. Test mode opens the root
  // clock gate and bypasses the reset synchronizers, so the released reset pins hold every flop
  // out of reset.
  canastero_ec dut (
    .clk_dsp        (clock),
    .clk_conv       (clock),
    .clk_sys        (clock),
    .clk_ring       (clock),
    .rst_dsp_n      (1'b1),
    .rst_conv_n     (1'b1),
    .rst_sys_n      (1'b1),
    .rst_ring_n     (1'b1),
    .conv_tx_data   (32'h0),
    .conv_tx_valid  (1'b0),
    .conv_rx_data   (32'h0),
    .conv_rx_valid  (1'b0),
    .bus_in_data    (72'h0),
    .bus_in_valid   (1'b0),
    .canc_data      (),
    .canc_valid     (),
    .bus_out_data   (),
    .bus_out_valid  (),
    .ring_in_data   (8'h0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (),
    .dsp_stop_req   (1'b0),
    .dsp_stop_ack   (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Count of pattern bits that do not come back after a delay of the given number of clocks.
  function automatic int lost_bits(int chain, int delay, int bits);
    int lost;
    lost = 0;
    for (int index = 0; index < bits; index++) begin
      if (observed[chain][index + delay] !== pattern[chain][index]) lost++;
    end
    return lost;
  endfunction

  initial begin
    int longest;
    int bits;
    int seed;
    int failed;
    int value;
    int lost;
    int found;
    string key;

    longest = 0;
    seed = 1;
    failed = 0;

    // LENGTHS AND PATTERN
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(key, value));
      length[chain] = value;
      if (length[chain] < 1) begin
        $display("chain %0d: no length given (+length%0d=N)", chain, chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    bits = longest + 16;
    if (bits > MAX_BITS) begin
      $display("chain of %0d flops is longer than the bench takes", longest);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < bits; index++) pattern[chain][index] = $urandom % 2;
    end

    // SHIFT
    // Inputs change and outputs are sampled while the clock is low, so observed[k][c] is
    // scan_out[k] after c clocks.
    for (int cycle = 0; cycle < bits + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
      #10;
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle] = scan_out[chain];
      clock = 1'b1;
      #20;
      clock = 1'b0;
      #10;
    end

    // CHECK
    // A failing chain is searched for the delay that does return the pattern, if any.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lost = lost_bits(chain, length[chain], bits);
      if (lost == 0) begin
        $display("chain %0d: %0d flops, %0d bits returned after %0d clocks", chain, length[chain], bits, length[chain]);
      end else begin
        found = 0;
        failed++;
        for (int delay = 1; delay <= longest + 16 && found == 0; delay++) begin
          if (lost_bits(chain, delay, bits + longest - delay < bits ? bits + longest - delay : bits) == 0) found = delay;
        end
        if (found != 0)
          $display("chain %0d: %0d flops, %0d of %0d bits lost, the pattern returns after %0d clocks", chain, length[chain], lost, bits, found);
        else
          $display("chain %0d: %0d flops, %0d of %0d bits lost, the pattern returns after no delay up to %0d clocks", chain, length[chain], lost, bits, longest + 16);
      end
    end
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
