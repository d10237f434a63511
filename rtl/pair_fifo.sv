// Four-entry asynchronous FIFO of sample pairs from clk_conv to clk_dsp, with a flush handshake.
module pair_fifo (
  input  logic        wr_clk,        // clk_conv
  input  logic        wr_rst_n,
  input  logic        push,
  input  logic [31:0] push_tx,
  input  logic [31:0] push_rx,
  input  logic [15:0] push_seq,
  input  logic        push_mark,
  output logic        push_ready,

  input  logic        rd_clk,        // clk_dsp, free-running
  input  logic        rd_rst_n,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_flush,    // entries flushed for a write-side reset
  output logic [31:0] head_tx,
  output logic [31:0] head_rx,
  output logic [15:0] head_seq,
  output logic        head_mark
);

  localparam int POINTER_STAGES = 4;
  localparam int FLUSH_STAGES   = 2;

  logic [80:0] entries [4];

  logic       wr_flush_req;                 // write side was reset
  logic       wr_flush_ack;                 // write side has flushed for the read side
  logic       rd_flush_req;                 // read side was reset
  logic       rd_flush_ack;                 // read side has flushed for the write side
  logic       wr_flush_req_seen;
  logic       wr_flush_ack_seen;
  logic       rd_flush_req_seen;
  logic       rd_flush_ack_seen;
  logic       wr_blocked;
  logic       rd_blocked;

  logic [2:0] wr_bin;
  logic [2:0] wr_gray;
  logic [2:0] wr_bin_next;
  logic [2:0] wr_gray_seen;
  logic [2:0] rd_bin;
  logic [2:0] rd_gray;
  logic [2:0] rd_bin_next;
  logic [2:0] rd_gray_seen;
  logic       full;
  logic       write;
  logic       read;

  // WRITE SIDE FLUSH HANDSHAKE
  // After its own reset a side holds its request until the acknowledge rises, and pushes or
  // pops nothing until the acknowledge has fallen again. The pointers cross in two more
  // stages than the request, so the other side is blocked before a cleared pointer arrives.
  sync_cell #(
    .STAGES      (FLUSH_STAGES),
    .RESET_VALUE (1'b0)
  ) u_rd_req_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_flush_req),
    .q     (rd_flush_req_seen)
  );

  sync_cell #(
    .STAGES      (FLUSH_STAGES),
    .RESET_VALUE (1'b0)
  ) u_rd_ack_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_flush_ack),
    .q     (rd_flush_ack_seen)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_flush_req <= 1'b1;
      wr_flush_ack <= 1'b0;
    end else begin
      if (rd_flush_ack_seen) begin
        wr_flush_req <= 1'b0;
      end
      wr_flush_ack <= rd_flush_req_seen;
    end
  end

  assign wr_blocked = wr_flush_req || rd_flush_ack_seen || rd_flush_req_seen || wr_flush_ack;

  // WRITE POINTER
  for (genvar i = 0; i < 3; i++) begin : g_rd_gray_sync
    sync_cell #(
      .STAGES      (POINTER_STAGES),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );
  end

  assign full        = wr_gray == {~rd_gray_seen[2:1], rd_gray_seen[0]};
  assign push_ready  = !wr_blocked && !full;
  assign write       = push && push_ready;
  assign wr_bin_next = wr_bin + 3'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (rd_flush_req_seen) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // ENTRIES
  always_ff @(posedge wr_clk) begin
    if (write) begin
      entries[wr_bin[1:0]] <= {push_mark, push_seq, push_rx, push_tx};
    end
  end

  // READ SIDE FLUSH HANDSHAKE
  sync_cell #(
    .STAGES      (FLUSH_STAGES),
    .RESET_VALUE (1'b0)
  ) u_wr_req_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_flush_req),
    .q     (wr_flush_req_seen)
  );

  sync_cell #(
    .STAGES      (FLUSH_STAGES),
    .RESET_VALUE (1'b0)
  ) u_wr_ack_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_flush_ack),
    .q     (wr_flush_ack_seen)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_flush_req <= 1'b1;
      rd_flush_ack <= 1'b0;
    end else begin
      if (wr_flush_ack_seen) begin
        rd_flush_req <= 1'b0;
      end
      rd_flush_ack <= wr_flush_req_seen;
    end
  end

  assign rd_blocked = rd_flush_req || wr_flush_ack_seen || wr_flush_req_seen || rd_flush_ack;
  assign head_flush = wr_flush_req_seen;

  // READ POINTER
  for (genvar i = 0; i < 3; i++) begin : g_wr_gray_sync
    sync_cell #(
      .STAGES      (POINTER_STAGES),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  assign head_valid  = !rd_blocked && (wr_gray_seen != rd_gray);
  assign read        = pop && head_valid;
  assign rd_bin_next = rd_bin + 3'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (wr_flush_req_seen) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (read) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // HEAD ENTRY, first word fall through
  assign {head_mark, head_seq, head_rx, head_tx} = entries[rd_bin[1:0]];

endmodule
