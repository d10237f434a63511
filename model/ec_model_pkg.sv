package ec_model_pkg;

  localparam int LANE_TAPS = 128;
  localparam int MEMORY = 3;            // memory 0 .. 2
  localparam int ORDERS = 3;            // orders 1, 3, 5

  // one quantized error component
  typedef struct {
    bit zero;
    bit negative;
    int exponent;
  } quant_t;

  // INTEGER HELPERS

  function automatic longint asr(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic int sats(longint value);
    if (value > 32767) return 32767;
    if (value < -32767) return -32767;
    return int'(value);
  endfunction

  function automatic int sat(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic bit fits_32(longint value);
    return value >= -64'sd2147483648 && value <= 64'sd2147483647;
  endfunction

  function automatic quant_t quantize(int value);
    quant_t result;
    int magnitude;
    result.zero = (value == 0);
    result.negative = (value < 0);
    result.exponent = 0;
    magnitude = (value < 0) ? -value : value;
    while (magnitude > 1) begin
      magnitude = magnitude >> 1;
      result.exponent++;
    end
    return result;
  endfunction

  // x / 2**shift rounded to nearest, halves away from zero
  function automatic longint rnd(longint x, int shift);
    if (shift == 0) return x;
    if (x < 0) return -asr(-x + (longint'(1) << (shift - 1)), shift);
    return asr(x + (longint'(1) << (shift - 1)), shift);
  endfunction

  function automatic longint term(int x, quant_t q, int step);
    int shift;
    if (q.zero) return 0;
    shift = 15 + step - q.exponent;
    if (q.negative) return -rnd(x, shift);
    return rnd(x, shift);
  endfunction

  function automatic int word_i(bit [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int word_q(bit [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic bit [31:0] make_word(int i, int q);
    bit [15:0] upper;
    bit [15:0] lower;
    upper = i[15:0];
    lower = q[15:0];
    return {upper, lower};
  endfunction

  // Ring writes of coefficient words saturate each half symmetrically.
  function automatic bit [31:0] saturate_word(bit [31:0] word);
    return make_word(sats(word_i(word)), sats(word_q(word)));
  endfunction

  // REFERENCE MODEL

  class ec_model;
    int lanes;
    int taps;

    int tap_i[];                        // working taps
    int tap_q[];
    int commission_i[];                 // commissioning taps
    int commission_q[];

    int coef_i[ORDERS][MEMORY];         // a(k, m), working
    int coef_q[ORDERS][MEMORY];
    int coef_commission_i[ORDERS][MEMORY];
    int coef_commission_q[ORDERS][MEMORY];

    int basis_i[MEMORY][ORDERS];        // b_k(n - 1 - age) before pair n
    int basis_q[MEMORY][ORDERS];

    int ref_i[];                        // y history, circular, taps + 1 deep
    int ref_q[];
    int ref_head;

    quant_t error_i;                    // e(n - 1)
    quant_t error_q;

    int step_lane;
    int step_model;

    int last_ref_i;
    int last_ref_q;
    longint last_estimate_i;
    longint last_estimate_q;
    longint processed;
    int product_overflows;              // complex products outside 32 bits

    function new(int lane_count);
      lanes = lane_count;
      taps = LANE_TAPS * lane_count;
      tap_i = new[taps];
      tap_q = new[taps];
      commission_i = new[taps];
      commission_q = new[taps];
      ref_i = new[taps + 1];
      ref_q = new[taps + 1];
      foreach (tap_i[j]) begin
        tap_i[j] = 0;
        tap_q[j] = 0;
        commission_i[j] = 0;
        commission_q[j] = 0;
      end
      for (int k = 0; k < ORDERS; k++) begin
        for (int m = 0; m < MEMORY; m++) begin
          coef_i[k][m] = 0;
          coef_q[k][m] = 0;
          coef_commission_i[k][m] = 0;
          coef_commission_q[k][m] = 0;
        end
      end
      step_lane = 0;
      step_model = 0;
      processed = 0;
      product_overflows = 0;
      clear_state();
    endfunction

    function void clear_state();
      foreach (ref_i[j]) begin
        ref_i[j] = 0;
        ref_q[j] = 0;
      end
      ref_head = 0;
      for (int age = 0; age < MEMORY; age++) begin
        for (int k = 0; k < ORDERS; k++) begin
          basis_i[age][k] = 0;
          basis_q[age][k] = 0;
        end
      end
      error_i = quantize(0);
      error_q = quantize(0);
      last_ref_i = 0;
      last_ref_q = 0;
      last_estimate_i = 0;
      last_estimate_q = 0;
    endfunction

    // COEFFICIENT ACCESS

    // Lane word a (0 .. 255) as a ring write stores it.
    function void write_lane_word(int lane, int address, bit [31:0] word);
      bit [31:0] stored;
      int index;
      stored = saturate_word(word);
      index = LANE_TAPS * lane + (address % LANE_TAPS);
      if (address < LANE_TAPS) begin
        tap_i[index] = word_i(stored);
        tap_q[index] = word_q(stored);
      end else begin
        commission_i[index] = word_i(stored);
        commission_q[index] = word_q(stored);
      end
    endfunction

    function bit [31:0] read_lane_word(int lane, int address);
      int index;
      index = LANE_TAPS * lane + (address % LANE_TAPS);
      if (address < LANE_TAPS) return make_word(tap_i[index], tap_q[index]);
      return make_word(commission_i[index], commission_q[index]);
    endfunction

    // Basis SRAM word a: 128 + 3m + i working, 192 + 3m + i commissioning.
    function bit is_coef_word(int address);
      return (address >= 128 && address <= 136) || (address >= 192 && address <= 200);
    endfunction

    function void write_coef_word(int address, bit [31:0] word);
      bit [31:0] stored;
      int offset;
      stored = saturate_word(word);
      offset = (address >= 192) ? address - 192 : address - 128;
      if (address >= 192) begin
        coef_commission_i[offset % 3][offset / 3] = word_i(stored);
        coef_commission_q[offset % 3][offset / 3] = word_q(stored);
      end else begin
        coef_i[offset % 3][offset / 3] = word_i(stored);
        coef_q[offset % 3][offset / 3] = word_q(stored);
      end
    endfunction

    function bit [31:0] read_coef_word(int address);
      int offset;
      offset = (address >= 192) ? address - 192 : address - 128;
      if (address >= 192) return make_word(coef_commission_i[offset % 3][offset / 3], coef_commission_q[offset % 3][offset / 3]);
      return make_word(coef_i[offset % 3][offset / 3], coef_q[offset % 3][offset / 3]);
    endfunction

    function void set_step(int lane_step, int model_step);
      step_lane = lane_step;
      step_model = model_step;
    endfunction

    // COLD START

    function void cold_start();
      foreach (tap_i[j]) begin
        tap_i[j] = sats(commission_i[j]);
        tap_q[j] = sats(commission_q[j]);
      end
      for (int k = 0; k < ORDERS; k++) begin
        for (int m = 0; m < MEMORY; m++) begin
          coef_i[k][m] = sats(coef_commission_i[k][m]);
          coef_q[k][m] = sats(coef_commission_q[k][m]);
        end
      end
      clear_state();
    endfunction

    // ARITHMETIC

    // y(n - age) with age 0 the newest
    function int ref_at_i(int age);
      return ref_i[(ref_head + age) % (taps + 1)];
    endfunction

    function int ref_at_q(int age);
      return ref_q[(ref_head + age) % (taps + 1)];
    endfunction

    static function void compute_basis(bit [31:0] tx, output int b_i[ORDERS], output int b_q[ORDERS]);
      longint power;
      b_i[0] = sats(word_i(tx));
      b_q[0] = sats(word_q(tx));
      power = asr(longint'(b_i[0]) * b_i[0] + longint'(b_q[0]) * b_q[0], 15);
      if (power > 32767) power = 32767;
      b_i[1] = sats(asr(longint'(b_i[0]) * power, 15));
      b_q[1] = sats(asr(longint'(b_q[0]) * power, 15));
      b_i[2] = sats(asr(longint'(b_i[1]) * power, 15));
      b_q[2] = sats(asr(longint'(b_q[1]) * power, 15));
    endfunction

    // w + e * conj(x) with every product replaced by its update term
    static function void update(input int w_i, input int w_q, input quant_t e_i, input quant_t e_q,
                                input int x_i, input int x_q, input int step,
                                output int out_i, output int out_q);
      longint delta_i;
      longint delta_q;
      delta_i = term(x_i, e_i, step) + term(x_q, e_q, step);
      delta_q = term(x_i, e_q, step) - term(x_q, e_i, step);
      out_i = sats(w_i + delta_i);
      out_q = sats(w_q + delta_q);
    endfunction

    // Processes pair n and returns c(n). With commit clear, the model is left
    // unchanged and only last_estimate_* and the result are produced.
    function bit [31:0] process(bit [31:0] tx, bit [31:0] rx, bit commit = 1);
      int new_i[ORDERS];
      int new_q[ORDERS];
      longint sum_i;
      longint sum_q;
      int y_i;
      int y_q;
      int w_i;
      int w_q;
      int older_i;
      int older_q;
      int newer_i;
      int newer_q;
      int cancelled_i;
      int cancelled_q;
      bit error_live;
      longint product_i;
      longint product_q;

      // driver model: y(n) from coefficients updated through e(n-2)
      compute_basis(tx, new_i, new_q);
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < ORDERS; k++) begin
        for (int m = 0; m < MEMORY; m++) begin
          int bi;
          int bq;
          bi = (m == 0) ? new_i[k] : basis_i[m - 1][k];
          bq = (m == 0) ? new_q[k] : basis_q[m - 1][k];
          sum_i += longint'(coef_i[k][m]) * bi - longint'(coef_q[k][m]) * bq;
          sum_q += longint'(coef_i[k][m]) * bq + longint'(coef_q[k][m]) * bi;
        end
      end
      y_i = sats(asr(sum_i, 14));
      y_q = sats(asr(sum_q, 14));

      // echo estimate with taps updated by e(n-1) and y(n-1-j)
      error_live = !(error_i.zero && error_q.zero);
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < taps; j++) begin
        w_i = tap_i[j];
        w_q = tap_q[j];
        older_i = ref_at_i(j);
        older_q = ref_at_q(j);
        if (error_live) update(tap_i[j], tap_q[j], error_i, error_q, older_i, older_q, step_lane, w_i, w_q);
        newer_i = (j == 0) ? y_i : ref_at_i(j - 1);
        newer_q = (j == 0) ? y_q : ref_at_q(j - 1);
        product_i = longint'(w_i) * newer_i - longint'(w_q) * newer_q;
        product_q = longint'(w_i) * newer_q + longint'(w_q) * newer_i;
        if (!fits_32(product_i) || !fits_32(product_q)) product_overflows++;
        sum_i += product_i;
        sum_q += product_q;
        if (commit) begin
          tap_i[j] = w_i;
          tap_q[j] = w_q;
        end
      end
      last_estimate_i = asr(sum_i, 15);
      last_estimate_q = asr(sum_q, 15);
      cancelled_i = sat(word_i(rx) - last_estimate_i);
      cancelled_q = sat(word_q(rx) - last_estimate_q);
      if (!commit) return make_word(cancelled_i, cancelled_q);

      // driver model takes e(n-1) after forming y(n), with b_k(n-1-m)
      if (error_live) begin
        for (int k = 0; k < ORDERS; k++) begin
          for (int m = 0; m < MEMORY; m++) begin
            int updated_i;
            int updated_q;
            update(coef_i[k][m], coef_q[k][m], error_i, error_q, basis_i[m][k], basis_q[m][k], step_model,
                   updated_i, updated_q);
            coef_i[k][m] = updated_i;
            coef_q[k][m] = updated_q;
          end
        end
      end

      // histories
      for (int age = MEMORY - 1; age > 0; age--) begin
        basis_i[age] = basis_i[age - 1];
        basis_q[age] = basis_q[age - 1];
      end
      basis_i[0] = new_i;
      basis_q[0] = new_q;
      ref_head = (ref_head + taps) % (taps + 1);
      ref_i[ref_head] = y_i;
      ref_q[ref_head] = y_q;
      last_ref_i = y_i;
      last_ref_q = y_q;

      error_i = quantize(cancelled_i);
      error_q = quantize(cancelled_q);
      processed++;
      return make_word(cancelled_i, cancelled_q);
    endfunction

    // c(n) that pair (tx, rx) would give next, without changing the model
    function bit [31:0] peek(bit [31:0] tx, bit [31:0] rx);
      return process(tx, rx, 0);
    endfunction

    function void copy_from(ec_model other);
      lanes = other.lanes;
      taps = other.taps;
      tap_i = other.tap_i;
      tap_q = other.tap_q;
      commission_i = other.commission_i;
      commission_q = other.commission_q;
      coef_i = other.coef_i;
      coef_q = other.coef_q;
      coef_commission_i = other.coef_commission_i;
      coef_commission_q = other.coef_commission_q;
      basis_i = other.basis_i;
      basis_q = other.basis_q;
      ref_i = other.ref_i;
      ref_q = other.ref_q;
      ref_head = other.ref_head;
      error_i = other.error_i;
      error_q = other.error_q;
      step_lane = other.step_lane;
      step_model = other.step_model;
      last_ref_i = other.last_ref_i;
      last_ref_q = other.last_ref_q;
      last_estimate_i = other.last_estimate_i;
      last_estimate_q = other.last_estimate_q;
      processed = other.processed;
      product_overflows = other.product_overflows;
    endfunction

  endclass

endpackage
