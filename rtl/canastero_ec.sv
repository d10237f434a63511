// Canastero-EC top level: periphery, clock control and the DSP core.
module canastero_ec #(
  parameter int LANES = 3
) (
  input  logic        clk_dsp,
  input  logic        clk_conv,
  input  logic        clk_sys,
  input  logic        clk_ring,
  input  logic        rst_dsp_n,
  input  logic        rst_conv_n,
  input  logic        rst_sys_n,
  input  logic        rst_ring_n,

  input  logic [31:0] conv_tx_data,
  input  logic        conv_tx_valid,
  input  logic [31:0] conv_rx_data,
  input  logic        conv_rx_valid,
  input  logic [71:0] bus_in_data,
  input  logic        bus_in_valid,

  output logic [31:0] canc_data,
  output logic        canc_valid,
  output logic [71:0] bus_out_data,
  output logic        bus_out_valid,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        dsp_stop_req,
  output logic        dsp_stop_ack,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic [LANES+2:0] rst_dsp_copies_n;
  logic             rst_conv_sync_n;
  logic             rst_sys_sync_n;
  logic             rst_ring_sync_n;

  reset_sync #(
    .COPIES (LANES + 3)
  ) u_reset_dsp (
    .clk       (clk_dsp),
    .rst_n     (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_dsp_copies_n)
  );

  reset_sync #(
    .COPIES (1)
  ) u_reset_conv (
    .clk       (clk_conv),
    .rst_n     (rst_conv_n),
    .test_mode (test_mode),
    .rst_out_n (rst_conv_sync_n)
  );

  reset_sync #(
    .COPIES (1)
  ) u_reset_sys (
    .clk       (clk_sys),
    .rst_n     (rst_sys_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sys_sync_n)
  );

  reset_sync #(
    .COPIES (1)
  ) u_reset_ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  // CONVERTER PORT AND PAIR FIFO
  logic        accepting_port;
  logic        halt_seen;
  logic        push_ready;
  logic        push;
  logic [31:0] push_tx;
  logic [31:0] push_rx;
  logic [15:0] push_seq;
  logic        push_mark;
  logic        fifo_valid;
  logic        fifo_flush;
  logic [31:0] fifo_tx;
  logic [31:0] fifo_rx;
  logic [15:0] fifo_seq;
  logic        fifo_mark;
  logic        fifo_pop;

  conv_port u_conv (
    .clk        (clk_conv),
    .rst_n      (rst_conv_sync_n),
    .tx_data    (conv_tx_data),
    .tx_valid   (conv_tx_valid),
    .rx_data    (conv_rx_data),
    .rx_valid   (conv_rx_valid),
    .accepting  (accepting_port),
    .halt_seen  (halt_seen),
    .push_ready (push_ready),
    .push       (push),
    .push_tx    (push_tx),
    .push_rx    (push_rx),
    .push_seq   (push_seq),
    .push_mark  (push_mark)
  );

  pair_fifo u_fifo (
    .wr_clk     (clk_conv),
    .wr_rst_n   (rst_conv_sync_n),
    .push       (push),
    .push_tx    (push_tx),
    .push_rx    (push_rx),
    .push_seq   (push_seq),
    .push_mark  (push_mark),
    .push_ready (push_ready),
    .rd_clk     (clk_dsp),
    .rd_rst_n   (rst_dsp_copies_n[LANES+2]),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_flush (fifo_flush),
    .head_tx    (fifo_tx),
    .head_rx    (fifo_rx),
    .head_seq   (fifo_seq),
    .head_mark  (fifo_mark)
  );

  // CLOCK CONTROL
  logic        dsp_clk_gated;
  logic        accepting;
  logic        enable;
  logic [3:0]  step_lane;
  logic [3:0]  step_model;
  logic        cold_start;
  logic        holding;
  logic        cold_busy;
  logic [15:0] halt_count;
  logic [31:0] halt_seq;
  logic [15:0] last_seq;
  logic        coef_req;
  logic        coef_write;
  logic [2:0]  coef_unit;
  logic [7:0]  coef_word;
  logic [31:0] coef_wdata;
  logic        coef_ack;
  logic [31:0] coef_rdata;
  logic        dsp_ready;
  logic        ring_req;
  logic        ring_write;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_ack;
  logic [3:0]  ring_status;
  logic [31:0] ring_rdata;

  clock_control #(
    .LANES (LANES)
  ) u_clock (
    .clk            (clk_dsp),
    .rst_n          (rst_dsp_copies_n[LANES+2]),
    .test_mode      (test_mode),
    .gclk           (dsp_clk_gated),
    .stop_req       (dsp_stop_req),
    .stop_ack       (dsp_stop_ack),
    .halt_seen      (halt_seen),
    .accepting_port (accepting_port),
    .accepting      (accepting),
    .enable         (enable),
    .step_lane      (step_lane),
    .step_model     (step_model),
    .cold_start     (cold_start),
    .holding        (holding),
    .cold_busy      (cold_busy),
    .canc_valid     (canc_valid),
    .halt_count     (halt_count),
    .halt_seq       (halt_seq),
    .last_seq       (last_seq),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_unit      (coef_unit),
    .coef_word      (coef_word),
    .coef_wdata     (coef_wdata),
    .coef_ack       (coef_ack),
    .coef_rdata     (coef_rdata),
    .ready          (dsp_ready),
    .ring_req       (ring_req),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .ring_ack       (ring_ack),
    .ring_status    (ring_status),
    .ring_rdata     (ring_rdata)
  );

  // DSP CORE
  dsp_core #(
    .LANES (LANES)
  ) u_dsp (
    .clk        (dsp_clk_gated),
    .rst_n      (rst_dsp_copies_n[LANES+1:0]),
    .test_mode  (test_mode),
    .fifo_valid (fifo_valid),
    .fifo_flush (fifo_flush),
    .fifo_tx    (fifo_tx),
    .fifo_rx    (fifo_rx),
    .fifo_seq   (fifo_seq),
    .fifo_mark  (fifo_mark),
    .fifo_pop   (fifo_pop),
    .accepting  (accepting),
    .enable     (enable),
    .step_lane  (step_lane),
    .step_model (step_model),
    .cold_start (cold_start),
    .holding    (holding),
    .cold_busy  (cold_busy),
    .halt_count (halt_count),
    .halt_seq   (halt_seq),
    .last_seq   (last_seq),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_unit  (coef_unit),
    .coef_word  (coef_word),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack),
    .coef_rdata (coef_rdata),
    .canc_data  (canc_data),
    .canc_valid (canc_valid)
  );

  // REGISTER RING
  ring_node u_ring (
    .clk         (clk_ring),
    .rst_n       (rst_ring_sync_n),
    .in_data     (ring_in_data),
    .in_frame    (ring_in_frame),
    .out_data    (ring_out_data),
    .out_frame   (ring_out_frame),
    .dsp_ready   (dsp_ready),
    .dsp_stopped (dsp_stop_ack),
    .req         (ring_req),
    .req_write   (ring_write),
    .req_addr    (ring_addr),
    .req_wdata   (ring_wdata),
    .ack         (ring_ack),
    .ack_status  (ring_status),
    .ack_rdata   (ring_rdata)
  );

  // FRAMER BUS
  logic [71:0] bus_mid_data;
  logic        bus_mid_valid;

  framer_stage #(
    .WIDTH (72)
  ) u_framer_in (
    .clk       (clk_sys),
    .rst_n     (rst_sys_sync_n),
    .in_data   (bus_in_data),
    .in_valid  (bus_in_valid),
    .out_data  (bus_mid_data),
    .out_valid (bus_mid_valid)
  );

  framer_stage #(
    .WIDTH (72)
  ) u_framer_out (
    .clk       (clk_sys),
    .rst_n     (rst_sys_sync_n),
    .in_data   (bus_mid_data),
    .in_valid  (bus_mid_valid),
    .out_data  (bus_out_data),
    .out_valid (bus_out_valid)
  );

  // SCAN
  // The chains are stitched after synthesis, which also connects scan_en and scan_in.
  logic unused_scan;

  assign unused_scan = &{1'b0, scan_en, scan_in};
  assign scan_out    = '0;

endmodule
