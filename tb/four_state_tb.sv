// Four-state reset check: no control output of the block is unknown once each domain's reset has acted.
`timescale 1ns/1ps
module four_state_tb;

  logic clk_dsp = 1'b0;
  logic clk_conv = 1'b0;
  logic clk_sys = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_dsp_n;
  logic rst_conv_n;
  logic rst_sys_n;
  logic rst_ring_n;

  wire [31:0] canc_data;
  wire        canc_valid;
  wire [71:0] bus_out_data;
  wire        bus_out_valid;
  wire [7:0]  ring_out_data;
  wire        ring_out_frame;
  wire        dsp_stop_ack;
  wire [7:0]  scan_out;

  int errors = 0;
  bit skip_reset;

  // CLOCKS
  always #3.39085 clk_dsp = ~clk_dsp;
  always #15.2588 clk_conv = ~clk_conv;
  always #5.0 clk_sys = ~clk_sys;
  always #20.0 clk_ring = ~clk_ring;

  canastero_ec dut (
    .clk_dsp        (clk_dsp),
    .clk_conv       (clk_conv),
    .clk_sys        (clk_sys),
    .clk_ring       (clk_ring),
    .rst_dsp_n      (rst_dsp_n),
    .rst_conv_n     (rst_conv_n),
    .rst_sys_n      (rst_sys_n),
    .rst_ring_n     (rst_ring_n),
    .conv_tx_data   (32'h0),
    .conv_tx_valid  (1'b0),
    .conv_rx_data   (32'h0),
    .conv_rx_valid  (1'b0),
    .bus_in_data    (72'h0),
    .bus_in_valid   (1'b0),
    .canc_data      (canc_data),
    .canc_valid     (canc_valid),
    .bus_out_data   (bus_out_data),
    .bus_out_valid  (bus_out_valid),
    .ring_in_data   (8'h0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .dsp_stop_req   (1'b0),
    .dsp_stop_ack   (dsp_stop_ack),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  task automatic check(input string when);
    logic [11:0] control;
    control = {canc_valid, dsp_stop_ack, bus_out_valid, ring_out_frame, scan_out};
    if (^control === 1'bx) begin
      $display("unknown control output %s: canc_valid %b dsp_stop_ack %b bus_out_valid %b ring_out_frame %b scan_out %b",
               when, canc_valid, dsp_stop_ack, bus_out_valid, ring_out_frame, scan_out);
      errors++;
    end
  endtask

  // SEQUENCE
  // The pins fall 1 ns in, so that every flop sees the edge, are held in reset for several
  // periods of the slowest clock, then released together. Without reset (+skip_reset) the
  // outputs must stay unknown, which shows that the check can fail.
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    {rst_dsp_n, rst_conv_n, rst_sys_n, rst_ring_n} = 4'b1111;
    #1;
    if (skip_reset) begin
      {rst_dsp_n, rst_conv_n, rst_sys_n, rst_ring_n} = 4'bxxxx;
    end else begin
      {rst_dsp_n, rst_conv_n, rst_sys_n, rst_ring_n} = 4'b0000;
    end
    #200;
    check("during reset");
    if (!skip_reset) begin
      rst_dsp_n = 1'b1;
      rst_conv_n = 1'b1;
      rst_sys_n = 1'b1;
      rst_ring_n = 1'b1;
    end
    repeat (200) begin
      @(negedge clk_dsp);
      check("after release");
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
