// One filter lane of 128 taps with its coefficient and history SRAMs.
module lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // pass control, one copy a lane
  input  logic               start,          // cycle -1 of a pass
  input  logic               clear,          // cold start
  input  logic               hist_read,
  input  logic               hist_write,
  input  logic               hist_zero,      // cold start clears the history
  input  logic [7:0]         hist_addr,
  input  logic               coef_read,
  input  logic [7:0]         coef_addr,
  input  logic [3:0]         step,           // S_lane

  // references
  input  logic [31:0]        ref_in,         // newest reference of the next pass
  output logic [31:0]        handoff,        // tap-127 reference for the next lane

  // error return and lane sum
  input  logic               err_valid,
  input  logic [11:0]        err,
  output logic signed [39:0] sum_i,
  output logic signed [39:0] sum_q,

  // coefficient access from the ring
  input  logic               ring_req,
  input  logic               ring_write,
  input  logic [7:0]         ring_word,
  input  logic [31:0]        ring_wdata,
  output logic               ring_ack,
  output logic [31:0]        ring_rdata
);

  localparam logic [11:0] ZERO_ERROR = 12'b100000_100000;

  // SRAM pins
  logic        coef_a_read;
  logic        coef_a_write;
  logic [7:0]  coef_a_addr;
  logic [31:0] coef_a_rdata;
  logic [31:0] coef_b_wdata;
  logic [31:0] hist_wdata;
  logic [31:0] hist_rdata;

  // capture flops at the SRAM data pins
  logic [31:0] coef_word;
  logic [31:0] hist_word;

  // pass state
  logic [31:0] newest;
  logic [11:0] error;
  logic [4:0]  shift_i;
  logic [4:0]  shift_q;

  // ring access
  logic        ring_busy;
  logic        ring_wait;
  logic        ring_is_write;
  logic [7:0]  ring_addr;
  logic [31:0] ring_data;

  // tap pipeline
  logic        valid_1, valid_2, valid_3, valid_4;
  logic [6:0]  tap_1, tap_2, tap_3;
  logic        last_4;
  logic [3:0]  first_4;             // one copy for each accumulator word
  logic [1:0]  load_5;              // one copy for each component
  logic [31:0] ref_1, ref_2;
  logic [3:0][16:0]   term;
  logic [3:0]         term_plus;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic [2:0][33:0]   words_i;
  logic [2:0][33:0]   words_q;
  logic [39:0]        acc_sum_i;
  logic [39:0]        acc_carry_i;
  logic [39:0]        acc_sum_q;
  logic [39:0]        acc_carry_q;

  // SRAMS
  // Port A reads the pass and serves the ring, port B writes the updated taps.
  // A ring write is a write-through, so the capture flop then holds the word
  // written.
  assign coef_a_read  = coef_read | ring_busy;
  assign coef_a_write = ring_busy & ring_is_write;
  assign coef_a_addr  = ring_busy ? ring_addr : coef_addr;
  assign coef_b_wdata = {tap_i, tap_q};

  sram_2p u_coef_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .a_read    (coef_a_read),
    .a_write   (coef_a_write),
    .a_addr    (coef_a_addr),
    .a_wdata   (ring_data),
    .a_rdata   (coef_a_rdata),
    .b_read    (1'b0),
    .b_write   (valid_3),
    .b_addr    ({1'b0, tap_3}),
    .b_wdata   (coef_b_wdata),
    // verilator lint_off PINCONNECTEMPTY
    .b_rdata   ()   // port B never reads
    // verilator lint_on PINCONNECTEMPTY
  );

  assign hist_wdata = hist_zero ? 32'd0 : newest;

  sram_1p u_hist_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .read      (hist_read),
    .write     (hist_write),
    .addr      (hist_addr),
    .wdata     (hist_wdata),
    .rdata     (hist_rdata)
  );

  // Read data leaves about 0.6 ns of the period at the slow corner, so these
  // flops take the SRAM outputs with no logic and no enable in between.
  always_ff @(posedge clk) begin
    coef_word <= coef_a_rdata;
    hist_word <= hist_rdata;
  end

  // PASS START
  always_ff @(posedge clk) begin
    if (start) begin
      newest  <= ref_in;
      shift_i <= 5'd15 + {1'b0, step} - {1'b0, error[9:6]};
      shift_q <= 5'd15 + {1'b0, step} - {1'b0, error[3:0]};
    end
  end

  // ERROR RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= ZERO_ERROR;
    end else if (clear) begin
      error <= ZERO_ERROR;
    end else if (err_valid) begin
      error <= err;
    end
  end

  // HAND-OFF
  // The newest word is written at cycle 127, while the word for tap 127 sits
  // in the capture flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff <= 32'd0;
    end else if (clear) begin
      handoff <= 32'd0;
    end else if (hist_write && !hist_zero) begin
      handoff <= hist_word;
    end
  end

  // TAP PIPELINE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= coef_read;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    tap_1  <= coef_addr[6:0];
    tap_2  <= tap_1;
    tap_3  <= tap_2;
    last_4 <= tap_3 == 7'd127;
  end

  for (genvar index = 0; index < 4; index++) begin : g_first
    (* keep *)
    always_ff @(posedge clk) begin
      first_4[index] <= tap_3 == 7'd0;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_load
    (* keep *)
    always_ff @(posedge clk) begin
      load_5[index] <= valid_4 && last_4;
    end
  end

  // REFERENCE DELAY
  // Tap k multiplies the reference read for tap k-1's update, three cycles
  // later. Tap 0 takes the newest reference instead. The multiplier takes
  // the reference one cycle ahead of the tap.
  always_ff @(posedge clk) begin
    ref_1 <= (coef_addr[6:0] == 7'd0) ? newest : hist_word;
    ref_2 <= ref_1;
  end

  // UPDATE TERMS
  // A negated term is an inversion here and a carry added with the tap in
  // the next cycle, so the update has one carry chain.
  logic [3:0][15:0] term_words;
  logic [3:0][16:0] term_bits;
  logic [3:0]       term_carry;
  logic [3:0][15:0] term_x;
  logic [3:0][4:0]  term_shift;
  logic [3:0]       term_zero;
  logic [3:0]       term_negative;

  assign term_x        = {hist_word[15:0], hist_word[31:16], hist_word[15:0], hist_word[31:16]};
  assign term_shift    = {shift_i, shift_q, shift_q, shift_i};   // xQ eI subtracted, xI eQ, xQ eQ, xI eI
  assign term_zero     = {error[11], error[5], error[5], error[11]};
  assign term_negative = {~error[10], error[4], error[4], error[10]};

  for (genvar index = 0; index < 4; index++) begin : g_term
    update_term u_term (
      .x      (term_x[index]),
      .shift  (term_shift[index]),
      .zero   (term_zero[index]),
      .invert (term_negative[index] & ~term_zero[index]),
      .bits   (term_words[index]),
      .carry  (term_carry[index])
    );

    assign term_bits[index] = 17'($signed(term_words[index]));
  end

  always_ff @(posedge clk) begin
    term      <= term_bits;
    term_plus <= term_carry;
  end

  // TAP UPDATE
  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate = 16'sd32767;
    end else if (value < -19'sd32767) begin
      saturate = -16'sd32767;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // dI = term(xI, eI) + term(xQ, eQ) and dQ = term(xI, eQ) - term(xQ, eI)
  always_ff @(posedge clk) begin
    tap_i <= saturate(19'($signed(coef_word[31:16])) + 19'($signed(term[0])) + 19'($signed(term[1]))
                      + 19'(term_plus[0]) + 19'(term_plus[1]));
    tap_q <= saturate(19'($signed(coef_word[15:0])) + 19'($signed(term[2])) + 19'($signed(term[3]))
                      + 19'(term_plus[2]) + 19'(term_plus[3]));
  end

  // MULTIPLY
  complex_multiplier u_multiplier (
    .clk     (clk),
    .tap_i   (tap_i),
    .tap_q   (tap_q),
    .ref_i   (ref_2[31:16]),
    .ref_q   (ref_2[15:0]),
    .words_i (words_i),
    .words_q (words_q)
  );

  // ACCUMULATE
  // The accumulator stays in carry-save form and takes the multiplier's
  // words directly, so no carry chain runs in the tap loop. It wraps at 40
  // bits, which the lane sum fits. The words of every product carry the
  // Booth offset, so the first tap starts from the offset of all 128
  // products taken off.
  localparam logic [39:0] PASS_START = 40'h55_5600_0000;   // -128 * 2^18 * (4^8 - 1) / 3 mod 2^40

  logic [4:0][39:0] acc_rows_i;
  logic [4:0][39:0] acc_rows_q;
  logic [1:0][39:0] acc_next_i;
  logic [1:0][39:0] acc_next_q;

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      acc_rows_i[word] = 40'(words_i[word]);
      acc_rows_q[word] = 40'(words_q[word]);
    end
    acc_rows_i[3] = first_4[0] ? PASS_START : acc_sum_i;
    acc_rows_i[4] = first_4[1] ? 40'd0 : acc_carry_i;
    acc_rows_q[3] = first_4[2] ? PASS_START : acc_sum_q;
    acc_rows_q[4] = first_4[3] ? 40'd0 : acc_carry_q;
  end

  carry_save_tree #(
    .ROWS    (5),
    .WIDTH   (40),
    .OUTPUTS (2)
  ) u_acc_i (
    .rows  (acc_rows_i),
    .words (acc_next_i)
  );

  carry_save_tree #(
    .ROWS    (5),
    .WIDTH   (40),
    .OUTPUTS (2)
  ) u_acc_q (
    .rows  (acc_rows_q),
    .words (acc_next_q)
  );

  always_ff @(posedge clk) begin
    {acc_carry_i, acc_sum_i} <= acc_next_i;
    {acc_carry_q, acc_sum_q} <= acc_next_q;
  end

  // LANE OUTPUT
  always_ff @(posedge clk) begin
    if (load_5[0]) begin
      sum_i <= acc_sum_i + acc_carry_i;
    end
    if (load_5[1]) begin
      sum_q <= acc_sum_q + acc_carry_q;
    end
  end

  // RING ACCESS
  // The request is taken only while no pass runs. Port A is accessed the
  // cycle after the request and the ack follows two cycles later with the
  // captured word.
  always_ff @(posedge clk) begin
    if (ring_req) begin
      ring_is_write <= ring_write;
      ring_addr     <= ring_word;
      ring_data     <= ring_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_wait <= 1'b0;
      ring_ack  <= 1'b0;
    end else begin
      ring_busy <= ring_req;
      ring_wait <= ring_busy;
      ring_ack  <= ring_wait;
    end
  end

  assign ring_rdata = coef_word;

  // ASSERTIONS
  // The error loop, from the read of tap 127 to the error registered here,
  // is limited to 12 cycles.
  localparam logic [3:0] LOOP_LIMIT = 4'd12;

  logic [3:0] loop_age;

  // Cycles since the read of tap 127, zero once the error has returned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_age <= 4'd0;
    end else if (coef_read && coef_addr == 8'd127) begin
      loop_age <= 4'd1;
    end else if (err_valid) begin
      loop_age <= 4'd0;
    end else if (loop_age != 4'd0 && loop_age != 4'd15) begin
      loop_age <= loop_age + 4'd1;
    end
  end

  // The checks sample the reset level, which lint would take for a mixed
  // use of the reset net. Case comparisons keep them quiet on unknown values.
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk) begin
    error_loop: assert (!(rst_n === 1'b1 && loop_age === LOOP_LIMIT));
    ring_idle: assert (!(rst_n === 1'b1 && (ring_busy && (coef_read || valid_3 || hist_read || hist_write)) === 1'b1));
  end
  // verilator lint_on SYNCASYNCNET

endmodule
