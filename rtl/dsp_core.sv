// Driver model, filter lanes, error unit and pass control on the gated clk_dsp.
module dsp_core #(
  parameter int LANES = 3
) (
  input  logic              clk,
  input  logic [LANES+1:0]  rst_n,        // [L] lane L, [LANES] driver model, [LANES+1] pass control and error unit
  input  logic              test_mode,

  // pair FIFO read side
  input  logic              fifo_valid,
  input  logic              fifo_flush,
  input  logic [31:0]       fifo_tx,
  input  logic [31:0]       fifo_rx,
  input  logic [15:0]       fifo_seq,
  input  logic              fifo_mark,
  output logic              fifo_pop,

  // clock control
  input  logic              accepting,
  // verilator lint_off UNUSEDSIGNAL
  input  logic              enable,       // intake is gated by accepting, which is low whenever enable is
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]        step_lane,
  input  logic [3:0]        step_model,
  input  logic              cold_start,

  // status
  output logic              holding,
  output logic              cold_busy,
  output logic [15:0]       halt_count,
  output logic [31:0]       halt_seq,
  output logic [15:0]       last_seq,

  // coefficient access from the ring responder
  input  logic              coef_req,
  input  logic              coef_write,
  input  logic [2:0]        coef_unit,
  input  logic [7:0]        coef_word,
  input  logic [31:0]       coef_wdata,
  output logic              coef_ack,
  output logic [31:0]       coef_rdata,

  // east port
  output logic [31:0]       canc_data,
  output logic              canc_valid
);

  localparam logic [2:0] BASIS_UNIT = 3'd7;

  logic                  pair_valid;
  logic [31:0]           pair_tx;
  logic                  pair_ready;
  logic                  model_valid;
  logic [31:0]           model_y;
  logic                  model_take;
  logic                  model_idle;
  logic                  model_cold_busy;
  logic                  model_err_valid;
  logic [11:0]           model_err;
  logic                  basis_req;
  logic                  basis_ack;
  logic [31:0]           basis_rdata;

  logic [LANES-1:0]      lane_start;
  logic [LANES-1:0]      lane_clear;
  logic [LANES-1:0]      lane_hist_read;
  logic [LANES-1:0]      lane_hist_write;
  logic [LANES-1:0]      lane_hist_zero;
  logic [LANES-1:0][7:0] lane_hist_addr;
  logic [LANES-1:0]      lane_coef_read;
  logic [LANES-1:0][7:0] lane_coef_addr;
  // The hand-off of the last lane has no next lane.
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES:0][31:0]  lane_ref;       // [0] y(n), [L+1] hand-off of lane L
  // verilator lint_on UNUSEDSIGNAL
  logic [LANES-1:0][39:0] lane_sum_i;
  logic [LANES-1:0][39:0] lane_sum_q;
  logic [LANES-1:0]      lane_req;
  logic [LANES-1:0]      lane_ack;
  logic [LANES-1:0][31:0] lane_rdata;

  logic                  error_start;
  logic                  error_capture;
  logic                  error_clear;
  logic [31:0]           rx_held;
  logic                  err_valid;
  logic [11:0]           err;

  // PASS CONTROL
  pass_control #(
    .LANES (LANES)
  ) u_pass (
    .clk             (clk),
    .rst_n           (rst_n[LANES+1]),
    .lane_rst_n      (rst_n[LANES-1:0]),
    .fifo_valid      (fifo_valid),
    .fifo_flush      (fifo_flush),
    .fifo_tx         (fifo_tx),
    .fifo_rx         (fifo_rx),
    .fifo_seq        (fifo_seq),
    .fifo_mark       (fifo_mark),
    .fifo_pop        (fifo_pop),
    .accepting       (accepting),
    .cold_start      (cold_start),
    .pair_valid      (pair_valid),
    .pair_tx         (pair_tx),
    .pair_ready      (pair_ready),
    .model_valid     (model_valid),
    .model_take      (model_take),
    .model_idle      (model_idle),
    .model_cold_busy (model_cold_busy),
    .lane_start      (lane_start),
    .lane_clear      (lane_clear),
    .lane_hist_read  (lane_hist_read),
    .lane_hist_write (lane_hist_write),
    .lane_hist_zero  (lane_hist_zero),
    .lane_hist_addr  (lane_hist_addr),
    .lane_coef_read  (lane_coef_read),
    .lane_coef_addr  (lane_coef_addr),
    .error_start     (error_start),
    .error_capture   (error_capture),
    .error_clear     (error_clear),
    .rx_held         (rx_held),
    .holding         (holding),
    .cold_busy       (cold_busy),
    .halt_count      (halt_count),
    .halt_seq        (halt_seq),
    .last_seq        (last_seq)
  );

  // DRIVER MODEL
  assign basis_req = coef_req & (coef_unit == BASIS_UNIT);

  driver_model u_driver (
    .clk        (clk),
    .rst_n      (rst_n[LANES]),
    .test_mode  (test_mode),
    .step       (step_model),
    .cold_start (cold_start),
    .cold_busy  (model_cold_busy),
    .in_valid   (pair_valid),
    .in_tx      (pair_tx),
    .in_ready   (pair_ready),
    .out_valid  (model_valid),
    .out_y      (model_y),
    .out_take   (model_take),
    .err_valid  (model_err_valid),
    .err        (model_err),
    .idle       (model_idle),
    .coef_req   (basis_req),
    .coef_write (coef_write),
    .coef_word  (coef_word),
    .coef_wdata (coef_wdata),
    .coef_ack   (basis_ack),
    .coef_rdata (basis_rdata)
  );

  // LANES
  assign lane_ref[0] = model_y;

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    assign lane_req[index] = coef_req & (coef_unit == 3'(index));

    lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n[index]),
      .test_mode  (test_mode),
      .start      (lane_start[index]),
      .clear      (lane_clear[index]),
      .hist_read  (lane_hist_read[index]),
      .hist_write (lane_hist_write[index]),
      .hist_zero  (lane_hist_zero[index]),
      .hist_addr  (lane_hist_addr[index]),
      .coef_read  (lane_coef_read[index]),
      .coef_addr  (lane_coef_addr[index]),
      .step       (step_lane),
      .ref_in     (lane_ref[index]),
      .handoff    (lane_ref[index+1]),
      .err_valid  (err_valid),
      .err        (err),
      .sum_i      (lane_sum_i[index]),
      .sum_q      (lane_sum_q[index]),
      .ring_req   (lane_req[index]),
      .ring_write (coef_write),
      .ring_word  (coef_word),
      .ring_wdata (coef_wdata),
      .ring_ack   (lane_ack[index]),
      .ring_rdata (lane_rdata[index])
    );
  end

  // ERROR UNIT
  error_unit #(
    .LANES (LANES)
  ) u_error (
    .clk             (clk),
    .rst_n           (rst_n[LANES+1]),
    .start           (error_start),
    .capture         (error_capture),
    .clear           (error_clear),
    .rx_held         (rx_held),
    .lane_sum_i      (lane_sum_i),
    .lane_sum_q      (lane_sum_q),
    .err_valid       (err_valid),
    .err             (err),
    .model_err_valid (model_err_valid),
    .model_err       (model_err),
    .canc_data       (canc_data),
    .canc_valid      (canc_valid)
  );

  // COEFFICIENT ACCESS RETURN
  // Only the unit that was addressed acks, so the read words are merged
  // under their acks.
  always_comb begin
    coef_ack   = basis_ack;
    coef_rdata = basis_ack ? basis_rdata : 32'd0;
    for (int index = 0; index < LANES; index++) begin
      coef_ack   = coef_ack | lane_ack[index];
      coef_rdata = coef_rdata | (lane_ack[index] ? lane_rdata[index] : 32'd0);
    end
  end

endmodule
