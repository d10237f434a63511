// Converter port: pairs transmit and received samples and feeds the pair FIFO.
module conv_port (
  input  logic        clk,           // clk_conv
  input  logic        rst_n,

  input  logic [31:0] tx_data,
  input  logic        tx_valid,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,

  input  logic        accepting,     // from clk_dsp
  output logic        halt_seen,

  input  logic        push_ready,
  output logic        push,
  output logic [31:0] push_tx,
  output logic [31:0] push_rx,
  output logic [15:0] push_seq,
  output logic        push_mark
);

  logic [31:0] tx_sample;
  logic [31:0] rx_sample;
  logic        tx_taken;             // tx_sample loaded in the last cycle
  logic        rx_taken;
  logic        tx_waiting;           // tx_sample held for a received sample
  logic        rx_waiting;
  logic        pair_valid;
  logic [15:0] pair_seq;

  logic        accepting_seen;
  logic        mark_pending;

  logic        keep_valid;

  // INPUT REGISTERS
  // A sample stays in its input register until it is paired, and a later sample of the
  // same kind simply overwrites it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_taken <= 1'b0;
      rx_taken <= 1'b0;
    end else begin
      tx_taken <= tx_valid;
      rx_taken <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_valid) begin
      tx_sample <= tx_data;
    end
    if (rx_valid) begin
      rx_sample <= rx_data;
    end
  end

  // PAIRING
  assign pair_valid = (tx_taken || tx_waiting) && (rx_taken || rx_waiting) && (tx_taken || rx_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_waiting <= 1'b0;
      rx_waiting <= 1'b0;
      pair_seq   <= '0;
    end else if (pair_valid) begin
      tx_waiting <= 1'b0;
      rx_waiting <= 1'b0;
      pair_seq   <= pair_seq + 16'd1;
    end else begin
      if (tx_taken) begin
        tx_waiting <= 1'b1;
      end
      if (rx_taken) begin
        rx_waiting <= 1'b1;
      end
    end
  end

  // ACCEPTING HANDSHAKE
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_accepting_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (accepting),
    .q     (accepting_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_seen    <= 1'b0;
      mark_pending <= 1'b1;
    end else begin
      halt_seen <= !accepting_seen;
      if (!accepting_seen) begin
        mark_pending <= 1'b1;
      end else if (push) begin
        mark_pending <= 1'b0;
      end
    end
  end

  // NEWEST PAIR REGISTER
  // Every pair passes through this register. A pair that cannot be pushed is replaced by
  // the next one, so while the DSP is not accepting only the newest pair is kept.
  assign push      = keep_valid && accepting_seen && push_ready;
  assign push_mark = mark_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_valid <= 1'b0;
    end else if (pair_valid) begin
      keep_valid <= 1'b1;
    end else if (push) begin
      keep_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      push_tx  <= tx_sample;
      push_rx  <= rx_sample;
      push_seq <= pair_seq;
    end
  end

endmodule
