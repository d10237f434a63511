// Clock stop, root clock gate, pair acceptance and ring responder on the free-running clk_dsp.
module clock_control #(
  parameter int LANES = 3
) (
  input  logic        clk,             // clk_dsp, free-running
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        gclk,

  input  logic        stop_req,        // asynchronous pin
  output logic        stop_ack,

  input  logic        halt_seen,       // from clk_conv
  output logic        accepting_port,  // to clk_conv

  output logic        accepting,
  output logic        enable,
  output logic [3:0]  step_lane,
  output logic [3:0]  step_model,
  output logic        cold_start,
  input  logic        holding,
  input  logic        cold_busy,
  input  logic        canc_valid,
  input  logic [15:0] halt_count,
  input  logic [31:0] halt_seq,
  input  logic [15:0] last_seq,

  output logic        coef_req,
  output logic        coef_write,
  output logic [2:0]  coef_unit,
  output logic [7:0]  coef_word,
  output logic [31:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [31:0] coef_rdata,

  output logic        ready,           // out of reset, to clk_ring
  input  logic        ring_req,        // from clk_ring
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ack,
  output logic [3:0]  ring_status,
  output logic [31:0] ring_rdata
);

  localparam logic [3:0]  STATUS_DONE     = 4'h8;
  localparam logic [3:0]  STATUS_REFUSED  = 4'h9;
  localparam logic [3:0]  STATUS_UNMAPPED = 4'hB;
  localparam logic [31:0] BLOCK_ID        = 32'h4345_0000 | 32'(LANES);

  localparam logic [2:0]  REG_ID         = 3'd0;
  localparam logic [2:0]  REG_CTRL       = 3'd1;
  localparam logic [2:0]  REG_STATUS     = 3'd2;
  localparam logic [2:0]  REG_STEP       = 3'd3;
  localparam logic [2:0]  REG_HALT_COUNT = 3'd4;
  localparam logic [2:0]  REG_HALT_SEQ   = 3'd5;

  // ready and the acknowledge stay low for this many cycles after the responder leaves reset
  // (163 ns, about four clk_ring periods), so that the ring node sees both low and its take
  // window of two clk_ring edges has closed before the answer words can be loaded again.
  localparam int          HOLDOFF_CYCLES = 24;

  logic stop_seen;
  logic halt_seen_sync;
  logic req_seen;

  logic stopping;
  logic running;
  logic boundary;
  logic boundary_held;                 // boundary condition also true in the last cycle
  logic busy;
  logic want;
  logic halt_pending;                  // a halt is not yet confirmed by the converter port

  logic access_active;                 // coefficient access waiting for coef_ack
  logic access_dropped;                // request fell while the access ran
  logic settled;                       // hold-off over, request synchronizer holds a real sample
  logic [4:0] holdoff;                 // cycles since the responder left reset
  logic armed;                         // request seen low since reset

  // SYNCHRONIZERS
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_req),
    .q     (stop_seen)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_halt_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (halt_seen),
    .q     (halt_seen_sync)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (req_seen)
  );

  // STOP STATE MACHINE
  // The gate closes only after the boundary condition has held for two cycles, which
  // covers a pair popped in the last accepting cycle whose holding flag rises one cycle
  // later. The gate then closes 3 cycles after the sample boundary.
  assign running  = !stopping && !stop_ack && !stop_seen;
  assign boundary = !accepting && !holding && !cold_busy && !cold_start && !canc_valid &&
                    !access_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_held <= 1'b0;
    end else begin
      boundary_held <= stopping && boundary;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopping <= 1'b0;
      stop_ack <= 1'b0;
    end else if (stop_ack) begin
      if (!stop_seen) begin
        stop_ack <= 1'b0;
      end
    end else if (stopping) begin
      if (!stop_seen) begin
        stopping <= 1'b0;
      end else if (boundary && boundary_held) begin
        stopping <= 1'b0;
        stop_ack <= 1'b1;
      end
    end else if (stop_seen) begin
      stopping <= 1'b1;
    end
  end

  // ROOT CLOCK GATE
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (!stop_ack),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // ACCEPTING HANDSHAKE
  // accepting_port is the level the converter port sees. It only falls once the port has
  // answered its rise (halt_seen low), so that no rise is missed, and accepting only rises
  // again after the port has confirmed a halt that began after accepting fell.
  assign want = running && enable && !cold_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting      <= 1'b0;
      accepting_port <= 1'b0;
      halt_pending   <= 1'b1;
    end else begin
      if (accepting && !want) begin
        accepting    <= 1'b0;
        halt_pending <= 1'b1;
      end else if (!accepting && !halt_pending && want) begin
        accepting      <= 1'b1;
        accepting_port <= 1'b1;
      end
      if (halt_pending && accepting_port && !halt_seen_sync) begin
        accepting_port <= 1'b0;
      end
      if (halt_pending && !accepting_port && halt_seen_sync) begin
        halt_pending <= 1'b0;
      end
    end
  end

  // REGISTER READ PATH
  logic [31:0] read_word;
  logic [31:0] status_word;

  // accepting covers the cycle after ENABLE falls, in which a pair can still be taken while
  // holding has not yet risen, so that no coefficient access starts beside that pair.
  assign busy        = enable || accepting || holding || cold_busy || cold_start;
  assign status_word = {28'd0, accepting, cold_busy, busy, enable};

  always_comb begin
    case (ring_addr[2:0])
      REG_ID:         read_word = BLOCK_ID;
      REG_CTRL:       read_word = {31'd0, enable};
      REG_STATUS:     read_word = status_word;
      REG_STEP:       read_word = {20'd0, step_model, 4'd0, step_lane};
      REG_HALT_COUNT: read_word = {16'd0, halt_count};
      REG_HALT_SEQ:   read_word = halt_seq;
      default:        read_word = {16'd0, last_seq};   // LAST_SEQ, address 6
    endcase
  end

  // ADDRESS DECODE
  logic [2:0]  lane;
  logic        is_register;
  logic        is_lane;
  logic        is_basis;
  logic [31:0] saturated;

  assign lane        = ring_addr[10:8];
  assign is_register = (ring_addr[15:3] == '0) && (ring_addr[2:0] != 3'd7);
  assign is_lane     = (ring_addr[15:11] == 5'b00010) && (32'(lane) < LANES);
  assign is_basis    = ring_addr[15:8] == 8'h18;

  // 16'h8000 in either half is stored as 16'h8001 to keep products below 2**31.
  assign saturated[31:16] = (ring_wdata[31:16] == 16'h8000) ? 16'h8001 : ring_wdata[31:16];
  assign saturated[15:0]  = (ring_wdata[15:0] == 16'h8000) ? 16'h8001 : ring_wdata[15:0];

  // RING RESPONDER
  // Every request is answered whole with one status. After a reset, ready rises only after
  // HOLDOFF_CYCLES, and no request is answered before settled, so that the answer words are
  // not loaded while the ring node may still take the answer given before the reset. The
  // responder is then not armed, and refuses a request that is already high until it has
  // seen the request low, so that an access begun before the reset is never performed twice.
  // The reset value of the request synchronizer does not count as a low request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff        <= '0;
      ready          <= 1'b0;
      settled        <= 1'b0;
      armed          <= 1'b0;
      ring_ack       <= 1'b0;
      access_active  <= 1'b0;
      access_dropped <= 1'b0;
      enable         <= 1'b0;
      step_lane      <= '0;
      step_model     <= '0;
      cold_start     <= 1'b0;
      coef_req       <= 1'b0;
      coef_write     <= 1'b0;
      coef_unit      <= '0;
      coef_word      <= '0;
      coef_wdata     <= '0;
    end else begin
      if (!ready) begin
        holdoff <= holdoff + 5'd1;
        if (holdoff == 5'(HOLDOFF_CYCLES - 1)) begin
          ready <= 1'b1;
        end
      end
      settled    <= ready;
      cold_start <= 1'b0;
      coef_req   <= 1'b0;
      if (settled && !req_seen) begin
        armed <= 1'b1;
      end

      if (ring_ack) begin
        if (!req_seen) begin
          ring_ack <= 1'b0;
        end
      end else if (access_active) begin
        if (!req_seen) begin
          access_dropped <= 1'b1;
        end
        // A request that fell while the access ran belongs to a ring node that was reset,
        // so the result is dropped instead of answering a later request with it.
        if (coef_ack) begin
          access_active <= 1'b0;
          if (req_seen && !access_dropped) begin
            ring_ack <= 1'b1;
          end
        end
      end else if (req_seen && settled) begin
        ring_ack <= 1'b1;
        if (armed && running) begin
          if (is_register && ring_write) begin
            if (ring_addr[2:0] == REG_CTRL) begin
              if (!busy || (ring_wdata[1:0] == 2'b00)) begin
                if (ring_wdata[1]) begin
                  cold_start <= 1'b1;
                end else begin
                  enable <= ring_wdata[0];
                end
              end
            end else if (ring_addr[2:0] == REG_STEP) begin
              if (!busy) begin
                step_lane  <= ring_wdata[3:0];
                step_model <= ring_wdata[11:8];
              end
            end
          end else if (is_lane || is_basis) begin
            if (!busy) begin
              ring_ack       <= 1'b0;
              access_active  <= 1'b1;
              access_dropped <= 1'b0;
              coef_req       <= 1'b1;
              coef_write     <= ring_write;
              coef_unit      <= is_basis ? 3'd7 : lane;
              coef_word      <= ring_addr[7:0];
              coef_wdata     <= saturated;
            end
          end
        end
      end
    end
  end

  // ANSWER WORDS
  // The answer words have no reset. The ring node may still take them for two clk_ring
  // edges after a clk_dsp reset clears the acknowledge, so they keep the answer given, and
  // they load only with a rise of the acknowledge, which after a reset waits for settled.
  logic        answer_load;
  logic [3:0]  answer_status;
  logic [31:0] answer_word;

  always_comb begin
    answer_load   = 1'b0;
    answer_status = STATUS_REFUSED;
    answer_word   = '0;
    if (ring_ack) begin
      answer_load = 1'b0;
    end else if (access_active) begin
      answer_load   = coef_ack && req_seen && !access_dropped;
      answer_status = STATUS_DONE;
      answer_word   = coef_write ? coef_wdata : coef_rdata;
    end else if (req_seen && settled) begin
      answer_load = 1'b1;
      if (armed && running) begin
        if (is_register) begin
          if (!ring_write) begin
            answer_status = STATUS_DONE;
            answer_word   = read_word;
          end else if ((ring_addr[2:0] == REG_CTRL) && (!busy || (ring_wdata[1:0] == 2'b00))) begin
            answer_status = STATUS_DONE;
            answer_word   = ring_wdata;
          end else if ((ring_addr[2:0] == REG_STEP) && !busy) begin
            answer_status = STATUS_DONE;
            answer_word   = ring_wdata;
          end
        end else if (!is_lane && !is_basis) begin
          answer_status = STATUS_UNMAPPED;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      ring_status <= answer_status;
      ring_rdata  <= answer_word;
    end
  end

endmodule
