// Driver model: memory polynomial of orders 1, 3 and 5 over three samples, adapted by the quantized error.
module driver_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  step,
  input  logic        cold_start,
  output logic        cold_busy,
  input  logic        in_valid,
  input  logic [31:0] in_tx,
  output logic        in_ready,
  output logic        out_valid,
  output logic [31:0] out_y,
  input  logic        out_take,
  input  logic        err_valid,
  input  logic [11:0] err,
  output logic        idle,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_word,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata
);

  // SCHEDULE
  // Phases are counted from the cycle that takes the sample (COMPUTE), that
  // starts the update (UPDATE) or that follows the cold start pulse.
  localparam logic [7:0] LAST_COMPUTE = 8'd28;
  localparam logic [7:0] LAST_UPDATE = 8'd21;
  localparam logic [7:0] LAST_COLD = 8'd136;
  localparam logic [7:0] LAST_RING = 8'd2;
  localparam logic [7:0] WORKING = 8'd128;
  localparam logic [7:0] COPY_OFFSET = 8'd67;  // commissioning word read 3 cycles ahead of its write

  typedef enum logic [2:0] {
    WAIT_SAMPLE,
    COMPUTE,
    WAIT_ERROR,
    UPDATE,
    COLD,
    RING_READ
  } state_t;

  // FUNCTIONS
  function automatic logic [15:0] saturate(input logic signed [23:0] value);
    logic [15:0] clamped;
    if (value > 24'sd32767)
      clamped = 16'h7FFF;
    else if (value < -24'sd32767)
      clamped = 16'h8001;
    else
      clamped = value[15:0];
    return clamped;
  endfunction

  function automatic logic [31:0] saturate_word(input logic [31:0] word);
    return {saturate(24'(signed'(word[31:16]))), saturate(24'(signed'(word[15:0])))};
  endfunction

  function automatic logic [4:0] shift_amount(input logic [3:0] step_size, input logic [3:0] exponent);
    return 5'd15 + {1'b0, step_size} - {1'b0, exponent};
  endfunction

  // STATE
  state_t     state;
  logic [7:0] phase;
  logic [1:0] slot;            // basis history slot of the newest sample
  logic       previous_pair;   // a pair was modelled since the cold start, so its error is owed
  logic       error_held;
  logic [11:0] error_word;

  logic take;
  logic update_start;
  logic updating;
  logic ring_start;

  assign in_ready = (state == WAIT_SAMPLE) && !out_valid;
  assign idle = ((state == WAIT_SAMPLE) || (state == RING_READ)) && !out_valid;
  assign cold_busy = (state == COLD);

  assign take = in_valid && in_ready && !cold_start && !coef_req;
  assign update_start = (state == WAIT_ERROR) && (error_held || err_valid);
  assign updating = update_start || (state == UPDATE);
  assign ring_start = (state == WAIT_SAMPLE) && !cold_start && coef_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_SAMPLE;
      phase <= '0;
    end else begin
      case (state)
        WAIT_SAMPLE: begin
          if (cold_start) begin
            state <= COLD;
            phase <= '0;
          end else if (ring_start && !coef_write) begin
            state <= RING_READ;
            phase <= 8'd1;
          end else if (take) begin
            state <= COMPUTE;
            phase <= 8'd1;
          end
        end
        COMPUTE: begin
          phase <= phase + 8'd1;
          if (phase == LAST_COMPUTE) begin
            if (previous_pair)
              state <= WAIT_ERROR;
            else
              state <= WAIT_SAMPLE;
            phase <= '0;
          end
        end
        WAIT_ERROR: begin
          if (update_start) begin
            state <= UPDATE;
            phase <= 8'd1;
          end
        end
        UPDATE: begin
          phase <= phase + 8'd1;
          if (phase == LAST_UPDATE) begin
            state <= WAIT_SAMPLE;
            phase <= '0;
          end
        end
        COLD: begin
          phase <= phase + 8'd1;
          if (phase == LAST_COLD) begin
            state <= WAIT_SAMPLE;
            phase <= '0;
          end
        end
        RING_READ: begin
          phase <= phase + 8'd1;
          if (phase == LAST_RING) begin
            state <= WAIT_SAMPLE;
            phase <= '0;
          end
        end
        default: state <= WAIT_SAMPLE;
      endcase
    end
  end

  // PAIR AND ERROR BOOKKEEPING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      previous_pair <= 1'b0;
      error_held <= 1'b0;
      out_valid <= 1'b0;
      coef_ack <= 1'b0;
    end else begin
      coef_ack <= (ring_start && coef_write) || ((state == RING_READ) && (phase == LAST_RING));

      if (cold_start) begin
        slot <= '0;
        previous_pair <= 1'b0;
        error_held <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        if (take)
          slot <= slot + 2'd1;

        if ((state == COMPUTE) && (phase == LAST_COMPUTE)) begin
          previous_pair <= 1'b1;
          out_valid <= 1'b1;
        end else if (out_take) begin
          out_valid <= 1'b0;
        end

        error_held <= (error_held || err_valid) && !update_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (err_valid)
      error_word <= err;
  end

  // BASIS RAM
  logic        ram_read;
  logic [7:0]  ram_read_word;
  logic        ram_write;
  logic [7:0]  ram_write_word;
  logic [31:0] ram_write_data;
  logic [31:0] ram_rdata;
  logic [31:0] ram_read_data;   // capture flop at the data pins
  logic [31:0] ram_unused_rdata;

  sram_2p u_basis_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .a_read    (1'b0),
    .a_write   (ram_write),
    .a_addr    (ram_write_word),
    .a_wdata   (ram_write_data),
    .a_rdata   (ram_unused_rdata),
    .b_read    (ram_read),
    .b_write   (1'b0),
    .b_addr    (ram_read_word),
    .b_wdata   (32'd0),
    .b_rdata   (ram_rdata)
  );

  always_ff @(posedge clk) begin
    ram_read_data <= ram_rdata;
  end

  assign coef_rdata = ram_read_data;

  // READ SCHEDULE
  // Reads reach the pins one cycle after they are scheduled, and their data
  // is in ram_read_data two cycles after that.
  function automatic logic [7:0] basis_word(input logic [1:0] order, input logic [1:0] age);
    return {4'd0, slot - age, order};
  endfunction

  logic       read_next;
  logic [7:0] read_word_next;
  logic [3:0] update_index;

  assign update_index = phase[4:1];

  always_comb begin
    read_next = 1'b1;
    read_word_next = WORKING;
    if (take) begin
      read_word_next = WORKING;
    end else if (ring_start) begin
      read_next = !coef_write;
      read_word_next = coef_word;
    end else if (state == COMPUTE) begin
      // a coefficient arrives in the cycle of its product, an older basis
      // value one cycle earlier into basis_hold
      case (phase)
        8'd3:    read_word_next = basis_word(2'd0, 2'd1);
        8'd4:    read_word_next = WORKING + 8'd3;
        8'd5:    read_word_next = basis_word(2'd0, 2'd2);
        8'd6:    read_word_next = WORKING + 8'd6;
        8'd10:   read_word_next = WORKING + 8'd1;
        8'd11:   read_word_next = basis_word(2'd1, 2'd1);
        8'd12:   read_word_next = WORKING + 8'd4;
        8'd13:   read_word_next = basis_word(2'd1, 2'd2);
        8'd14:   read_word_next = WORKING + 8'd7;
        8'd16:   read_word_next = WORKING + 8'd2;
        8'd17:   read_word_next = basis_word(2'd2, 2'd1);
        8'd18:   read_word_next = WORKING + 8'd5;
        8'd19:   read_word_next = basis_word(2'd2, 2'd2);
        8'd20:   read_word_next = WORKING + 8'd8;
        default: read_next = 1'b0;
      endcase
    end else if (updating && (phase <= 8'd17)) begin
      // Coefficient j = 3m + i is read right after the basis value b_i(n-1-m).
      if (phase[0])
        read_word_next = WORKING + {4'd0, update_index};
      else
        case (update_index)
          4'd0:    read_word_next = basis_word(2'd0, 2'd1);
          4'd1:    read_word_next = basis_word(2'd1, 2'd1);
          4'd2:    read_word_next = basis_word(2'd2, 2'd1);
          4'd3:    read_word_next = basis_word(2'd0, 2'd2);
          4'd4:    read_word_next = basis_word(2'd1, 2'd2);
          4'd5:    read_word_next = basis_word(2'd2, 2'd2);
          4'd6:    read_word_next = basis_word(2'd0, 2'd3);
          4'd7:    read_word_next = basis_word(2'd1, 2'd3);
          default: read_word_next = basis_word(2'd2, 2'd3);
        endcase
    end else if ((state == COLD) && (phase >= 8'd125) && (phase <= 8'd133)) begin
      read_word_next = phase + COPY_OFFSET;
    end else begin
      read_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ram_read <= 1'b0;
    else
      ram_read <= read_next;
  end

  always_ff @(posedge clk) begin
    ram_read_word <= read_word_next;
  end

  // MULTIPLIER
  // A product is issued at every odd phase from 1 to 23, and its real part
  // is in result 4 cycles later and its imaginary part 5 cycles later. The
  // chain |b1|**2, b3, b5 takes phases 1, 5 and 11, the nine coefficient
  // products the others.
  logic [31:0]        b1;
  logic [31:0]        b3;
  logic [31:0]        b5;
  logic [15:0]        power;
  logic [31:0]        basis_hold;
  logic signed [35:0] result;
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;

  logic        issue;
  logic        restart;
  logic        accumulate;
  logic        conjugate;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] b1_next;
  logic [15:0] power_next;
  logic [15:0] component_next;
  logic [31:0] b3_next;
  logic [31:0] b5_next;

  assign b1_next = saturate_word(in_tx);
  assign power_next = (result > 36'sh0_3FFF_FFFF) ? 16'h7FFF : {1'b0, result[29:15]};
  assign component_next = saturate(24'(result >>> 15));
  assign b3_next = {b3[31:16], component_next};
  assign b5_next = {b5[31:16], component_next};

  assign issue = (state == COMPUTE) && phase[0] && (phase <= 8'd23);
  assign restart = (phase == 8'd3);

  always_comb begin
    accumulate = 1'b1;
    conjugate = 1'b0;
    operand_a = ram_read_data;
    operand_b = basis_hold;
    case (phase)
      8'd1: begin
        accumulate = 1'b0;
        operand_a = b1;
        operand_b = b1;
        conjugate = 1'b1;
      end
      8'd3: operand_b = b1;
      8'd5: begin
        accumulate = 1'b0;
        operand_a = b1;
        operand_b = {power_next, 16'd0};
      end
      8'd11: begin
        accumulate = 1'b0;
        operand_a = b3;
        operand_b = {power, 16'd0};
      end
      8'd13: operand_b = b3;
      8'd19: operand_b = b5;
      default: ;
    endcase
  end

  model_multiplier u_multiplier (
    .clk        (clk),
    .rst_n      (rst_n),
    .issue      (issue),
    .accumulate (accumulate),
    .conjugate  (conjugate),
    .restart    (restart),
    .a          (operand_a),
    .b          (operand_b),
    .result     (result),
    .total_re   (total_re),
    .total_im   (total_im)
  );

  // BASIS VALUES
  always_ff @(posedge clk) begin
    if (take)
      b1 <= b1_next;
    if ((state == COMPUTE) && (phase == 8'd5))
      power <= power_next;
    if ((state == COMPUTE) && (phase == 8'd9))
      b3[31:16] <= component_next;
    if ((state == COMPUTE) && (phase == 8'd10))
      b3[15:0] <= component_next;
    if ((state == COMPUTE) && (phase == 8'd15))
      b5[31:16] <= component_next;
    if ((state == COMPUTE) && (phase == 8'd16))
      b5[15:0] <= component_next;
  end

  always_ff @(posedge clk) begin
    if ((state == COMPUTE) && ((phase == 8'd6) || (phase == 8'd8) || (phase == 8'd14) ||
                               (phase == 8'd16) || (phase == 8'd20) || (phase == 8'd22)))
      basis_hold <= ram_read_data;
  end

  always_ff @(posedge clk) begin
    if ((state == COMPUTE) && (phase == LAST_COMPUTE))
      out_y <= {saturate(24'(total_re >>> 14)), saturate(24'(total_im >>> 14))};
  end

  // UPDATE DATAPATH
  logic [4:0]         shift_re;
  logic [4:0]         shift_im;
  logic               negative_re;
  logic               negative_im;
  logic               zero_re;
  logic               zero_im;
  logic [15:0]        held_re_re;   // terms of the basis value, applied in the next cycle
  logic [15:0]        held_im_im;
  logic [15:0]        held_re_im;
  logic [15:0]        held_im_re;
  logic [3:0]         held_carry;

  logic signed [15:0] basis_re;
  logic signed [15:0] basis_im;
  logic signed [15:0] coefficient_re;
  logic signed [15:0] coefficient_im;
  logic [31:0]        updated;
  logic [31:0]        updated_word;   // updated coefficient, written in the next cycle

  assign basis_re = ram_read_data[31:16];
  assign basis_im = ram_read_data[15:0];
  assign coefficient_re = ram_read_data[31:16];
  assign coefficient_im = ram_read_data[15:0];

  always_ff @(posedge clk) begin
    if ((state == UPDATE) && (phase == 8'd1)) begin
      zero_re <= error_word[11];
      negative_re <= error_word[10];
      shift_re <= shift_amount(step, error_word[9:6]);
      zero_im <= error_word[5];
      negative_im <= error_word[4];
      shift_im <= shift_amount(step, error_word[3:0]);
    end
  end

  // e * conj(x), each product replaced by its term. Negation is an
  // inversion here and a carry into the adder of the next cycle.
  logic [3:0][15:0] term_words;
  logic [3:0]       term_carry;
  logic [3:0][15:0] term_x;
  logic [3:0][4:0]  term_shift;
  logic [3:0]       term_zero;
  logic [3:0]       term_invert;

  assign term_x      = {basis_re, basis_im, basis_re, basis_im};   // re_re, im_im, re_im, im_re
  assign term_shift  = {shift_re, shift_im, shift_im, shift_re};
  assign term_zero   = {zero_re, zero_im, zero_im, zero_re};
  assign term_invert = {negative_re && !zero_re, negative_im && !zero_im, negative_im && !zero_im,
                        !negative_re && !zero_re};

  for (genvar index = 0; index < 4; index++) begin : g_term
    update_term u_term (
      .x      (term_x[index]),
      .shift  (term_shift[index]),
      .zero   (term_zero[index]),
      .invert (term_invert[index]),
      .bits   (term_words[index]),
      .carry  (term_carry[index])
    );
  end

  always_ff @(posedge clk) begin
    if ((state == UPDATE) && phase[0]) begin
      held_re_re <= term_words[3];
      held_im_im <= term_words[2];
      held_re_im <= term_words[1];
      held_im_re <= term_words[0];
      held_carry <= term_carry;
    end
  end

  assign updated = {saturate(24'(coefficient_re) + 24'(signed'(held_re_re)) + 24'(signed'(held_im_im)) +
                             24'(held_carry[3]) + 24'(held_carry[2])),
                    saturate(24'(coefficient_im) + 24'(signed'(held_re_im)) + 24'(signed'(held_im_re)) +
                             24'(held_carry[1]) + 24'(held_carry[0]))};

  // The sum is registered before the write, so each write is scheduled one
  // cycle after its read data, at the odd phases from 5 to 21.
  always_ff @(posedge clk) begin
    updated_word <= updated;
  end

  // WRITE SCHEDULE
  logic       write_next;
  logic [7:0] write_word_next;
  logic [31:0] write_data_next;

  always_comb begin
    write_next = 1'b1;
    write_word_next = {4'd0, slot, 2'd0};
    write_data_next = updated_word;
    if (take) begin
      write_word_next = {4'd0, slot + 2'd1, 2'd0};
      write_data_next = b1_next;
    end else if (ring_start) begin
      write_next = coef_write;
      write_word_next = coef_word;
      write_data_next = saturate_word(coef_wdata);
    end else if ((state == COMPUTE) && (phase == 8'd10)) begin
      write_word_next = {4'd0, slot, 2'd1};
      write_data_next = b3_next;
    end else if ((state == COMPUTE) && (phase == 8'd16)) begin
      write_word_next = {4'd0, slot, 2'd2};
      write_data_next = b5_next;
    end else if ((state == UPDATE) && (phase >= 8'd5) && phase[0]) begin
      write_word_next = WORKING + {4'd0, update_index} - 8'd2;
    end else if (state == COLD) begin
      write_word_next = phase;
      write_data_next = phase[7] ? saturate_word(ram_read_data) : 32'd0;
    end else begin
      write_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ram_write <= 1'b0;
    else
      ram_write <= write_next;
  end

  always_ff @(posedge clk) begin
    ram_write_word <= write_word_next;
    ram_write_data <= write_data_next;
  end

  // CHECKS
  // The checks start one cycle after reset, so that a four-state simulation
  // does not evaluate them on unknown values.
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (checking) begin
      assert (!cold_start || ((state == WAIT_SAMPLE) && !out_valid));
      assert (!coef_req || (state == WAIT_SAMPLE));
      assert (!in_valid || (!cold_start && !coef_req));
      assert (!err_valid || (!error_held && (state != UPDATE) && (state != COLD)));
      assert (!out_take || out_valid);
    end
  end

endmodule
