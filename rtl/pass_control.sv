// Pair intake, pass sequencing and cold start of the DSP core.
module pass_control #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      lane_rst_n,

  // pair FIFO and clock control
  input  logic                  fifo_valid,
  input  logic                  fifo_flush,     // read side flushed for a write-side reset
  input  logic [31:0]           fifo_tx,
  input  logic [31:0]           fifo_rx,
  input  logic [15:0]           fifo_seq,
  input  logic                  fifo_mark,
  output logic                  fifo_pop,
  input  logic                  accepting,
  input  logic                  cold_start,

  // driver model
  output logic                  pair_valid,
  output logic [31:0]           pair_tx,
  input  logic                  pair_ready,
  input  logic                  model_valid,
  output logic                  model_take,
  input  logic                  model_idle,
  input  logic                  model_cold_busy,

  // lanes, one registered copy each
  output logic [LANES-1:0]      lane_start,
  output logic [LANES-1:0]      lane_clear,
  output logic [LANES-1:0]      lane_hist_read,
  output logic [LANES-1:0]      lane_hist_write,
  output logic [LANES-1:0]      lane_hist_zero,
  output logic [LANES-1:0][7:0] lane_hist_addr,
  output logic [LANES-1:0]      lane_coef_read,
  output logic [LANES-1:0][7:0] lane_coef_addr,

  // error unit
  output logic                  error_start,
  output logic                  error_capture,
  output logic                  error_clear,
  output logic [31:0]           rx_held,

  // status
  output logic                  holding,
  output logic                  cold_busy,
  output logic [15:0]           halt_count,
  output logic [31:0]           halt_seq,
  output logic [15:0]           last_seq
);

  // Cycle numbers count from the first coefficient read of a pass. The
  // sequencer count is the cycle plus one, so a pass runs from count 0
  // (cycle -1, first history read) to count 139 (cycle 138), and the next
  // pass may take count 0 in the following cycle.
  localparam logic [8:0] PASS_LAST    = 9'd139;
  localparam logic [8:0] HIST_WRITE   = 9'd128;
  localparam logic [8:0] COEF_LAST    = 9'd128;
  localparam logic [8:0] SUM_CAPTURE  = 9'd134;
  localparam logic [8:0] COLD_LAST    = 9'd255;

  logic        intake_valid;
  logic [31:0] intake_rx;
  logic [15:0] intake_seq;
  logic        intake_mark;
  logic        rx_full;
  logic        seek_mark;
  logic        running;
  logic        cold;
  logic [8:0]  count;
  logic [7:0]  write_pointer;

  logic       drop;
  logic       take;
  logic       pass_end;
  logic       start_now;
  logic       running_next;
  logic       cold_next;
  logic [8:0] count_next;

  logic       next_start;
  logic       next_hist_read;
  logic       next_hist_write;
  logic [7:0] next_hist_addr;
  logic       next_coef_read;
  logic [7:0] next_coef_addr;

  // PAIR INTAKE
  // The FIFO head is registered before the driver model sees it, which
  // keeps the head multiplexer out of the driver model's paths. The register
  // belongs to the FIFO side: it is emptied whenever the DSP stops
  // accepting or the FIFO is flushed, so that it never holds a pair that the
  // FIFO would have dropped. A cold start pops and drops every pair in the
  // FIFO, marked or not.
  assign fifo_pop = fifo_valid & ((accepting & ~intake_valid) | cold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else if (!accepting || fifo_flush) begin
      intake_valid <= 1'b0;
    end else if (fifo_pop) begin
      intake_valid <= 1'b1;
    end else if (take || drop) begin
      intake_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      pair_tx     <= fifo_tx;
      intake_rx   <= fifo_rx;
      intake_seq  <= fifo_seq;
      intake_mark <= fifo_mark;
    end
  end

  // A pair is offered to the driver model only while the rx slot is free.
  // Entries ahead of the restart mark are dropped.
  assign pair_valid = accepting & intake_valid & ~rx_full & ~(seek_mark & ~intake_mark);
  assign take       = pair_valid & pair_ready;
  assign drop       = accepting & intake_valid & seek_mark & ~intake_mark;

  // While seeking, only a marked pair can be taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_mark <= 1'b1;
    end else if (!accepting) begin
      seek_mark <= 1'b1;
    end else if (take) begin
      seek_mark <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_full <= 1'b0;
    end else if (take) begin
      rx_full <= 1'b1;
    end else if (model_take) begin
      rx_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rx_held <= intake_rx;
    end
  end

  // SEQUENCE RECORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_count <= 16'd0;
      halt_seq   <= 32'hFFFF_FFFF;
      last_seq   <= 16'hFFFF;
    end else if (take) begin
      last_seq <= intake_seq;
      if (intake_mark) begin
        halt_count <= halt_count + 16'd1;
        halt_seq   <= {last_seq, intake_seq};
      end
    end
  end

  // SEQUENCER
  // A pass starts once the driver model presents y(n) and the previous pass
  // has returned its error. Cold start is only issued while nothing is held.
  assign pass_end     = running & (count == PASS_LAST);
  assign start_now    = (~running | pass_end) & model_valid;
  assign running_next = start_now | (running & ~pass_end);
  assign cold_next    = cold_start | (cold & (count != COLD_LAST));

  always_comb begin
    if (start_now || cold_start) begin
      count_next = 9'd0;
    end else if (running || cold) begin
      count_next = count + 9'd1;
    end else begin
      count_next = count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      cold          <= 1'b0;
      count         <= 9'd0;
      write_pointer <= 8'd0;
    end else begin
      running <= running_next;
      cold    <= cold_next;
      count   <= count_next;
      if (running && count == HIST_WRITE) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  // LANE SCHEDULE
  // History reads run one cycle ahead of the coefficient reads and go
  // backwards from the newest word, which is written last. A cold start
  // writes zeros to all 256 history words and copies coefficient words
  // 128 to 255 onto 0 to 127 through the update path with a zero error.
  assign next_start      = start_now;
  assign next_hist_read  = running_next & (count_next < HIST_WRITE);
  assign next_hist_write = (running_next & (count_next == HIST_WRITE)) | cold_next;
  assign next_coef_read  = (running_next | cold_next) & (count_next != 9'd0) & (count_next <= COEF_LAST);

  always_comb begin
    if (cold_next) begin
      next_hist_addr = count_next[7:0];
    end else if (count_next == HIST_WRITE) begin
      next_hist_addr = write_pointer;
    end else begin
      next_hist_addr = write_pointer + ~count_next[7:0];
    end
  end

  assign next_coef_addr = {cold_next, 7'(count_next - 9'd1)};

  // One copy of the schedule for every lane, each on the lane's own reset,
  // so that the copies can sit in their lanes and are never merged.
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_copy
    logic       start;
    logic       clear;
    logic       hist_read;
    logic       hist_write;
    logic       hist_zero;
    logic [7:0] hist_addr;
    logic       coef_read;
    logic [7:0] coef_addr;

    always_ff @(posedge clk or negedge lane_rst_n[lane_index]) begin
      if (!lane_rst_n[lane_index]) begin
        start      <= 1'b0;
        clear      <= 1'b0;
        hist_read  <= 1'b0;
        hist_write <= 1'b0;
        hist_zero  <= 1'b0;
        hist_addr  <= 8'd0;
        coef_read  <= 1'b0;
        coef_addr  <= 8'd0;
      end else begin
        start      <= next_start;
        clear      <= cold_start;
        hist_read  <= next_hist_read;
        hist_write <= next_hist_write;
        hist_zero  <= cold_next;
        hist_addr  <= next_hist_addr;
        coef_read  <= next_coef_read;
        coef_addr  <= next_coef_addr;
      end
    end

    assign lane_start[lane_index]      = start;
    assign lane_clear[lane_index]      = clear;
    assign lane_hist_read[lane_index]  = hist_read;
    assign lane_hist_write[lane_index] = hist_write;
    assign lane_hist_zero[lane_index]  = hist_zero;
    assign lane_hist_addr[lane_index]  = hist_addr;
    assign lane_coef_read[lane_index]  = coef_read;
    assign lane_coef_addr[lane_index]  = coef_addr;
  end

  // ERROR UNIT AND DRIVER MODEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_start   <= 1'b0;
      error_capture <= 1'b0;
      error_clear   <= 1'b0;
      model_take    <= 1'b0;
    end else begin
      error_start   <= start_now;
      error_capture <= running_next & (count_next == SUM_CAPTURE);
      error_clear   <= cold_start;
      model_take    <= start_now;
    end
  end

  // STATUS
  // holding is registered to keep the sequencer out of the ring responder's
  // paths. A pair taken in this cycle sets it at once, so it is never low
  // while the DSP holds a pair, and it falls one cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else begin
      holding <= take | rx_full | running | ~model_idle;
    end
  end

  assign cold_busy = cold | model_cold_busy;

  // ASSERTIONS
  logic [7:0] since_start;

  // Cycles since the last pass start, held at 255.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 8'd255;
    end else if (start_now) begin
      since_start <= 8'd1;
    end else if (since_start != 8'd255) begin
      since_start <= since_start + 8'd1;
    end
  end

  // Passes start at least 140 cycles apart and never later than needed
  // once y(n) is presented. y(n) is only presented for a pair whose rx is
  // held, and never during a cold start. The checks sample the reset level,
  // which lint would take for a mixed use of the reset net. Case comparisons
  // keep them quiet on unknown values.
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk) begin
    pass_spacing: assert (!(rst_n === 1'b1 && (start_now && since_start < 8'd140) === 1'b1));
    pass_pace: assert (!(rst_n === 1'b1 && (model_valid && since_start >= 8'd140 && !start_now) === 1'b1));
    cold_no_pair: assert (!(rst_n === 1'b1 && (cold && model_valid) === 1'b1));
    pair_held: assert (!(rst_n === 1'b1 && (model_valid && !rx_full && !model_take) === 1'b1));
    cold_exclusive: assert (!(rst_n === 1'b1 && (cold_start && (running || rx_full)) === 1'b1));
  end
  // verilator lint_on SYNCASYNCNET

endmodule
