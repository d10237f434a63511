module canastero_ec_tb;

  import ec_model_pkg::*;

  // PORTS

  logic        clk_dsp = 1'b0;
  logic        clk_conv = 1'b0;
  logic        clk_sys = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_dsp_n = 1'b1;
  logic        rst_conv_n = 1'b1;
  logic        rst_sys_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [31:0] conv_tx_data = '0;
  logic        conv_tx_valid = 1'b0;
  logic [31:0] conv_rx_data = '0;
  logic        conv_rx_valid = 1'b0;
  logic [71:0] bus_in_data = '0;
  logic        bus_in_valid = 1'b0;
  wire  [31:0] canc_data;
  wire         canc_valid;
  wire  [71:0] bus_out_data;
  wire         bus_out_valid;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  logic        dsp_stop_req = 1'b0;
  wire         dsp_stop_ack;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  canastero_ec dut (
    .clk_dsp        (clk_dsp),
    .clk_conv       (clk_conv),
    .clk_sys        (clk_sys),
    .clk_ring       (clk_ring),
    .rst_dsp_n      (rst_dsp_n),
    .rst_conv_n     (rst_conv_n),
    .rst_sys_n      (rst_sys_n),
    .rst_ring_n     (rst_ring_n),
    .conv_tx_data   (conv_tx_data),
    .conv_tx_valid  (conv_tx_valid),
    .conv_rx_data   (conv_rx_data),
    .conv_rx_valid  (conv_rx_valid),
    .bus_in_data    (bus_in_data),
    .bus_in_valid   (bus_in_valid),
    .canc_data      (canc_data),
    .canc_valid     (canc_valid),
    .bus_out_data   (bus_out_data),
    .bus_out_valid  (bus_out_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .dsp_stop_req   (dsp_stop_req),
    .dsp_stop_ack   (dsp_stop_ack),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTER MAP

  localparam bit [3:0]  NODE = 4'hC;
  localparam bit [3:0]  KIND_POLL = 4'h0;
  localparam bit [3:0]  KIND_READ = 4'h1;
  localparam bit [3:0]  KIND_WRITE = 4'h2;
  localparam bit [3:0]  STATUS_DONE = 4'h8;
  localparam bit [3:0]  STATUS_REFUSED = 4'h9;
  localparam bit [3:0]  STATUS_PENDING = 4'hA;
  localparam bit [3:0]  STATUS_UNKNOWN = 4'hB;
  localparam bit [3:0]  STATUS_FRESH = 4'hC;
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0001;
  localparam bit [15:0] REG_STATUS = 16'h0002;
  localparam bit [15:0] REG_STEP = 16'h0003;
  localparam bit [15:0] REG_HALT_COUNT = 16'h0004;
  localparam bit [15:0] REG_HALT_SEQ = 16'h0005;
  localparam bit [15:0] REG_LAST_SEQ = 16'h0006;
  localparam bit [15:0] LANE_BASE = 16'h1000;
  localparam bit [15:0] BASIS_BASE = 16'h1800;
  localparam bit [31:0] ID_UPPER = 32'h4345_0000;

  localparam int SAMPLE_CYCLES = 144;
  localparam int PASS_CYCLES = 140;
  localparam int RESTART_LIMIT = 288;
  localparam int GATE_LIMIT = 6;
  localparam int SLOT_CYCLES = 32;      // clk_conv cycles a pair
  localparam int FIRST_EDGE = 4;        // first edge after a reset release that accepts

  // RUN SETTINGS

  string test_name;
  int    accept_edge = FIRST_EDGE;      // 1 in test mode
  bit    values_checked = 1'b1;         // cancelled samples compared with the model
  int    seed;
  real   dsp_period;
  real   conv_period;
  real   sys_period;
  real   ring_period;

  // RANDOM NUMBERS

  bit [63:0] random_state;

  function automatic bit [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // FAILURES

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  always @(failures) begin
    if (failures >= 5) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  end

  // CLOCKS

  bit   dsp_running = 1'b1;
  bit   conv_running = 1'b1;
  longint dsp_cycle = 0;
  longint conv_cycle = 0;
  longint ring_cycle = 0;
  longint dsp_reset_ring_cycle = 0;     // clk_ring edges before the latest rst_dsp_n
  int   conv_stops = 0;
  bit   clocks_started = 1'b0;

  // Each generator keeps its own time grid, so a stopped clock resumes in
  // phase, and it only ever stops low.
  initial begin
    wait (clocks_started);
    #(random_range(0, 999) * dsp_period / 1000.0);
    forever begin
      #(dsp_period / 2.0);
      if (clk_dsp || dsp_running) clk_dsp = !clk_dsp;
    end
  end

  initial begin
    wait (clocks_started);
    #(random_range(0, 999) * conv_period / 1000.0);
    forever begin
      #(conv_period / 2.0);
      if (clk_conv || conv_running) clk_conv = !clk_conv;
    end
  end

  initial begin
    wait (clocks_started);
    #(random_range(0, 999) * sys_period / 1000.0);
    forever begin
      #(sys_period / 2.0);
      clk_sys = !clk_sys;
    end
  end

  initial begin
    wait (clocks_started);
    #(random_range(0, 999) * ring_period / 1000.0);
    forever begin
      #(ring_period / 2.0);
      clk_ring = !clk_ring;
    end
  end

  always @(posedge clk_dsp) dsp_cycle++;
  always @(posedge clk_conv) conv_cycle++;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  task automatic dsp_cycles(int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic conv_cycles(int count);
    repeat (count) @(posedge clk_conv);
  endtask

  // Edges since each reset pin went high, counted on the pin's own clock
  int dsp_released = 0;
  int conv_released = 0;
  int sys_released = 0;
  int ring_released = 0;

  always @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) dsp_released <= 0;
    else if (dsp_released < 1000) dsp_released <= dsp_released + 1;
  end

  always @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) sys_released <= 0;
    else if (sys_released < 1000) sys_released <= sys_released + 1;
  end

  // SAMPLE PAIRS

  typedef struct {
    int     epoch;
    bit [15:0] seq;
    bit [31:0] tx;
    bit [31:0] rx;
    real    formed_time;
    longint formed_edge;
    bit     processed;
    real    out_time;
    longint out_cycle;
    bit [31:0] out_data;
  } pair_t;

  pair_t  pairs[$];
  int     conv_epoch = 0;
  bit [15:0] next_seq = 0;
  bit     held_tx_valid = 1'b0;
  bit     held_rx_valid = 1'b0;
  bit [31:0] held_tx = '0;
  bit [31:0] held_rx = '0;
  int     replacements = 0;
  ec_model shadow;                      // runs ahead on every pair formed
  ec_model probe;                       // scratch copy for diagnosis
  bit     shadow_live = 1'b0;

  function automatic void form_pair(bit [31:0] tx, bit [31:0] rx);
    pair_t pair;
    pair.epoch = conv_epoch;
    pair.seq = next_seq;
    pair.tx = tx;
    pair.rx = rx;
    pair.formed_time = $realtime;
    pair.formed_edge = conv_cycle;
    pair.processed = 1'b0;
    pair.out_time = 0.0;
    pair.out_cycle = 0;
    pair.out_data = '0;
    pairs.push_back(pair);
    next_seq++;
    if (shadow_live) void'(shadow.process(tx, rx));
  endfunction

  // Pairing at the converter port, sampled on the same edge as the block
  always @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      conv_released <= 0;
      held_tx_valid = 1'b0;
      held_rx_valid = 1'b0;
      next_seq = 0;
    end else begin
      if (conv_released >= accept_edge - 1) begin
        if (conv_tx_valid && conv_rx_valid) begin
          if (held_tx_valid || held_rx_valid) fail("stimulus: pair offered while a sample is held");
          form_pair(conv_tx_data, conv_rx_data);
        end else if (conv_tx_valid) begin
          if (held_rx_valid) begin
            form_pair(conv_tx_data, held_rx);
            held_rx_valid = 1'b0;
          end else begin
            if (held_tx_valid) replacements++;
            held_tx = conv_tx_data;
            held_tx_valid = 1'b1;
          end
        end else if (conv_rx_valid) begin
          if (held_tx_valid) begin
            form_pair(held_tx, conv_rx_data);
            held_tx_valid = 1'b0;
          end else begin
            if (held_rx_valid) replacements++;
            held_rx = conv_rx_data;
            held_rx_valid = 1'b1;
          end
        end
      end
      if (conv_released < 1000) conv_released <= conv_released + 1;
    end
  end

  function automatic int last_formed_before(real when);
    for (int index = pairs.size() - 1; index >= 0; index--) begin
      if (pairs[index].formed_time < when) return index;
    end
    return -1;
  endfunction

  function automatic int first_formed_from_edge(longint from_edge);
    foreach (pairs[index]) begin
      if (pairs[index].formed_edge >= from_edge) return index;
    end
    return -1;
  endfunction

  // CONVERTER SOURCE

  typedef enum {SOURCE_IDLE, SOURCE_STEADY, SOURCE_JITTER, SOURCE_REPLACE, SOURCE_BURST} source_mode_t;
  typedef enum {DATA_RANDOM, DATA_ECHO, DATA_CORNER, DATA_LINEAR} data_kind_t;

  source_mode_t source_mode = SOURCE_IDLE;
  data_kind_t   data_kind = DATA_RANDOM;
  bit     source_manual = 1'b0;
  int     slot_phase = 0;
  int     slot_tx_offset = 0;
  int     slot_rx_offset = 0;
  int     slot_extra_offset = -1;
  bit [31:0] slot_tx = '0;
  bit [31:0] slot_rx = '0;
  bit [31:0] slot_extra = '0;
  int     slot_burst = 0;               // pairs offered back to back from the slot start
  int     burst_slot = 0;
  real    conv_drive_delay;

  function automatic bit [31:0] random_sample(int magnitude);
    int i;
    int q;
    i = random_range(-magnitude, magnitude);
    q = random_range(-magnitude, magnitude);
    return make_word(i, q);
  endfunction

  function automatic int corner_component();
    case (random_range(0, 7))
      0: return -32768;
      1: return 32767;
      2: return -32767;
      3: return 0;
      4: return random_range(-4, 4);
      default: return random_range(-32768, 32767);
    endcase
  endfunction

  // rx chosen against the shadow model so that c(n) lands on a corner value
  function automatic bit [31:0] corner_rx(bit [31:0] tx);
    longint estimate[2];
    int target[2];
    int value[2];
    if (!shadow_live) return make_word(corner_component(), corner_component());
    void'(shadow.peek(tx, 0));
    estimate[0] = shadow.last_estimate_i;
    estimate[1] = shadow.last_estimate_q;
    for (int part = 0; part < 2; part++) begin
      case (random_range(0, 9))
        0, 1, 2: target[part] = 0;
        3: target[part] = -32768;
        4: target[part] = 32767;
        5: target[part] = 1;
        6: target[part] = -1;
        7: target[part] = 2;
        default: target[part] = random_range(-32768, 32767);
      endcase
      if (target[part] == -32768) value[part] = -32768;
      else if (target[part] == 32767) value[part] = 32767;
      else if (target[part] + estimate[part] > 32767 || target[part] + estimate[part] < -32768) value[part] = random_range(-32768, 32767);
      else value[part] = target[part] + int'(estimate[part]);
    end
    return make_word(value[0], value[1]);
  endfunction

  // Noiseless linear echo of the transmit samples of the pairs formed
  localparam int ECHO_TAPS = 6;
  real    echo_gain_i[ECHO_TAPS];
  real    echo_gain_q[ECHO_TAPS];
  int     linear_amplitude = 4000;

  function automatic int round_real(real value);
    return (value < 0.0) ? -int'($floor(-value + 0.5)) : int'($floor(value + 0.5));
  endfunction

  function automatic bit [31:0] linear_echo(bit [31:0] tx);
    real sum_i;
    real sum_q;
    int  t_i;
    int  t_q;
    sum_i = 0.0;
    sum_q = 0.0;
    for (int k = 0; k < ECHO_TAPS; k++) begin
      if (k == 0) begin
        t_i = word_i(tx);
        t_q = word_q(tx);
      end else if (pairs.size() >= k) begin
        t_i = word_i(pairs[pairs.size() - k].tx);
        t_q = word_q(pairs[pairs.size() - k].tx);
      end else begin
        t_i = 0;
        t_q = 0;
      end
      sum_i += echo_gain_i[k] * t_i - echo_gain_q[k] * t_q;
      sum_q += echo_gain_i[k] * t_q + echo_gain_q[k] * t_i;
    end
    return make_word(round_real(sum_i), round_real(sum_q));
  endfunction

  function automatic void pick_pair();
    int echo_i;
    int echo_q;
    case (data_kind)
      DATA_RANDOM: begin
        slot_tx = random32();
        slot_rx = random32();
      end
      DATA_ECHO: begin
        slot_tx = random_sample(30000);
        echo_i = word_i(slot_tx) / 4 + random_range(-3000, 3000);
        echo_q = word_q(slot_tx) / 4 + random_range(-3000, 3000);
        slot_rx = make_word(echo_i, echo_q);
      end
      DATA_CORNER: begin
        slot_tx = chance(50) ? make_word(corner_component(), corner_component()) : random_sample(32767);
        slot_rx = 0;
      end
      DATA_LINEAR: begin
        slot_tx = random_sample(linear_amplitude);
        slot_rx = linear_echo(slot_tx);
      end
    endcase
  endfunction

  function automatic void next_slot();
    pick_pair();
    slot_extra_offset = -1;
    slot_burst = 0;
    case (source_mode)
      SOURCE_STEADY: begin
        slot_tx_offset = 0;
        slot_rx_offset = 0;
      end
      SOURCE_JITTER: begin
        // pairs formed near either end of their slot, so that two can
        // follow each other within a few cycles
        slot_rx_offset = chance(50) ? random_range(0, 3) : random_range(26, 31);
        slot_tx_offset = slot_rx_offset - random_range(0, slot_rx_offset < 3 ? slot_rx_offset : 3);
        if (chance(50)) begin
          slot_extra_offset = slot_tx_offset;
          slot_tx_offset = slot_rx_offset;
          slot_rx_offset = slot_extra_offset;
          slot_extra_offset = -1;
        end
      end
      SOURCE_REPLACE: begin
        // an early transmit sample that the next one replaces
        slot_tx_offset = random_range(6, 20);
        slot_rx_offset = random_range(slot_tx_offset + 1, 26);
        slot_extra_offset = random_range(0, slot_tx_offset - 2);
        slot_extra = random32();
      end
      SOURCE_BURST: begin
        // four pairs on consecutive edges, then three empty slots
        slot_tx_offset = -1;
        slot_rx_offset = -1;
        burst_slot = (burst_slot + 1) % 4;
        if (burst_slot == 0) slot_burst = 4;
      end
      default: begin
        slot_tx_offset = -1;
        slot_rx_offset = -1;
      end
    endcase
  endfunction

  initial begin
    wait (clocks_started);
    forever begin
      @(posedge clk_conv);
      #(conv_drive_delay);
      if (!source_manual) begin
        if (slot_phase == 0) next_slot();
        conv_tx_valid = 1'b0;
        conv_rx_valid = 1'b0;
        conv_tx_data = random32();
        conv_rx_data = random32();
        if (slot_phase == slot_extra_offset) begin
          conv_tx_valid = 1'b1;
          conv_tx_data = slot_extra;
        end
        if (slot_phase == slot_tx_offset) begin
          conv_tx_valid = 1'b1;
          conv_tx_data = slot_tx;
        end
        if (slot_phase == slot_rx_offset || slot_phase < slot_burst) begin
          if (slot_phase < slot_burst && slot_phase > 0) pick_pair();
          // rx is fixed when it is offered, so corner targets see every earlier pair
          if (data_kind == DATA_CORNER) slot_rx = corner_rx(slot_tx);
          conv_tx_valid = (slot_phase < slot_burst) ? 1'b1 : conv_tx_valid;
          conv_tx_data = (slot_phase < slot_burst) ? slot_tx : conv_tx_data;
          conv_rx_valid = 1'b1;
          conv_rx_data = slot_rx;
        end
        slot_phase = (slot_phase + 1) % SLOT_CYCLES;
      end
    end
  end

  // Switches at a slot boundary so that no slot is left half offered.
  task automatic set_source(source_mode_t mode);
    do begin
      @(posedge clk_conv);
      #(conv_drive_delay + 1.0);
    end while (slot_phase != 1 && !source_manual);
    source_mode = mode;
  endtask

  // REFERENCE MODEL AND OUTPUT MATCHING

  typedef enum {EVENT_OUTPUT, EVENT_COLD_START, EVENT_STEP, EVENT_LANE_WORD, EVENT_COEF_WORD} event_kind_t;

  typedef struct {
    event_kind_t kind;
    bit [31:0] data;
    int     first;
    int     second;
    real    time_stamp;
    longint cycle;
  } event_t;

  typedef enum {HALT_DSP, HALT_DSP_RESET, HALT_CONV_RESET} halt_kind_t;

  ec_model model;
  int     lanes = 0;
  event_t events[$];
  int     cursor = -1;                  // last pair matched to an output
  bit     halt_open = 1'b1;
  bit     halt_restarted = 1'b0;        // accepting may have resumed
  halt_kind_t halt_kind = HALT_DSP;
  real    halt_start_time = 0.0;
  real    halt_end_low = 0.0;
  real    halt_end_high = 0.0;
  longint halt_end_edge = 0;
  real    halt_request_time = -1.0;
  int     halt_epoch = 0;
  int     halt_count_expected = 1;
  bit     jump_pending = 1'b0;
  int     jump_after = -1;
  int     jump_to = -1;
  int     outputs_total = 0;
  int     halts_resolved = 0;
  int     discarded_total = 0;
  int     conv_reset_discards = 0;      // test mode, ahead of the marked pair
  bit     measure_spacing = 1'b0;
  int     queued_spacing_max = 0;
  int     queued_spacing_count = 0;
  real    latency_base_time = 0.0;
  real    pace_break_time = -1.0;        // latest end of a halt or of a clk_conv stop
  real    latency_min = 1.0e9;
  real    latency_max = 0.0;

  // A pair pushed just before clk_conv stops waits for its next edge.
  always @(posedge conv_running) pace_break_time = $realtime;

  // Pairs formed faster than the DSP takes them: a pair is discarded only
  // when the FIFO is full, so at least 4 pairs ahead of it were still
  // unprocessed when the next one was formed.
  int overflow_first = -1;
  int overflow_last = -2;
  int overflow_discards = 0;

  function automatic void overflow_discard(int dropped);
    int ahead;
    ahead = 0;
    for (int index = 0; index < dropped; index++) begin
      if (pairs[index].processed && pairs[index].out_time > pairs[dropped + 1].formed_time) ahead++;
    end
    if (ahead < 4)
      fail($sformatf("pair %0d discarded with %0d pairs ahead of it unprocessed; the FIFO was not full", dropped, ahead));
    overflow_discards++;
    discarded_total++;
  endfunction

  function automatic void apply_event(event_t item);
    int index;
    bit [31:0] expected;
    longint spacing;
    case (item.kind)
      EVENT_COLD_START: model.cold_start();
      EVENT_STEP: model.set_step(item.first, item.second);
      EVENT_LANE_WORD: model.write_lane_word(item.first, item.second, item.data);
      EVENT_COEF_WORD: model.write_coef_word(item.second, item.data);
      EVENT_OUTPUT: begin
        if (jump_pending && cursor == jump_after) begin
          for (int skipped = jump_after + 1; skipped < jump_to; skipped++) discarded_total++;
          cursor = jump_to - 1;
          jump_pending = 1'b0;
        end
        index = cursor + 1;
        if (model == null) begin
          fail("cancelled sample before the block was commissioned");
          return;
        end
        if (index >= pairs.size()) begin
          fail($sformatf("cancelled sample %08h with no pair left to process (last processed %0d)", item.data, cursor));
          return;
        end
        if (values_checked && index >= overflow_first && index <= overflow_last
            && model.peek(pairs[index].tx, pairs[index].rx) !== item.data) begin
          for (int candidate = index + 1; candidate <= overflow_last; candidate++) begin
            if (model.peek(pairs[candidate].tx, pairs[candidate].rx) === item.data) begin
              for (int dropped = index; dropped < candidate; dropped++) overflow_discard(dropped);
              index = candidate;
              break;
            end
          end
        end
        if (pairs[index].formed_time >= item.time_stamp) fail($sformatf("cancelled sample before its pair %0d was formed", index));
        if (halt_open && !halt_restarted && halt_request_time >= 0.0 && item.time_stamp > halt_request_time
            && pairs[index].formed_time > halt_request_time + 0.5 * dsp_period)
          fail($sformatf("pair %0d formed after the stop request was processed before the stop", index));
        if (values_checked) begin
          if (pairs[index].seq == 0 && pairs[index].epoch > 0 && index + 1 < pairs.size()) probe.copy_from(model);
          expected = model.process(pairs[index].tx, pairs[index].rx);
          if (expected !== item.data) begin
            fail($sformatf("cancelled sample of pair %0d (epoch %0d seq %0d): got %08h, model %08h",
                           index, pairs[index].epoch, pairs[index].seq, item.data, expected));
            if (pairs[index].seq == 0 && pairs[index].epoch > 0 && index + 1 < pairs.size()
                && probe.process(pairs[index + 1].tx, pairs[index + 1].rx) == item.data)
              fail("the block skipped the pair formed on the first edge that accepts after rst_conv_n");
          end
          if (model.product_overflows != 0) fail("model product outside 32 bits");
        end
        if (index > 0 && cursor == index - 1 && pairs[index - 1].processed && pace_break_time < pairs[index - 1].out_time) begin
          spacing = item.cycle - pairs[index - 1].out_cycle;
          if (pairs[index].formed_time <= pairs[index - 1].out_time - 160.0 * dsp_period) begin
            if (spacing > SAMPLE_CYCLES) fail($sformatf("cancelled samples %0d cycles apart with the pair queued", spacing));
            if (measure_spacing) begin
              queued_spacing_count++;
              if (spacing > queued_spacing_max) queued_spacing_max = int'(spacing);
            end
          end
        end
        if (pairs[index].formed_time > latency_base_time && (index < overflow_first || index > overflow_last)
            && item.time_stamp - pairs[index].formed_time > 6.0 * SAMPLE_CYCLES * dsp_period)
          fail($sformatf("pair %0d took %0.0f ns from the port to its cancelled sample", index,
                         item.time_stamp - pairs[index].formed_time));
        if (item.time_stamp - pairs[index].formed_time < latency_min) latency_min = item.time_stamp - pairs[index].formed_time;
        if (pairs[index].formed_time > latency_base_time && item.time_stamp - pairs[index].formed_time > latency_max)
          latency_max = item.time_stamp - pairs[index].formed_time;
        pairs[index].processed = 1'b1;
        pairs[index].out_time = item.time_stamp;
        pairs[index].out_cycle = item.cycle;
        pairs[index].out_data = item.data;
        cursor = index;
        outputs_total++;
      end
    endcase
  endfunction

  // One process applies the events, in order, whenever no halt is open.
  bit drain_request = 1'b0;

  initial begin
    forever begin
      wait (drain_request);
      drain_request = 1'b0;
      while ((!halt_open || !halt_restarted) && events.size() > 0) apply_event(events.pop_front());
    end
  end

  function automatic void drain_events();
    drain_request = 1'b1;
  endfunction

  task automatic settle_events();
    #0.001;
    while ((!halt_open || !halt_restarted) && events.size() > 0) #0.001;
  endtask

  function automatic void post_event(event_kind_t kind, bit [31:0] data, int first, int second);
    event_t item;
    item.kind = kind;
    item.data = data;
    item.first = first;
    item.second = second;
    item.time_stamp = $realtime;
    item.cycle = dsp_cycle;
    events.push_back(item);
    drain_events();
  endfunction

  function automatic void begin_halt(halt_kind_t kind);
    if (halt_open) fail("bench: halt begun while another is open");
    halt_open = 1'b1;
    halt_restarted = 1'b0;
    halt_kind = kind;
    halt_start_time = $realtime;
    halt_request_time = -1.0;
    if (kind == HALT_DSP_RESET) halt_count_expected = 1;
    else halt_count_expected = (halt_count_expected + 1) % 65536;
  endfunction

  function automatic void end_halt(real low, real high);
    pace_break_time = $realtime;
    halt_restarted = 1'b1;
    halt_end_low = low;
    halt_end_high = high;
    halt_end_edge = conv_cycle;
  endfunction

  // CANCELLED SAMPLES AND STOP HANDSHAKE

  bit     dsp_checks = 1'b0;
  bit     canc_previous = 1'b0;
  longint last_canc_cycle = -1000;
  real    last_canc_time = -1.0;
  bit     spacing_valid = 1'b0;
  bit     ack_previous = 1'b0;
  longint request_fall_cycle = 0;
  bit     request_previous = 1'b0;

  always @(negedge clk_dsp) begin
    if (dsp_checks) begin
      if (!dsp_stop_req && request_previous) request_fall_cycle = dsp_cycle;
      if (!rst_dsp_n || dsp_released < accept_edge) begin
        if (!rst_dsp_n && (canc_valid !== 1'b0 || canc_data !== '0)) fail("canc_valid or canc_data high in clk_dsp reset");
        canc_previous = 1'b0;
        spacing_valid = 1'b0;
        ack_previous = dsp_stop_ack;
      end else begin
        if (canc_valid === 1'b1) begin
          if (canc_previous) fail("canc_valid high for two cycles");
          if (spacing_valid && dsp_cycle - last_canc_cycle < PASS_CYCLES)
            fail($sformatf("cancelled samples only %0d cycles apart", dsp_cycle - last_canc_cycle));
          if (dsp_stop_ack) fail("cancelled sample while dsp_stop_ack is high");
          last_canc_cycle = dsp_cycle;
          last_canc_time = $realtime;
          spacing_valid = 1'b1;
          post_event(EVENT_OUTPUT, canc_data, 0, 0);
        end else if (canc_valid !== 1'b0) fail("canc_valid unknown");
        canc_previous = canc_valid;
        if (dsp_stop_ack && canc_data !== '0) fail("canc_data not zero while the clock is stopped");
        if (dsp_stop_ack !== 1'b0 && dsp_stop_ack !== 1'b1) fail("dsp_stop_ack unknown");
        if (dsp_stop_ack && !ack_previous && !dsp_stop_req) fail("dsp_stop_ack rose without a request");
        if (!dsp_stop_ack && ack_previous && dsp_stop_req) fail("dsp_stop_ack fell while the request is high");
        if (dsp_stop_ack && !dsp_stop_req && dsp_cycle > request_fall_cycle + 4)
          fail("dsp_stop_ack still high 4 cycles after the request fell");
        ack_previous = dsp_stop_ack;
      end
      request_previous = dsp_stop_req;
    end
  end

  // While the clk_dsp pin is stopped, the gated outputs are watched on clk_ring.
  always @(negedge clk_ring) begin
    if (dsp_checks && dsp_stop_ack === 1'b1 && (canc_valid !== 1'b0 || canc_data !== '0))
      fail("cancelled sample port not idle while the clock is stopped");
  end

  // FRAMER BUS

  bit        sys_checks = 1'b0;
  bit        bus_random = 1'b0;
  int        beats_out = 0;
  bit        bus_force_valid = 1'b0;

  initial begin
    wait (clocks_started);
    forever begin
      @(posedge clk_sys);
      #(sys_period / 5.0);
      bus_in_data = {random32(), random32(), random32()};
      bus_in_valid = bus_force_valid || (bus_random && chance(50));
    end
  end

  // Valid beats are cleared by rst_sys_n and not taken before the fourth edge
  // after its release, while the data follows bus_in_data in every cycle.
  bit        framer_valid1 = 1'b0;
  bit        framer_valid2 = 1'b0;
  bit [71:0] framer_delay1 = '0;
  bit [71:0] framer_delay2 = '0;
  int        framer_edges = 0;         // clk_sys edges since the clocks started

  always @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      framer_valid1 = 1'b0;
      framer_valid2 = 1'b0;
    end else if (sys_released >= accept_edge - 1) begin
      framer_valid2 = framer_valid1;
      framer_valid1 = bus_in_valid;
    end else begin
      framer_valid1 = 1'b0;
      framer_valid2 = 1'b0;
    end
  end

  always @(posedge clk_sys) begin
    framer_delay2 = framer_delay1;
    framer_delay1 = bus_in_data;
    if (framer_edges < 3) framer_edges++;
  end

  always @(negedge clk_sys) begin
    if (sys_checks && framer_edges >= 3) begin
      if (bus_out_valid !== framer_valid2)
        fail($sformatf("bus_out_valid %0b, expected %0b%s", bus_out_valid, framer_valid2,
                       !rst_sys_n ? " in rst_sys_n" :
                       sys_released <= accept_edge + 1 ? " (beat near the first edge that accepts after rst_sys_n)" : ""));
      if (bus_out_data !== framer_delay2)
        fail($sformatf("bus_out_data %018h, expected %018h%s", bus_out_data, framer_delay2, !rst_sys_n ? " in rst_sys_n" : ""));
      if (bus_out_valid === 1'b1) beats_out++;
    end
  end

  // RING MONITOR

  typedef struct {
    int       length;
    bit [7:0] in_bytes[16];
    bit [7:0] out_bytes[16];
    bit       cut;
    bit       started;
    bit       reported;
    bit [3:0] status;
    bit [31:0] result;
  } ring_packet_t;

  bit           ring_checks = 1'b0;
  bit           ring_capture_accepted = 1'b0;
  bit           ring_sample_frame = 1'b0;
  bit [7:0]     ring_sample_data = '0;
  bit           ring_in_packet = 1'b0;
  bit           ring_packet_own = 1'b0;
  int           ring_position = 0;
  ring_packet_t ring_current;
  ring_packet_t ring_answers[$];
  int           foreign_bytes = 0;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_released <= 0;
      ring_capture_accepted <= 1'b0;
    end else begin
      ring_capture_accepted <= (ring_released >= accept_edge - 1);
      if (ring_released < 1000) ring_released <= ring_released + 1;
    end
  end

  // A whole own packet is checked here, against the host's record of the
  // access before it, so the host only reads the outcome.
  function automatic void ring_close_packet(bit cut);
    bit [3:0] kind;
    if (ring_in_packet && ring_packet_own) begin
      ring_current.cut = cut;
      ring_current.started = 1'b0;
      ring_current.reported = 1'b0;
      ring_current.status = '0;
      ring_current.result = '0;
      kind = ring_current.in_bytes[0][3:0];
      if (!cut && ring_current.length < 7) ring_check_short(ring_current);
      if (!cut && ring_current.length >= 7)
        ring_check_answer(ring_current, kind, {ring_current.in_bytes[1], ring_current.in_bytes[2]},
                          {ring_current.in_bytes[3], ring_current.in_bytes[4], ring_current.in_bytes[5],
                           ring_current.in_bytes[6]},
                          ring_current.started, ring_current.reported, ring_current.status, ring_current.result);
      ring_answers.push_back(ring_current);
    end
    ring_in_packet = 1'b0;
  endfunction

  always @(negedge clk_ring) begin
    if (ring_checks) begin
      if (!rst_ring_n || !ring_capture_accepted) begin
        if (ring_out_frame !== 1'b0) fail("ring_out_frame high in ring reset or before the first accepted edge");
        ring_close_packet(1'b1);
      end else begin
        if (ring_out_frame !== ring_sample_frame)
          fail($sformatf("ring_out_frame %0b, expected %0b one cycle after the input%s", ring_out_frame, ring_sample_frame,
                         ring_released <= accept_edge ? " (byte taken on the first edge that accepts after rst_ring_n)" : ""));
        if (ring_sample_frame) begin
          if (!ring_in_packet) begin
            ring_in_packet = 1'b1;
            ring_position = 0;
            ring_packet_own = (ring_sample_data[7:4] == NODE);
            ring_current.length = 0;
            ring_current.cut = 1'b0;
          end else ring_position++;
          if (ring_packet_own) begin
            if (ring_position < 16) begin
              ring_current.in_bytes[ring_position] = ring_sample_data;
              ring_current.out_bytes[ring_position] = ring_out_data;
            end
            ring_current.length = ring_position + 1;
            if (ring_position == 0 && ring_out_data[7:4] !== NODE) fail("answer byte 0 lost the node address");
            if (ring_position >= 7 && ring_out_data !== ring_sample_data)
              fail($sformatf("byte %0d of an own packet: got %02h, sent %02h", ring_position, ring_out_data, ring_sample_data));
          end else begin
            foreign_bytes++;
            if (ring_out_data !== ring_sample_data)
              fail($sformatf("foreign packet byte %0d: got %02h, sent %02h", ring_position, ring_out_data, ring_sample_data));
          end
        end else begin
          if (ring_out_data !== ring_sample_data) fail($sformatf("idle ring byte: got %02h, sent %02h", ring_out_data, ring_sample_data));
          ring_close_packet(1'b0);
        end
      end
    end
    ring_sample_frame = ring_in_frame;
    ring_sample_data = ring_in_data;
  end

  // RING HOST

  // Every packet is driven by one server process, so the packet code exists
  // once however many tests call it.
  typedef enum {RING_OP_ACCESS, RING_OP_STREAM, RING_OP_EXCHANGE, RING_OP_POLL, RING_OP_FOREIGN, RING_OP_TWO,
                RING_OP_SHORT} ring_op_t;

  bit        ring_lock = 1'b0;
  bit        ring_go = 1'b0;
  ring_op_t  ring_op = RING_OP_ACCESS;
  bit [3:0]  ring_op_kind = '0;
  bit [15:0] ring_op_address = '0;
  bit [31:0] ring_op_data = '0;
  int        ring_op_gap = 1;
  int        ring_op_length = 7;
  bit [3:0]  ring_op_second_kind = '0;
  bit [15:0] ring_op_second_address = '0;
  bit [3:0]  ring_op_kinds[$];
  bit [15:0] ring_op_addresses[$];
  bit [31:0] ring_op_values[$];
  bit [3:0]  ring_op_statuses[$];
  bit [31:0] ring_op_results[$];
  bit        ring_op_answered = 1'b0;
  bit        ring_op_started = 1'b0;
  bit        ring_op_reported = 1'b0;
  bit [3:0]  ring_op_status = '0;
  bit [31:0] ring_op_result = '0;
  bit [3:0]  ring_op_second_status = '0;
  bit        ring_op_second_started = 1'b0;
  bit        ring_op_expect_answer = 1'b1;
  int        ring_op_poll_limit = 400;

  real       ring_drive_delay;
  bit        host_fresh = 1'b1;         // no access since the node's reset
  bit        host_outstanding = 1'b0;   // an access started, result not seen
  bit [3:0]  host_kind = '0;
  bit [15:0] host_address = '0;
  bit [31:0] host_data = '0;
  bit [3:0]  host_last_status = '0;
  bit [15:0] host_last_address = '0;
  bit [31:0] host_last_data = '0;
  real       host_request_time = 0.0;   // last byte of the latest packet
  real       host_started_time = 0.0;   // last byte of the latest started request
  real       host_result_time = 0.0;
  int        status_seen[16];

  function automatic bit is_lane_address(bit [15:0] address);
    return address[15:11] == 5'b00010 && int'(address[10:8]) < lanes;
  endfunction

  function automatic bit is_coef_address(bit [15:0] address);
    return is_lane_address(address) || address[15:8] == BASIS_BASE[15:8];
  endfunction

  function automatic void request_bytes(bit [3:0] kind, bit [15:0] address, bit [31:0] data, output bit [7:0] bytes[16]);
    foreach (bytes[position]) bytes[position] = 8'(random32());
    bytes[0] = {NODE, kind};
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
  endfunction

  task automatic ring_drive(input bit [7:0] bytes[16], input int length, input int gap);
    for (int position = 0; position < length; position++) begin
      @(posedge clk_ring);
      #(ring_drive_delay);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[position];
    end
    host_request_time = $realtime;
    for (int idle = 0; idle < gap; idle++) begin
      @(posedge clk_ring);
      #(ring_drive_delay);
      ring_in_frame = 1'b0;
      ring_in_data = '0;
    end
  endtask

  task automatic ring_collect(output ring_packet_t answer, output bit answered);
    for (int wait_cycles = 0; wait_cycles < 4 && ring_answers.size() == 0; wait_cycles++) @(negedge clk_ring);
    #1;
    answered = 1'b0;
    answer.length = 0;
    answer.cut = 1'b1;
    answer.started = 1'b0;
    answer.reported = 1'b0;
    answer.status = '0;
    answer.result = '0;
    if (ring_answers.size() == 0) begin
      if (rst_ring_n) fail("no answer to an own packet");
      return;
    end
    answer = ring_answers.pop_front();
    answered = !answer.cut && answer.length >= 7;
  endtask

  // A done write answers the word sent to a register, or the word as stored
  // in a coefficient word.
  function automatic bit [31:0] write_answer(bit [15:0] address, bit [31:0] data);
    if (is_coef_address(address)) return saturate_word(data);
    return data;
  endfunction

  // A short packet is answered as far as it goes and starts nothing. A result
  // that it shows is held until the next whole answer repeats it.
  bit        short_final_seen = 1'b0;
  bit [55:0] short_final = '0;
  bit [55:0] short_mask = '0;            // answer bits that the short packet showed
  int        short_answers = 0;

  function automatic void ring_check_short(ring_packet_t answer);
    bit [3:0]  status;
    bit [55:0] expected;
    bit        data_known;
    status = answer.out_bytes[0][3:0];
    short_answers++;
    data_known = 1'b1;
    expected = '0;
    case (status)
      STATUS_FRESH: begin
        if (!host_fresh || host_outstanding) fail("short packet answered 4'hC after an access");
        expected = {NODE, STATUS_FRESH, 48'd0};
      end
      STATUS_PENDING: begin
        if (!host_outstanding) fail("short packet answered 4'hA with no access pending");
        expected = {NODE, STATUS_PENDING, host_address, 32'd0};
      end
      STATUS_DONE, STATUS_REFUSED, STATUS_UNKNOWN: begin
        if (host_fresh && !host_outstanding) fail($sformatf("short packet answered %0h before any access", status));
        if (!host_outstanding) expected = {NODE, host_last_status, host_last_address, host_last_data};
        else begin
          expected = {NODE, status, host_address, 32'd0};
          if (status == STATUS_DONE && host_kind == KIND_WRITE) expected[31:0] = write_answer(host_address, host_data);
          data_known = status != STATUS_DONE || host_kind == KIND_WRITE;
          short_final_seen = 1'b1;
          short_final = '0;
          short_mask = '0;
          for (int position = 0; position < answer.length; position++) begin
            short_final[55 - 8 * position -: 8] = answer.out_bytes[position];
            short_mask[55 - 8 * position -: 8] = 8'hFF;
          end
        end
      end
      default: fail($sformatf("short packet answered with status %0h", status));
    endcase
    for (int position = 1; position < answer.length; position++) begin
      if ((position < 3 || data_known) && answer.out_bytes[position] !== expected[55 - 8 * position -: 8])
        fail($sformatf("short packet of %0d bytes: answer byte %0d is %02h, expected %02h", answer.length, position,
                       answer.out_bytes[position], expected[55 - 8 * position -: 8]));
    end
  endfunction

  // Checks an answer against the host's record of the previous access and
  // returns whether this packet's access was started and whether the answer
  // reported a result.
  function automatic void ring_check_answer(input ring_packet_t answer, input bit [3:0] kind, input bit [15:0] address,
                                            input bit [31:0] data, output bit started, output bit reported,
                                            output bit [3:0] status, output bit [31:0] result);
    bit [15:0] answer_address;
    answer_address = {answer.out_bytes[1], answer.out_bytes[2]};
    result = {answer.out_bytes[3], answer.out_bytes[4], answer.out_bytes[5], answer.out_bytes[6]};
    status = answer.out_bytes[0][3:0];
    status_seen[status]++;
    reported = 1'b0;
    case (status)
      STATUS_FRESH: begin
        if (!host_fresh || host_outstanding) fail("answer 4'hC after an access");
        if (answer_address != 0 || result != 0) fail("answer 4'hC with address or data");
      end
      STATUS_PENDING: begin
        if (!host_outstanding) fail("answer 4'hA with no access pending");
        if (result != 0) fail("answer 4'hA with data");
        if (answer_address != host_address)
          fail($sformatf("answer 4'hA names address %04h, pending access is %04h", answer_address, host_address));
      end
      STATUS_DONE, STATUS_REFUSED, STATUS_UNKNOWN: begin
        if (host_outstanding) begin
          reported = 1'b1;
          host_result_time = $realtime;
          if (answer_address != host_address)
            fail($sformatf("result for address %04h, access was %04h", answer_address, host_address));
          if (status != STATUS_DONE && result != 0) fail($sformatf("status %0h with data %08h", status, result));
          if (status == STATUS_DONE && host_kind == KIND_WRITE && result != write_answer(host_address, host_data))
            fail($sformatf("write of %08h to %04h answered with %08h, expected %08h", host_data, host_address, result,
                           write_answer(host_address, host_data)));
          if (short_final_seen && ({NODE, status, answer_address, result} & short_mask) != short_final)
            fail($sformatf("short packet showed result %0h/%04h/%08h, full answer %0h/%04h/%08h", short_final[51:48],
                           short_final[47:32], short_final[31:0], status, answer_address, result));
          if (host_kind != KIND_READ && host_kind != KIND_WRITE && status != STATUS_UNKNOWN)
            fail($sformatf("type %0h answered %0h, not 4'hB", host_kind, status));
          host_outstanding = 1'b0;
          short_final_seen = 1'b0;
          host_last_status = status;
          host_last_address = answer_address;
          host_last_data = result;
        end else begin
          if (host_fresh) fail($sformatf("answer %0h before any access", status));
          if (status != host_last_status || answer_address != host_last_address || result != host_last_data)
            fail($sformatf("repeated answer %0h/%04h/%08h differs from %0h/%04h/%08h", status, answer_address, result,
                           host_last_status, host_last_address, host_last_data));
        end
      end
      default: fail($sformatf("answer with status %0h", status));
    endcase
    started = (status != STATUS_PENDING) && (kind != KIND_POLL);
    if (started) begin
      host_fresh = 1'b0;
      host_outstanding = 1'b1;
      host_kind = kind;
      host_address = address;
      host_data = data;
    end
  endfunction

  // One packet to this node; answered stays low if a ring reset cut it.
  task automatic ring_exchange(input bit [3:0] kind, input bit [15:0] address, input bit [31:0] data, input int gap,
                               output bit answered, output bit started, output bit reported,
                               output bit [3:0] status, output bit [31:0] result);
    bit [7:0] bytes[16];
    ring_packet_t answer;
    request_bytes(kind, address, data, bytes);
    ring_drive(bytes, 7, gap);
    ring_collect(answer, answered);
    started = answered && answer.started;
    reported = answered && answer.reported;
    status = answer.status;
    result = answer.result;
  endtask

  // Polls until the started access reports. Status 0 means no result.
  task automatic ring_poll_body(output bit [3:0] status, output bit [31:0] result);
    bit answered;
    bit started;
    bit reported;
    bit [3:0] answer_status;
    bit [31:0] answer_data;
    status = '0;
    result = '0;
    for (int poll = 0; poll < ring_op_poll_limit; poll++) begin
      ring_exchange(KIND_POLL, 16'(random32()), random32(), random_range(1, 3), answered, started, reported,
                    answer_status, answer_data);
      if (!answered) return;
      if (reported) begin
        status = answer_status;
        result = answer_data;
        return;
      end
    end
    if (ring_op_poll_limit >= 400) fail($sformatf("ring access type %0h to %04h never completed", host_kind, host_address));
  endtask

  task automatic ring_foreign_body(int length);
    bit [7:0] bytes[16];
    foreach (bytes[position]) bytes[position] = 8'(random32());
    while (bytes[0][7:4] == NODE) bytes[0] = 8'(random32());
    ring_drive(bytes, length, random_range(1, 3));
  endtask

  task automatic ring_access_body();
    bit answered;
    bit reported;
    bit [3:0] answer_status;
    bit [31:0] answer_data;
    if (chance(10)) ring_foreign_body(random_range(1, 12));
    ring_op_started = 1'b0;
    ring_op_status = '0;
    ring_op_result = '0;
    for (int attempt = 0; attempt < 50 && !ring_op_started; attempt++) begin
      ring_exchange(ring_op_kind, ring_op_address, ring_op_data, random_range(1, 4), answered, ring_op_started,
                    reported, answer_status, answer_data);
      if (!answered) return;
    end
    host_started_time = host_request_time;
    if (!ring_op_started) begin
      fail("request never started");
      return;
    end
    ring_poll_body(ring_op_status, ring_op_result);
  endtask

  // Accesses back to back: each request also collects the result of the one
  // before, and a request answered 4'hA is sent again after a longer gap.
  int ring_stream_gap = 1;

  task automatic ring_stream_body();
    bit answered;
    bit started;
    bit reported;
    bit [3:0] status;
    bit [31:0] result;
    int index;
    int previous;
    int retries;
    index = 0;
    previous = -1;
    retries = 0;
    ring_op_statuses = {};
    ring_op_results = {};
    foreach (ring_op_addresses[position]) begin
      ring_op_statuses.push_back(4'h0);
      ring_op_results.push_back(32'h0);
    end
    while (index < ring_op_addresses.size()) begin
      ring_exchange(ring_op_kinds[index], ring_op_addresses[index], ring_op_values[index], ring_stream_gap, answered,
                    started, reported, status, result);
      if (!answered) begin
        fail("access stream cut");
        return;
      end
      if (reported && previous >= 0) begin
        ring_op_statuses[previous] = status;
        ring_op_results[previous] = result;
      end
      if (started) begin
        previous = index;
        index++;
        retries = 0;
      end else begin
        retries++;
        if (ring_stream_gap < 12) ring_stream_gap++;
        if (retries > 50) begin
          fail("stream access never started");
          return;
        end
      end
      if (chance(2)) ring_foreign_body(random_range(1, 10));
    end
    ring_poll_body(status, result);
    if (previous >= 0) begin
      ring_op_statuses[previous] = status;
      ring_op_results[previous] = result;
    end
    foreach (ring_op_statuses[position]) begin
      if (ring_op_kinds[position] == KIND_WRITE && ring_op_statuses[position] != STATUS_DONE)
        fail($sformatf("stream write to %04h answered %0h", ring_op_addresses[position], ring_op_statuses[position]));
      if (ring_op_kinds[position] == KIND_READ && ring_op_statuses[position] != STATUS_DONE)
        fail($sformatf("stream read of %04h answered %0h", ring_op_addresses[position], ring_op_statuses[position]));
    end
  endtask

  // Two requests with one idle cycle between them; the second meets the
  // first still pending.
  task automatic ring_two_body();
    bit [7:0] first[16];
    bit [7:0] second[16];
    ring_packet_t answer;
    bit answered;
    bit reported;
    bit [31:0] result;
    request_bytes(ring_op_kind, ring_op_address, ring_op_data, first);
    request_bytes(ring_op_second_kind, ring_op_second_address, 0, second);
    ring_drive(first, 7, 1);
    ring_drive(second, 7, 1);
    ring_collect(answer, answered);
    ring_op_started = answer.started;
    ring_op_status = answer.status;
    ring_collect(answer, answered);
    ring_op_second_started = answer.started;
    ring_op_second_status = answer.status;
  endtask

  initial begin
    forever begin
      wait (ring_go);
      case (ring_op)
        RING_OP_ACCESS: ring_access_body();
        RING_OP_STREAM: ring_stream_body();
        RING_OP_EXCHANGE: ring_exchange(ring_op_kind, ring_op_address, ring_op_data, ring_op_gap, ring_op_answered,
                                        ring_op_started, ring_op_reported, ring_op_status, ring_op_result);
        RING_OP_POLL: ring_poll_body(ring_op_status, ring_op_result);
        RING_OP_FOREIGN: ring_foreign_body(ring_op_length);
        RING_OP_TWO: ring_two_body();
        RING_OP_SHORT: begin
          bit [7:0] bytes[16];
          ring_packet_t answer;
          request_bytes(ring_op_kind, ring_op_address, ring_op_data, bytes);
          ring_drive(bytes, ring_op_length, ring_op_gap);
          ring_op_answered = 1'b0;
          ring_op_status = '0;
          if (ring_op_expect_answer) begin
            ring_collect(answer, ring_op_answered);
            if (answer.length > 0) ring_op_status = answer.out_bytes[0][3:0];
          end
        end
      endcase
      ring_go = 1'b0;
    end
  end

  task automatic ring_acquire();
    while (ring_lock) @(negedge clk_ring);
    ring_lock = 1'b1;
  endtask

  task automatic ring_run(ring_op_t op);
    ring_op = op;
    ring_go = 1'b1;
    wait (!ring_go);
    ring_lock = 1'b0;
  endtask

  task automatic ring_access(input bit [3:0] kind, input bit [15:0] address, input bit [31:0] data,
                             output bit [3:0] status, output bit [31:0] result);
    ring_acquire();
    ring_op_kind = kind;
    ring_op_address = address;
    ring_op_data = data;
    ring_run(RING_OP_ACCESS);
    status = ring_op_status;
    result = ring_op_result;
  endtask

  task automatic ring_write_stream(input bit [15:0] addresses[$], input bit [31:0] values[$]);
    ring_acquire();
    ring_op_kinds = {};
    foreach (addresses[position]) ring_op_kinds.push_back(KIND_WRITE);
    ring_op_addresses = addresses;
    ring_op_values = values;
    ring_run(RING_OP_STREAM);
  endtask

  task automatic ring_mixed_stream(input bit [3:0] kinds[$], input bit [15:0] addresses[$], input bit [31:0] values[$],
                                   output bit [31:0] results[$]);
    ring_acquire();
    ring_op_kinds = kinds;
    ring_op_addresses = addresses;
    ring_op_values = values;
    ring_run(RING_OP_STREAM);
    results = ring_op_results;
  endtask

  // Reads back to back; every one must be done.
  task automatic ring_read_stream(input bit [15:0] addresses[$], output bit [31:0] values[$]);
    ring_acquire();
    ring_op_kinds = {};
    ring_op_values = {};
    foreach (addresses[position]) begin
      ring_op_kinds.push_back(KIND_READ);
      ring_op_values.push_back(random32());
    end
    ring_op_addresses = addresses;
    ring_run(RING_OP_STREAM);
    values = ring_op_results;
  endtask

  task automatic ring_foreign(int length);
    ring_acquire();
    ring_op_length = length;
    ring_run(RING_OP_FOREIGN);
  endtask

  task automatic ring_expect(input bit [3:0] kind, input bit [15:0] address, input bit [31:0] data,
                             input bit [3:0] expected, output bit [31:0] result);
    bit [3:0] status;
    ring_access(kind, address, data, status, result);
    if (status != expected)
      fail($sformatf("%s %04h: status %0h, expected %0h", kind == KIND_READ ? "read" : "write", address, status, expected));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
    ring_expect(KIND_READ, address, 0, STATUS_DONE, value);
  endtask

  task automatic reg_check(input bit [15:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] value, input bit [3:0] expected);
    bit [31:0] result;
    ring_expect(KIND_WRITE, address, value, expected, result);
  endtask

  // DSP REGISTERS

  bit [31:0] step_value = 0;

  function automatic bit [15:0] lane_address(int lane, int word);
    return LANE_BASE + 16'(lane * 256 + word);
  endfunction

  task automatic read_status(output bit [31:0] value);
    reg_read(REG_STATUS, value);
    if (value[31:4] != 0) fail($sformatf("STATUS unused bits set: %08h", value));
  endtask

  task automatic set_step(int lane_step, int model_step);
    step_value = {20'd0, 4'(model_step), 4'd0, 4'(lane_step)};
    reg_write(REG_STEP, step_value, STATUS_DONE);
    post_event(EVENT_STEP, 0, lane_step, model_step);
  endtask

  task automatic enable();
    reg_write(REG_CTRL, 32'h0000_0001, STATUS_DONE);
    end_halt(host_started_time, host_result_time);
  endtask

  task automatic disable_dsp();
    begin_halt(HALT_DSP);
    reg_write(REG_CTRL, 32'h0000_0000, STATUS_DONE);
  endtask

  // A clk_dsp reset inside an open halt restarts the halt records.
  function automatic void halt_is_dsp_reset();
    halt_kind = HALT_DSP_RESET;
    halt_count_expected = 1;
    halt_start_time = $realtime;
  endfunction

  task automatic read_id();
    bit [31:0] value;
    reg_read(REG_ID, value);
    lanes = int'(value[3:0]);
    if (value[31:4] != ID_UPPER[31:4]) fail($sformatf("ID %08h", value));
    if (lanes != 3 && lanes != 4) begin
      fail($sformatf("ID gives %0d lanes", lanes));
      lanes = 3;
    end
  endtask

  task automatic check_reset_registers(bit [31:0] step_expected);
    bit [15:0] addresses[$];
    bit [31:0] expected[$];
    bit [31:0] values[$];
    string     names[$];
    addresses = {REG_ID, REG_CTRL, REG_STATUS, REG_STEP, REG_HALT_COUNT, REG_HALT_SEQ, REG_LAST_SEQ};
    expected = {ID_UPPER | 32'(lanes), 32'd0, 32'd0, step_expected, 32'd0, 32'hFFFF_FFFF, 32'h0000_FFFF};
    names = {"ID", "CTRL after reset", "STATUS after reset", "STEP", "HALT_COUNT after reset", "HALT_SEQ after reset",
             "LAST_SEQ after reset"};
    ring_read_stream(addresses, values);
    foreach (addresses[position]) begin
      if (values[position] != expected[position])
        fail($sformatf("%s reads %08h, expected %08h", names[position], values[position], expected[position]));
    end
  endtask

  // CONTROL SERVER

  // The longer sequences run in one process and are called by operation,
  // which keeps one copy of each in the compiled bench.
  typedef enum {CONTROL_RESOLVE, CONTROL_COLD_START, CONTROL_WAIT_IDLE, CONTROL_START, CONTROL_FINISH,
                CONTROL_BRING_UP, CONTROL_RESET, CONTROL_STOP, CONTROL_CHECK_MEMORIES, CONTROL_RESET_REGISTERS} control_op_t;

  bit          control_go = 1'b0;
  control_op_t control_op = CONTROL_RESOLVE;
  int          control_tap_magnitude = 1000;
  int          control_coef_magnitude = 400;
  int          control_lane_step = 4;
  int          control_model_step = 8;
  real         control_hold = 0.0;
  real         control_pin = 0.0;
  bit          control_check_gate = 1'b1;
  bit          control_quick = 1'b0;    // release the request on dsp_stop_ack
  bit          control_stream_start = 1'b0;
  bit          control_identity = 1'b0;  // zero taps and a(1, 0) = 1.0
  bit [31:0]   control_step_expected = 0;
  int          cold_start_seen = 0;

  task automatic control(control_op_t op);
    control_op = op;
    control_go = 1'b1;
    wait (!control_go);
  endtask

  // Waits for the marked pair, reads the halt records and lines the model up.
  task automatic resolve_body();
    bit [31:0] count;
    bit [31:0] record;
    bit [31:0] values[$];
    bit [15:0] seq_before;
    bit [15:0] marked;
    int index_before;
    int index_marked;
    int lower;
    int upper;
    int queued_before;
    // HALT_COUNT, HALT_SEQ and LAST_SEQ in one stream, until the count moves
    count = 32'hFFFF_FFFF;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_read_stream({REG_HALT_COUNT, REG_HALT_SEQ, REG_LAST_SEQ}, values);
      count = values[0];
      if (count[31:16] != 0) fail("HALT_COUNT unused bits set");
      if (count[15:0] == 16'(halt_count_expected)) break;
      if (count[15:0] != 16'(halt_count_expected - 1))
        fail($sformatf("HALT_COUNT %0d, expected %0d", count, halt_count_expected));
    end
    if (count[15:0] != 16'(halt_count_expected)) begin
      fail("marked pair never taken");
      return;
    end
    record = values[1];
    seq_before = record[31:16];
    marked = record[15:0];

    // last pair processed before the mark
    queued_before = 0;
    foreach (events[position]) begin
      if (events[position].kind == EVENT_OUTPUT && events[position].time_stamp < halt_start_time) queued_before++;
    end
    if (seq_before == 16'hFFFF) begin
      if (halt_kind != HALT_DSP_RESET && cursor >= 0) fail("HALT_SEQ names no pair before the mark");
      index_before = cursor + queued_before;
    end else begin
      index_before = -1;
      for (int index = (cursor < 0 ? 0 : cursor); index < pairs.size(); index++) begin
        if (pairs[index].seq == seq_before) begin
          index_before = index;
          break;
        end
      end
      if (halt_kind == HALT_DSP_RESET) fail("HALT_SEQ names a pair before the mark after a clk_dsp reset");
      if (index_before < 0) begin
        fail($sformatf("HALT_SEQ names pair %0d before the mark, not found after pair %0d", seq_before, cursor));
        return;
      end
    end

    // the marked pair
    index_marked = -1;
    for (int index = index_before + 1; index < pairs.size(); index++) begin
      if (pairs[index].seq == marked) begin
        index_marked = index;
        break;
      end
    end
    if (index_marked < 0) begin
      fail($sformatf("HALT_SEQ marked pair %0d was never formed", marked));
      return;
    end

    // discards explained by the halt
    if (halt_kind == HALT_CONV_RESET) begin
      // In test mode the port takes samples before the accepting handshake
      // has ended, and the pairs it holds back until then may be discarded.
      if (pairs[index_marked].epoch != halt_epoch || (!test_mode && pairs[index_marked].seq != 0))
        fail($sformatf("after rst_conv_n the marked pair is epoch %0d seq %0d", pairs[index_marked].epoch,
                       pairs[index_marked].seq));
      for (int index = index_before + 1; index < index_marked; index++) begin
        if (pairs[index].epoch != halt_epoch) continue;
        if (test_mode) conv_reset_discards++;
        else fail("a pair formed after rst_conv_n was discarded");
      end
    end else begin
      lower = last_formed_before(halt_end_low);
      upper = first_formed_from_edge(halt_end_edge + 6);
      if (lower > index_before && index_marked < lower)
        fail($sformatf("marked pair %0d is older than pair %0d formed before the restart (backlog)", index_marked, lower));
      if (upper >= 0 && index_marked > upper)
        fail($sformatf("marked pair %0d is later than pair %0d formed after the restart", index_marked, upper));
    end

    // the latest pair taken is the marked one or a later one
    record = values[2];
    lower = -1;
    for (int index = index_marked; index < pairs.size(); index++) begin
      if (pairs[index].seq == record[15:0]) lower = index;
    end
    if (record[31:16] != 0 || lower < 0)
      fail($sformatf("LAST_SEQ %08h is not a pair from the marked one (seq %0d) on", record, marked));

    jump_pending = 1'b1;
    jump_after = index_before;
    jump_to = index_marked;
    if (halt_end_high > latency_base_time) latency_base_time = halt_end_high;
    halt_open = 1'b0;
    halts_resolved++;
    drain_events();
    settle_events();
  endtask

  task automatic cold_start_body();
    reg_write(REG_CTRL, 32'h0000_0002, STATUS_DONE);
    post_event(EVENT_COLD_START, 0, 0, 0);
    cold_start_wait();
  endtask

  task automatic cold_start_wait();
    bit [31:0] values[$];
    values = {32'hFFFF_FFFF, 32'hFFFF_FFFF};
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read_stream({REG_STATUS, REG_CTRL}, values);
      if (values[0] == 32'h0000_0006) cold_start_seen++;
      else if (values[0] == 0) break;
      else fail($sformatf("STATUS %08h during cold start", values[0]));
      if (values[1] != 0) fail($sformatf("CTRL %08h during cold start", values[1]));
    end
    if (values[0] != 0) fail("cold start never finished");
    if (values[1] != 0) fail($sformatf("CTRL %08h after cold start", values[1]));
  endtask

  task automatic wait_idle_body();
    bit [31:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_status(value);
      if (value[1] == 1'b0) begin
        if (value != 0) fail($sformatf("STATUS %08h while not busy", value));
        return;
      end
      if (value != 32'h0000_0002) fail($sformatf("STATUS %08h while finishing after a disable", value));
    end
    fail("DSP stayed busy after a disable");
  endtask

  bit [15:0]   corner_words[$];         // commissioning words written with a half of 0x8000

  // Commissioning sets over the ring. A tap magnitude of 0 asks for corner taps.
  task automatic commission_body();
    bit [15:0] addresses[$];
    bit [31:0] values[$];
    bit [31:0] word;
    addresses = {};
    values = {};
    for (int lane = 0; lane < lanes; lane++) begin
      for (int tap = 0; tap < 128; tap++) begin
        if (control_tap_magnitude == 0) begin
          case (random_range(0, 99))
            0: word = 32'h8000_8000;
            1: word = 32'h7FFF_8000;
            2: word = 32'h8000_7FFF;
            3: word = 32'h8001_0000;
            default: word = random_sample(300);
          endcase
        end else word = random_sample(control_tap_magnitude);
        if (control_identity) word = '0;
        addresses.push_back(lane_address(lane, 128 + tap));
        values.push_back(word);
        if (word[31:16] == 16'h8000 || word[15:0] == 16'h8000) corner_words.push_back(lane_address(lane, 128 + tap));
        post_event(EVENT_LANE_WORD, word, lane, 128 + tap);
      end
    end
    for (int order = 0; order < 3; order++) begin
      for (int memory = 0; memory < 3; memory++) begin
        if (order == 0 && memory == 0)
          word = make_word(16384 + random_range(-control_coef_magnitude, control_coef_magnitude),
                           random_range(-control_coef_magnitude, control_coef_magnitude));
        else word = random_sample(control_coef_magnitude);
        if (control_tap_magnitude == 0 && chance(30)) word = 32'h8000_8000;
        if (control_identity) word = (order == 0 && memory == 0) ? 32'h4000_0000 : '0;
        addresses.push_back(BASIS_BASE + 16'(192 + 3 * memory + order));
        values.push_back(word);
        post_event(EVENT_COEF_WORD, word, 0, 192 + 3 * memory + order);
      end
    end
    if (control_stream_start) begin
      step_value = {20'd0, 4'(control_model_step), 4'd0, 4'(control_lane_step)};
      addresses.push_back(REG_STEP);
      values.push_back(step_value);
      post_event(EVENT_STEP, 0, control_lane_step, control_model_step);
      addresses.push_back(REG_CTRL);
      values.push_back(32'h0000_0002);
      post_event(EVENT_COLD_START, 0, 0, 0);
    end
    ring_write_stream(addresses, values);
  endtask

  // Compares SRAM words with the model while the DSP is idle.
  int memory_samples = 24;

  task automatic check_memories_body();
    bit [15:0] addresses[$];
    bit [31:0] expected[$];
    bit [31:0] values[$];
    int lane;
    int word;
    settle_events();
    for (int address = 128; address <= 200; address++) begin
      if (model.is_coef_word(address)) begin
        addresses.push_back(BASIS_BASE + 16'(address));
        expected.push_back(model.read_coef_word(address));
      end
    end
    for (int sample = 0; sample < memory_samples; sample++) begin
      lane = (sample < 2 * lanes) ? sample % lanes : random_range(0, lanes - 1);
      word = (sample < lanes) ? 0 : (sample < 2 * lanes) ? 127 : random_range(0, 255);
      addresses.push_back(lane_address(lane, word));
      expected.push_back(model.read_lane_word(lane, word));
    end
    ring_read_stream(addresses, values);
    foreach (addresses[position]) begin
      if (values[position] != expected[position])
        fail($sformatf("SRAM word %04h reads %08h, model %08h", addresses[position], values[position], expected[position]));
    end
  endtask

  // In test mode no synchronizer stands behind a reset pin, so its release is
  // placed near the middle of a period of its own clock.
  function automatic real release_point(real period);
    return (test_mode ? random_range(300, 700) : random_range(0, 999)) * period / 1000.0;
  endfunction

  task automatic reset_all();
    clocks_started = 1'b1;
    #1;
    rst_dsp_n = 1'b0;
    rst_conv_n = 1'b0;
    rst_sys_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_cycles(6);
    dsp_checks = 1'b1;
    sys_checks = 1'b1;
    ring_checks = 1'b1;
    fork
      begin
        if (test_mode) @(posedge clk_dsp);
        #(release_point(dsp_period));
        rst_dsp_n = 1'b1;
      end
      begin
        if (test_mode) @(posedge clk_conv);
        #(release_point(conv_period));
        rst_conv_n = 1'b1;
      end
      begin
        if (test_mode) @(posedge clk_sys);
        #(release_point(sys_period));
        rst_sys_n = 1'b1;
      end
      begin
        if (test_mode) @(posedge clk_ring);
        #(release_point(ring_period));
        rst_ring_n = 1'b1;
      end
    join
    ring_cycles(4);
    bus_random = 1'b1;
  endtask

  // Stops the source, lets the DSP finish, checks that every pair formed since
  // the last mark gave its cancelled sample, then disables and compares.
  task automatic finish_body();
    bit [3:0]  kinds[$];
    bit [15:0] addresses[$];
    bit [31:0] values[$];
    bit [31:0] results[$];
    set_source(SOURCE_IDLE);
    dsp_cycles(2 * SAMPLE_CYCLES);
    settle_events();
    for (int samples = 0; samples < 8 && (cursor != pairs.size() - 1 || jump_pending); samples++) begin
      dsp_cycles(SAMPLE_CYCLES);
      settle_events();
    end
    dsp_cycles(40);
    if (halt_open) fail("bench: halt still open at the end");
    if (jump_pending) fail("cancelled samples missing before a marked pair");
    if (cursor != pairs.size() - 1)
      fail($sformatf("%0d pairs formed but not processed at the end", pairs.size() - 1 - cursor));

    // records, a disable of the idle DSP, and the registers after it
    kinds = {KIND_READ, KIND_READ, KIND_READ, KIND_WRITE, KIND_READ, KIND_READ, KIND_READ};
    addresses = {REG_LAST_SEQ, REG_HALT_COUNT, REG_STATUS, REG_CTRL, REG_STATUS, REG_STEP, REG_CTRL};
    values = {32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    begin_halt(HALT_DSP);
    ring_mixed_stream(kinds, addresses, values, results);
    if (cursor >= 0 && results[0] != {16'd0, pairs[cursor].seq})
      fail($sformatf("LAST_SEQ reads %08h, expected %08h", results[0], {16'd0, pairs[cursor].seq}));
    if (results[1] != 32'(halt_count_expected - 1))
      fail($sformatf("HALT_COUNT reads %08h, expected %08h", results[1], 32'(halt_count_expected - 1)));
    if (results[2] != 32'h0000_000B) fail($sformatf("STATUS %08h while enabled and idle", results[2]));
    if (results[4] != 0) fail($sformatf("STATUS %08h after a disable with no pair held", results[4]));
    if (results[5] != step_value) fail($sformatf("STEP reads %08h, expected %08h", results[5], step_value));
    if (results[6] != 0) fail($sformatf("CTRL reads %08h after a disable", results[6]));
    if (values_checked) check_memories_body();
  endtask

  // CLOCK STOP

  int stop_count = 0;
  int outputs_seen = 0;
  int restart_checks = 0;
  int gate_checks = 0;
  int pin_stops = 0;

  always @(negedge clk_dsp) begin
    if (dsp_checks && rst_dsp_n && canc_valid === 1'b1) outputs_seen++;
  end

  // One stop of clk_dsp with its checks, while the DSP runs.
  task automatic stop_body();
    longint request_cycle;
    longint ack_cycle;
    longint bound;
    real request_time;
    real ack_time;
    real ack_fall;
    int held;
    wait (!restart_watch);
    begin_halt(HALT_DSP);
    request_cycle = dsp_cycle;
    request_time = $realtime;
    halt_request_time = request_time;
    dsp_stop_req = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 2000 && !dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
    if (!dsp_stop_ack) begin
      fail("dsp_stop_ack never rose");
      return;
    end
    ack_cycle = dsp_cycle;
    ack_time = $realtime;
    stop_count++;

    // sample boundary at the latest: the request seen, or the last cancelled sample gone
    if (control_check_gate) begin
      bound = request_cycle + 4;
      if (last_canc_time > request_time && last_canc_cycle + 1 > bound) bound = last_canc_cycle + 1;
      if (ack_cycle > bound + GATE_LIMIT)
        fail($sformatf("dsp_stop_ack rose %0d cycles after the sample boundary", ack_cycle - bound));
      gate_checks++;
    end

    #(control_hold);
    if (control_pin > 0.0) begin
      @(negedge clk_dsp);
      dsp_running = 1'b0;
      #(control_pin);
      dsp_running = 1'b1;
      pin_stops++;
      dsp_cycles(8);
    end
    if (!dsp_stop_ack) fail("dsp_stop_ack fell during the stop");
    if (!control_quick) #(random_range(0, 99) * dsp_period / 100.0);
    dsp_stop_req = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 20 && dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
    if (dsp_stop_ack) fail("dsp_stop_ack did not fall");
    ack_fall = $realtime;
    end_halt(ack_fall, ack_fall);

    // first cancelled sample when the port held a pair through the stop,
    // watched while the records are read
    held = last_formed_before(ack_fall - conv_period);
    if (held >= 0 && pairs[held].formed_time > ack_time) begin
      restart_conv_stops = conv_stops;
      restart_outputs = outputs_seen;
      restart_cycle = dsp_cycle;
      restart_watch = 1'b1;
    end
    resolve_body();
  endtask

  bit     restart_watch = 1'b0;
  int     restart_conv_stops = 0;
  int     restart_outputs = 0;
  longint restart_cycle = 0;

  always @(negedge clk_dsp) begin
    if (restart_watch && (outputs_seen != restart_outputs || dsp_cycle > restart_cycle + RESTART_LIMIT)) begin
      if (conv_stops == restart_conv_stops && conv_running && rst_conv_n) begin
        restart_checks++;
        if (outputs_seen == restart_outputs) fail($sformatf("no cancelled sample %0d cycles after dsp_stop_ack fell", RESTART_LIMIT));
      end
      restart_watch = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (control_go);
      case (control_op)
        CONTROL_RESOLVE: resolve_body();
        CONTROL_COLD_START: cold_start_body();
        CONTROL_WAIT_IDLE: wait_idle_body();
        CONTROL_START: begin
          control_stream_start = 1'b1;
          commission_body();
          control_stream_start = 1'b0;
          cold_start_wait();
          enable();
          resolve_body();
        end
        CONTROL_FINISH: finish_body();
        CONTROL_BRING_UP: begin
          reset_all();
          read_id();
          model = new(lanes);
          shadow = new(lanes);
          probe = new(lanes);
          check_reset_registers(0);
        end
        CONTROL_RESET: reset_all();
        CONTROL_STOP: stop_body();
        CONTROL_CHECK_MEMORIES: check_memories_body();
        CONTROL_RESET_REGISTERS: check_reset_registers(control_step_expected);
      endcase
      control_go = 1'b0;
    end
  end

  task automatic bring_up();
    control(CONTROL_BRING_UP);
  endtask

  task automatic start_processing(int tap_magnitude, int coef_magnitude, int lane_step, int model_step);
    control_tap_magnitude = tap_magnitude;
    control_coef_magnitude = coef_magnitude;
    control_lane_step = lane_step;
    control_model_step = model_step;
    control(CONTROL_START);
  endtask

  task automatic resolve_halt();
    control(CONTROL_RESOLVE);
  endtask

  task automatic cold_start();
    control(CONTROL_COLD_START);
  endtask

  task automatic wait_idle();
    control(CONTROL_WAIT_IDLE);
  endtask

  task automatic finish_run();
    control(CONTROL_FINISH);
  endtask

  task automatic dsp_stop(real hold_ns, real pin_ns, bit check_gate);
    control_hold = hold_ns;
    control_pin = pin_ns;
    control_check_gate = check_gate;
    control(CONTROL_STOP);
  endtask

  // Stops and restarts clk_conv a number of times.
  bit conv_claimed = 1'b0;              // one process at a time stops clk_conv

  task automatic conv_claim();
    while (conv_claimed) @(posedge clk_dsp);
    conv_claimed = 1'b1;
  endtask

  task automatic conv_stopper(int count, int spacing_low, int spacing_high, real stop_low, real stop_high);
    for (int stop = 0; stop < count; stop++) begin
      dsp_cycles(random_range(spacing_low, spacing_high));
      conv_claim();
      @(negedge clk_conv);
      conv_running = 1'b0;
      conv_stops++;
      #(stop_low + (stop_high - stop_low) * random_range(0, 1000) / 1000.0);
      conv_running = 1'b1;
      conv_claimed = 1'b0;
    end
  endtask

  // RING TIMING HELPERS

  // Waits for a clock edge counted from the next packet the host drives;
  // edge 7 captures its last byte.
  task automatic wait_packet_edge(int edges);
    @(posedge ring_in_frame);
    repeat (edges) @(posedge clk_ring);
  endtask

  task automatic ring_request_only(input bit [3:0] kind, input bit [15:0] address, input bit [31:0] data);
    ring_acquire();
    ring_op_kind = kind;
    ring_op_address = address;
    ring_op_data = data;
    ring_op_gap = 1;
    ring_run(RING_OP_EXCHANGE);
  endtask

  task automatic ring_poll(output bit [3:0] status, output bit [31:0] result);
    ring_acquire();
    ring_run(RING_OP_POLL);
    status = ring_op_status;
    result = ring_op_result;
  endtask

  // A single poll; the answer repeats the last result when nothing is pending.
  task automatic ring_poll_once(output bit [3:0] status, output bit [31:0] result);
    ring_acquire();
    ring_op_kind = KIND_POLL;
    ring_op_address = 16'(random32());
    ring_op_data = random32();
    ring_op_gap = 1;
    ring_run(RING_OP_EXCHANGE);
    status = ring_op_status;
    result = ring_op_result;
  endtask

  function automatic void ring_node_reset();
    host_fresh = 1'b1;
    host_outstanding = 1'b0;
    short_final_seen = 1'b0;
  endfunction

  // TESTS

  typedef enum {TEST_NONE, TEST_WORKLOAD, TEST_STOP_RESTART, TEST_RESET_DSP, TEST_RESET_CONV, TEST_RESET_RING,
                TEST_FRAMER, TEST_COMMISSION, TEST_RING_RACES, TEST_CORNERS, TEST_TEST_MODE, TEST_CANCEL} test_t;

  test_t test = TEST_NONE;
  bit    test_done = 1'b0;

  // Sustained traffic: steady pairs, then pairs whose two samples arrive
  // apart so that some queue behind the pass in progress.
  initial begin
    wait (test == TEST_WORKLOAD);
    bring_up();
    data_kind = DATA_ECHO;
    source_mode = SOURCE_STEADY;
    start_processing(1500, 600, 6, 10);

    // long enough for references to cross every lane
    dsp_cycles(290 * SAMPLE_CYCLES);
    measure_spacing = 1'b1;
    set_source(SOURCE_JITTER);
    dsp_cycles(60 * SAMPLE_CYCLES);
    set_source(SOURCE_BURST);
    dsp_cycles(48 * SAMPLE_CYCLES);
    measure_spacing = 1'b0;
    set_source(SOURCE_STEADY);
    dsp_cycles(10 * SAMPLE_CYCLES);
    settle_events();
    if (queued_spacing_count == 0) fail("no queued pair to measure the DSP pace on");
    else $display("FIGURE cycles_per_sample %0d", queued_spacing_max);
    $display("workload: %0d spacings measured with the next pair queued", queued_spacing_count);
    finish_run();
    test_done = 1'b1;
  end

  bit conv_stopper_go = 1'b0;
  int conv_stopper_count = 0;

  initial begin
    wait (conv_stopper_go);
    conv_stopper(conv_stopper_count, 300, 2000, 50.0, 3000.0);
    conv_stopper_go = 1'b0;
  end

  // Two halts that the accepting handshake must not miss: a whole clk_dsp
  // stop inside a clk_conv stop, and a stop of an idle DSP released on
  // dsp_stop_ack, so that the gate is closed for less than a clk_conv period.
  // A helper process ends each case once dsp_stop_ack has fallen, while the
  // stop task waits for the marked pair.
  bit conv_spans_stop = 1'b0;
  bit short_stop_open = 1'b0;

  initial begin
    longint ack_rise;
    forever begin
      wait (conv_spans_stop || short_stop_open);
      wait (dsp_stop_ack);
      ack_rise = dsp_cycle;
      wait (!dsp_stop_ack);
      if (conv_spans_stop) begin
        dsp_cycles(random_range(10, 40));
        conv_running = 1'b1;
        conv_claimed = 1'b0;
        conv_spans_stop = 1'b0;
      end else begin
        $display("stop_restart: short stop, dsp_stop_ack high for %0d clk_dsp cycles", dsp_cycle - ack_rise);
        if (real'(dsp_cycle - ack_rise) * dsp_period >= conv_period) fail("bench: short stop not shorter than a clk_conv period");
        set_source(SOURCE_STEADY);
        short_stop_open = 1'b0;
      end
    end
  end

  // With no pair coming, the DSP has finished what it holds once no
  // cancelled sample has left for longer than a sample period.
  task automatic wait_dsp_empty();
    dsp_cycles(200);
    while (dsp_cycle - last_canc_cycle <= SAMPLE_CYCLES + 8) @(posedge clk_dsp);
  endtask

  task automatic stop_inside_conv_stop();
    conv_claim();
    @(negedge clk_conv);
    conv_running = 1'b0;
    conv_stops++;
    wait_dsp_empty();
    conv_spans_stop = 1'b1;
    dsp_stop(random_range(1, 20) * dsp_period, 0.0, 1'b1);
    wait (!conv_spans_stop);
  endtask

  task automatic short_stop();
    set_source(SOURCE_IDLE);
    wait_dsp_empty();
    control_quick = 1'b1;
    short_stop_open = 1'b1;
    dsp_stop(0.0, 0.0, 1'b1);
    control_quick = 1'b0;
    wait (!short_stop_open);
  endtask

  // Commissioning, then 20 clk_dsp stops and 10 clk_conv stops from soon
  // after the enable, so the lanes fill across the stops.
  initial begin
    longint enabled_cycle;
    int gap_low;
    int gap_high;
    wait (test == TEST_STOP_RESTART);
    bring_up();
    data_kind = DATA_RANDOM;
    source_mode = SOURCE_STEADY;
    start_processing(1200, 400, 5, 9);
    enabled_cycle = dsp_cycle;
    if (seed == 2) set_source(SOURCE_JITTER);
    if (seed == 2) begin
      gap_low = 80;
      gap_high = 220;
    end else begin
      gap_low = 20;
      gap_high = 400;
    end
    conv_stopper_count = (seed == 2) ? 10 : 9;
    conv_stopper_go = 1'b1;
    for (int stop = 0; stop < 20; stop++) begin
      dsp_cycles(random_range(gap_low, gap_high));
      if (seed != 2 && stop == 4) stop_inside_conv_stop();
      else if (seed != 2 && stop == 11) short_stop();
      else dsp_stop(random_range(1, 60) * dsp_period, chance(50) ? random_range(10, 300) * dsp_period : 0.0, 1'b1);
    end
    wait (!conv_stopper_go);
    $display("stop_restart: %0d clk_dsp stops (%0d with the pin stopped), %0d clk_conv stops, %0d restart checks, %0d gate checks",
             stop_count, pin_stops, conv_stops, restart_checks, gate_checks);
    $display("stop_restart: commissioning to the enable %0d clk_dsp cycles, stops %0d", enabled_cycle, dsp_cycle - enabled_cycle);
    if (stop_count != 20 || conv_stops != 10) fail("stop_restart needs 20 clk_dsp and 10 clk_conv stops");
    if (restart_checks == 0) fail("no restart with a held pair");
    memory_samples = 2 * lanes;
    finish_run();
    $display("stop_restart: %0d clk_dsp cycles in the run", dsp_cycle);
    if (dsp_cycle >= 50000) fail("the stop and restart run took 50,000 clk_dsp cycles or more");
    test_done = 1'b1;
  end

  // rst_dsp_n asserted in clk_ring cycle 7 + delay of a request to the idle
  // DSP, so that across the delays it meets the node taking the answer. A done
  // answer must carry its whole word and a refused one zero.
  int answer_race_done[8];
  int answer_race_refused[8];

  task automatic answer_race(input int delay, input int access);
    bit [3:0]  status;
    bit [3:0]  kind;
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] value;
    int        lane;
    int        word;
    settle_events();
    lane = random_range(0, lanes - 1);
    word = random_range(0, 255);
    data = random32();
    case (access)
      0: begin
        kind = KIND_READ;
        address = REG_ID;
        expected = ID_UPPER | 32'(lanes);
      end
      1: begin
        kind = KIND_READ;
        address = lane_address(lane, word);
        expected = model.read_lane_word(lane, word);
      end
      2: begin
        kind = KIND_WRITE;
        address = REG_STEP;
        expected = data;
      end
      default: begin
        kind = KIND_WRITE;
        address = lane_address(lane, word);
        expected = saturate_word(data);
      end
    endcase
    fork
      ring_request_only(kind, address, data);
      begin
        wait_packet_edge(7 + delay);
        #(random_range(1, 39));
        rst_dsp_n = 1'b0;
        halt_is_dsp_reset();
      end
    join
    ring_poll(status, value);
    if (status == STATUS_DONE) begin
      answer_race_done[delay]++;
      if (value != expected)
        fail($sformatf("%s %04h with rst_dsp_n in clk_ring cycle %0d answered done with %08h, expected %08h",
                       kind == KIND_READ ? "read" : "write", address, 7 + delay, value, expected));
    end else if (status == STATUS_REFUSED) answer_race_refused[delay]++;
    else fail($sformatf("access with rst_dsp_n in clk_ring cycle %0d answered %0h", 7 + delay, status));
    dsp_cycles(random_range(3, 20));
    rst_dsp_n = 1'b1;
    ring_cycles(6);

    // a coefficient write may have reached its SRAM whatever the answer
    if (access == 3) begin
      reg_read(address, value);
      if (value == expected) post_event(EVENT_LANE_WORD, data, lane, word);
      else if (value != model.read_lane_word(lane, word))
        fail($sformatf("write met by rst_dsp_n left %08h (old %08h, new %08h)", value, model.read_lane_word(lane, word), expected));
    end
  endtask

  // Each reset of clk_dsp lands at another point of the pass, with a read in
  // flight; a STEP write and a stop request meet the release.
  initial begin
    bit [3:0] status;
    bit [31:0] result;
    bit [31:0] written;
    bit [31:0] step_after;
    wait (test == TEST_RESET_DSP);
    bring_up();
    data_kind = DATA_RANDOM;
    source_mode = SOURCE_STEADY;
    start_processing(1200, 400, 5, 9);
    dsp_cycles(12 * SAMPLE_CYCLES);
    for (int pulse = 0; pulse < 4; pulse++) begin
      wait (outputs_seen > 0);
      @(posedge canc_valid);
      dsp_cycles(pulse * 37 + random_range(0, 30));
      begin_halt(HALT_DSP_RESET);

      // a read whose request is still crossing when the reset hits
      fork
        ring_request_only(KIND_READ, REG_STATUS, 0);
        begin
          wait_packet_edge(7);
          #(random_range(1, 8));
          rst_dsp_n = 1'b0;
          halt_is_dsp_reset();
          if (pulse < 2) dsp_cycles(random_range(5, 30));
          else #(3000.0);
          #(random_range(0, 99) * dsp_period / 100.0);
          rst_dsp_n = 1'b1;
        end
      join
      ring_poll(status, result);
      if (status != STATUS_REFUSED) fail($sformatf("read in flight at rst_dsp_n answered %0h", status));

      // a write refused in reset, then one whose request meets the release
      rst_dsp_n = 1'b0;
      halt_is_dsp_reset();
      ring_cycles(4);
      reg_write(REG_STEP, 32'h0000_0101, STATUS_REFUSED);
      written = 32'h0000_0200 | 32'(pulse + 1);
      fork
        ring_request_only(KIND_WRITE, REG_STEP, written);
        begin
          wait_packet_edge(1 + 2 * pulse);
          #(random_range(0, 39));
          rst_dsp_n = 1'b1;
          if (pulse == 2) begin
            // stop request on the third edge after the release
            #(2.5 * dsp_period);
            dsp_stop_req = 1'b1;
          end
        end
      join
      if (pulse == 2) begin
        for (int wait_cycles = 0; wait_cycles < 40 && !dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
        if (!dsp_stop_ack) fail("no dsp_stop_ack for a request right after rst_dsp_n");
        dsp_cycles(10);
        dsp_stop_req = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 10 && dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
      end
      ring_poll(status, result);
      if (status == STATUS_DONE) step_after = written;
      else if (status == STATUS_REFUSED) step_after = 0;
      else fail($sformatf("STEP write at the release answered %0h", status));
      control_step_expected = step_after;
      control(CONTROL_RESET_REGISTERS);
      $display("reset_dsp: pulse %0d, write at the release answered %0h", pulse, status);

      set_step(5, 9);
      cold_start();
      enable();
      resolve_halt();
      dsp_cycles(6 * SAMPLE_CYCLES);
    end

    // answers met by the reset
    disable_dsp();
    wait_idle();
    for (int delay = 1; delay < 7; delay++) begin
      for (int access = 0; access < 8; access++) answer_race(delay, access % 4);
      $display("reset_dsp: rst_dsp_n in clk_ring cycle %0d of the request: %0d done, %0d refused", 7 + delay,
               answer_race_done[delay], answer_race_refused[delay]);
    end
    if (answer_race_done.sum() == 0 || answer_race_refused.sum() == 0) fail("no reset met the node taking an answer");
    set_step(5, 9);
    cold_start();
    enable();
    resolve_halt();
    dsp_cycles(4 * SAMPLE_CYCLES);
    finish_run();
    test_done = 1'b1;
  end

  // A disable that takes effect between the push of pair 0 after rst_conv_n,
  // which carries the restart mark, and its pop leaves that pair in the FIFO
  // through the halt. An ordinary restart must process it first. A cold start
  // must drop it with the rest of the FIFO, so that the first pair after the
  // enable is the newest one held through the halt. Pair 0 is offered offset
  // ns after the disable's last byte is taken.
  int fifo_race_kept = 0;               // ordinary restarts that found the pair in the FIFO
  int fifo_race_before = 0;             // pair processed before the halt
  int fifo_race_dropped = 0;            // popped as accepting fell, so dropped

  task automatic fifo_race(input real offset, input bit cold);
    bit [3:0]  status;
    bit [31:0] result;
    bit [31:0] records[$];
    bit [15:0] count;
    real       released;
    int        marked;
    string     outcome;
    string     variant;
    if (cold) variant = "cold start";
    else variant = "restart";
    settle_events();
    ring_read_stream({REG_HALT_COUNT, REG_HALT_SEQ, REG_LAST_SEQ}, records);
    count = records[0][15:0];
    if (count != 16'(halt_count_expected)) fail($sformatf("HALT_COUNT %0d before the FIFO race", count));

    // rst_conv_n pulse, then no pair until the disable meets pair 0
    @(posedge canc_valid);
    dsp_cycles(random_range(0, 40));
    @(posedge clk_conv);
    #(conv_drive_delay);
    source_manual = 1'b1;
    conv_tx_valid = 1'b0;
    conv_rx_valid = 1'b0;
    begin_halt(HALT_CONV_RESET);
    conv_epoch++;
    halt_epoch = conv_epoch;
    rst_conv_n = 1'b0;
    #(random_range(2, 150));
    rst_conv_n = 1'b1;
    released = $realtime;
    end_halt(released, released);
    conv_cycles(12);
    fork
      ring_request_only(KIND_WRITE, REG_CTRL, 0);
      begin
        wait_packet_edge(1);
        #(6.0 * ring_period + offset);
        @(posedge clk_conv);
        #(conv_drive_delay);
        conv_tx_valid = 1'b1;
        conv_tx_data = random32();
        conv_rx_valid = 1'b1;
        conv_rx_data = random32();
        @(posedge clk_conv);
        #(conv_drive_delay);
        conv_tx_valid = 1'b0;
        conv_rx_valid = 1'b0;
      end
    join
    marked = pairs.size() - 1;
    if (pairs[marked].seq != 0 || pairs[marked].epoch != conv_epoch) fail("bench: FIFO race pair is not sequence 0");
    ring_poll(status, result);
    if (status != STATUS_DONE) fail($sformatf("disable in the FIFO race answered %0h", status));

    // pairs held through the halt of a cold start
    if (cold) begin
      conv_cycles(2 * SLOT_CYCLES);
      #(conv_drive_delay);
      slot_phase = 0;
      source_manual = 1'b0;
    end
    wait_idle();
    ring_read_stream({REG_HALT_COUNT, REG_HALT_SEQ, REG_LAST_SEQ}, records);
    if (records[0][15:0] == 16'(count + 1)) begin
      outcome = "processed before the halt";
      fifo_race_before++;
      resolve_halt();
      begin_halt(HALT_DSP);
      if (!cold) begin
        end_halt($realtime, $realtime);
        slot_phase = 0;
        source_manual = 1'b0;
      end
    end else if (records[0][15:0] == count) begin
      outcome = "not processed before the halt";
      if (cold) halt_kind = HALT_DSP;
    end else fail($sformatf("HALT_COUNT %0d after the disable in the FIFO race, %0d before", records[0][15:0], count));

    if (cold) begin
      cold_start();
      dsp_cycles(random_range(0, 500));
      enable();
      dsp_cycles(2 * SAMPLE_CYCLES);
      ring_read_stream({REG_HALT_COUNT, REG_HALT_SEQ, REG_LAST_SEQ}, records);
      if (records[0][15:0] != 16'(halt_count_expected) || records[1][15:0] == 16'd0) begin
        fail($sformatf("after the cold start HALT_COUNT %0d (expected %0d) and HALT_SEQ %08h: pair 0, formed before the cold start, was processed",
                       records[0][15:0], halt_count_expected, records[1]));
        return;
      end
      resolve_halt();
    end else begin
      enable();
      if (source_manual) begin
        // Nothing was formed since the disable, so only pair 0 can be taken now.
        dsp_cycles(2 * SAMPLE_CYCLES);
        ring_read_stream({REG_HALT_COUNT, REG_HALT_SEQ, REG_LAST_SEQ}, records);
        if (records[0][15:0] == 16'(count + 1)) begin
          resolve_halt();

          // a mark on the next pair shows that pair 0 waited in the FIFO
          #(conv_drive_delay);
          slot_phase = 0;
          source_manual = 1'b0;
          dsp_cycles(3 * SAMPLE_CYCLES);
          ring_read_stream({REG_HALT_COUNT, REG_HALT_SEQ, REG_LAST_SEQ}, records);
          if (records[0][15:0] == 16'(count + 2)) begin
            outcome = "kept in the FIFO and processed first";
            fifo_race_kept++;
            halt_count_expected = (halt_count_expected + 1) % 65536;
            if (records[1] != {16'd0, 16'd1}) fail($sformatf("HALT_SEQ %08h after the pair kept in the FIFO", records[1]));
          end else if (records[0][15:0] == 16'(count + 1)) outcome = "held by the port and processed first";
          else fail($sformatf("HALT_COUNT %0d after the FIFO race, %0d before", records[0][15:0], count));
        end else if (records[0][15:0] == count) begin
          // popped and not yet taken as accepting fell, so dropped; the next
          // pair formed carries the mark
          outcome = "dropped as accepting fell";
          fifo_race_dropped++;
          halt_kind = HALT_DSP;
          #(conv_drive_delay);
          slot_phase = 0;
          source_manual = 1'b0;
          resolve_halt();
        end else fail($sformatf("HALT_COUNT %0d after the restart in the FIFO race, %0d before", records[0][15:0], count));
      end else resolve_halt();
    end
    $display("reset_conv: %s at %0.0f ns, pair 0 %s", variant, offset, outcome);
    dsp_cycles(2 * SAMPLE_CYCLES);
  endtask

  // rst_conv_n at several points of the pass, with samples offered on the
  // first four edges after the release. Only the fourth takes them.
  initial begin
    real released;
    bit [1:0] offered[4];
    wait (test == TEST_RESET_CONV);
    bring_up();
    data_kind = DATA_RANDOM;
    source_mode = SOURCE_STEADY;
    start_processing(1200, 400, 5, 9);
    set_source(SOURCE_BURST);
    dsp_cycles(8 * SAMPLE_CYCLES);
    for (int pulse = 0; pulse < 6; pulse++) begin
      @(posedge canc_valid);
      dsp_cycles(pulse * 24 + random_range(0, 20));
      @(posedge clk_conv);
      #(conv_drive_delay);
      source_manual = 1'b1;
      conv_tx_valid = 1'b0;
      conv_rx_valid = 1'b0;
      begin_halt(HALT_CONV_RESET);
      conv_epoch++;
      halt_epoch = conv_epoch;
      rst_conv_n = 1'b0;
      conv_cycles(random_range(2, 5));
      #(conv_period / 2.0);

      // {tx, rx} valid on edges 1 to 4; a lone sample on edge 4 waits for
      // its partner
      case (pulse)
        1: offered = '{2'b11, 2'b10, 2'b01, 2'b01};
        2: offered = '{2'b00, 2'b00, 2'b11, 2'b11};
        3: offered = '{2'b11, 2'b01, 2'b10, 2'b10};
        5: offered = '{2'b11, 2'b11, 2'b11, 2'b01};
        default: offered = '{2'b11, 2'b11, 2'b11, 2'b11};
      endcase
      rst_conv_n = 1'b1;
      released = $realtime;
      for (int edge_number = 0; edge_number < 4; edge_number++) begin
        if (edge_number > 0) begin
          @(posedge clk_conv);
          #(conv_drive_delay);
        end
        conv_tx_valid = offered[edge_number][1];
        conv_tx_data = random32();
        conv_rx_valid = offered[edge_number][0];
        conv_rx_data = random32();
      end
      @(posedge clk_conv);
      #(conv_drive_delay);
      conv_tx_valid = 1'b0;
      conv_rx_valid = 1'b0;
      if (offered[3] != 2'b11) begin
        conv_cycles(4);
        #(conv_drive_delay);
        conv_tx_valid = !offered[3][1];
        conv_tx_data = random32();
        conv_rx_valid = !offered[3][0];
        conv_rx_data = random32();
        @(posedge clk_conv);
        #(conv_drive_delay);
        conv_tx_valid = 1'b0;
        conv_rx_valid = 1'b0;
      end
      conv_cycles(random_range(5, 20));
      #(conv_drive_delay);
      slot_phase = 0;
      source_manual = 1'b0;
      end_halt(released, $realtime);
      resolve_halt();
      dsp_cycles(4 * SAMPLE_CYCLES);
    end

    // disables racing the marked pair, with and without a cold start
    set_source(SOURCE_STEADY);
    for (int trial = 0; trial < 18; trial++) fifo_race(-120.0 + 20.0 * (trial / 2), trial % 2 == 1);
    $display("reset_conv: FIFO race, %0d restarts found the pair kept in the FIFO, %0d pairs processed before the halt, %0d dropped as accepting fell",
             fifo_race_kept, fifo_race_before, fifo_race_dropped);
    if (fifo_race_kept == 0) fail("no disable landed between the push of the marked pair and its pop");
    finish_run();
    test_done = 1'b1;
  end

  // rst_ring_n while the DSP runs and while it is idle, cutting packets and
  // accesses at several points.
  initial begin
    bit [3:0] status;
    bit [31:0] result;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [31:0] value;
    int lane;
    int word;
    wait (test == TEST_RESET_RING);
    bring_up();
    data_kind = DATA_RANDOM;
    source_mode = SOURCE_STEADY;
    start_processing(1200, 400, 5, 9);
    dsp_cycles(6 * SAMPLE_CYCLES);

    // while the DSP runs: a foreign packet and reads cut by the reset
    for (int pulse = 0; pulse < 4; pulse++) begin
      fork
        if (pulse == 0) begin
          ring_acquire();
          ring_op_length = 7;
          ring_run(RING_OP_FOREIGN);
        end else ring_request_only(KIND_READ, REG_HALT_COUNT, 0);
        begin
          wait_packet_edge(pulse == 0 ? 2 : 2 * pulse + 1);
          // The half nanosecond keeps the assertion off the monitor's falling edge.
          #(random_range(1, 30) + 0.5);
          rst_ring_n = 1'b0;
        end
      join
      ring_cycles(random_range(6, 8));
      @(posedge clk_ring);
      #(ring_period / 2.0);
      rst_ring_n = 1'b1;
      ring_node_reset();

      // a one-byte frame on the third or second edge after the release, or a
      // request from the fourth edge on
      if (pulse[0] == 1'b0) begin
        if (pulse == 0) @(posedge clk_ring);
        ring_acquire();
        ring_op_kind = KIND_READ;
        ring_op_address = REG_CTRL;
        ring_op_length = 1;
        ring_op_gap = 3;
        ring_op_expect_answer = 1'b0;
        ring_run(RING_OP_SHORT);
        ring_op_expect_answer = 1'b1;
      end else begin
        repeat (FIRST_EDGE - 2) @(posedge clk_ring);
        #1;
        if (pulse == 3) begin
          // a short packet answered 4'hC starts nothing
          ring_acquire();
          ring_op_kind = KIND_WRITE;
          ring_op_address = REG_CTRL;
          ring_op_data = 0;
          ring_op_length = 4;
          ring_op_gap = 1;
          ring_run(RING_OP_SHORT);
          if (ring_op_status != STATUS_FRESH) fail($sformatf("short packet after rst_ring_n answered %0h", ring_op_status));
        end
        ring_request_only(KIND_READ, REG_CTRL, 0);
        if (!ring_op_answered || ring_op_status != STATUS_FRESH) fail("request on the fourth edge after rst_ring_n not answered 4'hC");
        ring_poll(status, result);
        if (status != STATUS_DONE || result != 1) fail($sformatf("read on the fourth edge after rst_ring_n: %0h %08h", status, result));
      end
      reg_check(REG_CTRL, 1, "CTRL after rst_ring_n");
      reg_check(REG_STEP, step_value, "STEP after rst_ring_n");
      read_status(value);
      if (value != 32'h0000_000B) fail($sformatf("STATUS %08h after rst_ring_n", value));
      dsp_cycles(2 * SAMPLE_CYCLES);
    end

    // while idle: writes cut at several points after their last byte
    disable_dsp();
    wait_idle();
    for (int pulse = 0; pulse < 6; pulse++) begin
      settle_events();
      lane = random_range(0, lanes - 1);
      word = random_range(1, 254);
      old_word = model.read_lane_word(lane, word);
      new_word = random32();
      fork
        ring_request_only(KIND_WRITE, lane_address(lane, word), new_word);
        begin
          wait_packet_edge(7 + pulse);
          #(random_range(1, 38) + 0.5);
          rst_ring_n = 1'b0;
        end
      join
      ring_cycles(random_range(2, 5));
      #(ring_period / 2.0);
      rst_ring_n = 1'b1;
      ring_node_reset();
      ring_cycles(3);
      reg_read(lane_address(lane, word), value);
      if (value == saturate_word(new_word)) post_event(EVENT_LANE_WORD, new_word, lane, word);
      else if (value != old_word) fail($sformatf("write cut by rst_ring_n left %08h (old %08h, new %08h)", value, old_word, new_word));
      settle_events();
      for (int neighbour = word - 1; neighbour <= word + 1; neighbour += 2) begin
        reg_read(lane_address(lane, neighbour), value);
        if (value != model.read_lane_word(lane, neighbour)) fail("a word beside a write cut by rst_ring_n changed");
      end
      reg_check(REG_STEP, step_value, "STEP after rst_ring_n");
      reg_check(REG_CTRL, 0, "CTRL after rst_ring_n");
    end
    // writes cut in steps of 3 ns over the three clk_ring cycles after their
    // last byte, so that some cuts fall while clk_dsp performs the write: each
    // is performed whole or not at all, and the next access of the word is done
    for (int cut = 0; cut < 39; cut++) begin
      settle_events();
      lane = cut % lanes;
      word = 1 + (cut * 37) % 254;
      old_word = model.read_lane_word(lane, word);
      new_word = random32();
      fork
        ring_request_only(KIND_WRITE, lane_address(lane, word), new_word);
        begin
          wait_packet_edge(7 + cut / 13);
          #((cut % 13) * 3.0 + 0.5);
          rst_ring_n = 1'b0;
        end
      join
      ring_cycles(2);
      #(ring_period / 2.0);
      rst_ring_n = 1'b1;
      ring_node_reset();
      ring_cycles(3);
      reg_read(lane_address(lane, word), value);
      if (value == saturate_word(new_word)) post_event(EVENT_LANE_WORD, new_word, lane, word);
      else if (value != old_word)
        fail($sformatf("write cut by rst_ring_n %0.1f ns after edge %0d left %08h (old %08h, new %08h)",
                       (cut % 13) * 3.0 + 0.5, 7 + cut / 13, value, old_word, new_word));
    end
    enable();
    resolve_halt();
    dsp_cycles(6 * SAMPLE_CYCLES);
    finish_run();
    test_done = 1'b1;
  end

  // Framer bus with random beats and rst_sys_n pulses, the DSP idle.
  initial begin
    wait (test == TEST_FRAMER);
    control(CONTROL_RESET);
    source_mode = SOURCE_STEADY;
    repeat (200) @(posedge clk_sys);
    for (int pulse = 0; pulse < 8; pulse++) begin
      repeat (random_range(20, 200)) @(posedge clk_sys);
      if (pulse == 3) bus_random = 1'b0;
      if (pulse == 5) bus_force_valid = 1'b1;
      #(random_range(1, 9));
      rst_sys_n = 1'b0;
      repeat (random_range(1, 4)) @(posedge clk_sys);
      #(sys_period / 2.0);
      rst_sys_n = 1'b1;

      // beats offered on the second to fourth edges after the release; only
      // the fourth takes one
      bus_force_valid = 1'b1;
      repeat (FIRST_EDGE) @(posedge clk_sys);
      #1;
      bus_force_valid = 1'b0;
      bus_random = 1'b1;
    end
    repeat (300) @(posedge clk_sys);
    if (outputs_seen != 0) fail("cancelled samples while the DSP was never enabled");
    test_done = 1'b1;
  end

  // Register rules, every answer status, a cold start in mid-traffic and a
  // full FIFO.
  initial begin
    bit [3:0] status;
    bit [31:0] result;
    bit [31:0] value;
    bit [31:0] expected;
    bit [15:0] unmapped[$];
    bit [31:0] records[$];
    bit [31:0] values[$];
    int kept;
    wait (test == TEST_COMMISSION);
    bring_up();
    data_kind = DATA_RANDOM;
    source_mode = SOURCE_STEADY;
    start_processing(1000, 400, 4, 8);
    dsp_cycles(6 * SAMPLE_CYCLES);

    // while busy
    read_status(value);
    if (value != 32'h0000_000B) fail($sformatf("STATUS %08h while running", value));
    settle_events();
    ring_expect(KIND_WRITE, lane_address(1, 7), 32'h1234_5678, STATUS_REFUSED, result);
    ring_expect(KIND_READ, lane_address(1, 7), 0, STATUS_REFUSED, result);
    ring_expect(KIND_WRITE, lane_address(0, 200), 32'h1234_5678, STATUS_REFUSED, result);
    ring_expect(KIND_WRITE, BASIS_BASE + 16'd130, 32'h1234_5678, STATUS_REFUSED, result);
    ring_expect(KIND_READ, BASIS_BASE + 16'd194, 0, STATUS_REFUSED, result);
    reg_write(REG_STEP, 32'h0000_0303, STATUS_REFUSED);
    reg_check(REG_STEP, step_value, "STEP after a refused write");
    reg_write(REG_CTRL, 32'h0000_0001, STATUS_REFUSED);
    reg_write(REG_CTRL, 32'h0000_0002, STATUS_REFUSED);
    reg_write(REG_CTRL, 32'h0000_0003, STATUS_REFUSED);
    reg_check(REG_CTRL, 1, "CTRL while running");
    for (int address = 0; address <= 6; address++) begin
      if (address != REG_CTRL && address != REG_STEP) reg_write(16'(address), 32'h0000_0001, STATUS_REFUSED);
    end

    // unknown types and unmapped addresses
    ring_access(4'h3, REG_ID, 0, status, result);
    if (status != STATUS_UNKNOWN) fail($sformatf("type 3 answered %0h", status));
    ring_access(4'hF, REG_CTRL, 0, status, result);
    if (status != STATUS_UNKNOWN) fail($sformatf("type 15 answered %0h", status));
    unmapped = {16'h0007, 16'h00FF, 16'h0100, LANE_BASE + 16'(256 * lanes), 16'h17FF, 16'h1900, 16'h2000, 16'hFFFF};
    foreach (unmapped[index]) begin
      ring_expect(KIND_READ, unmapped[index], 0, STATUS_UNKNOWN, result);
      ring_expect(KIND_WRITE, unmapped[index], 32'hFFFF_FFFF, STATUS_UNKNOWN, result);
    end
    reg_check(REG_CTRL, 1, "CTRL after unmapped writes");

    // a second request while the first is pending is answered 4'hA and dropped
    ring_acquire();
    ring_op_kind = KIND_READ;
    ring_op_address = REG_ID;
    ring_op_data = 0;
    ring_op_second_kind = KIND_WRITE;
    ring_op_second_address = REG_CTRL;
    ring_run(RING_OP_TWO);
    if (!ring_op_started || ring_op_second_status != STATUS_PENDING || ring_op_second_started)
      fail($sformatf("two requests in a row: second answered %0h", ring_op_second_status));
    ring_poll(status, result);
    if (status != STATUS_DONE || result != (ID_UPPER | 32'(lanes))) fail("first of two requests lost");
    ring_poll_once(status, result);
    if (status != STATUS_DONE || result != (ID_UPPER | 32'(lanes))) fail("answer after two requests does not repeat the first");
    reg_check(REG_CTRL, 1, "CTRL after a dropped write");

    // short packets start nothing; long ones pass their extra bytes
    for (int length = 1; length < 7; length++) begin
      ring_acquire();
      ring_op_kind = KIND_WRITE;
      ring_op_address = REG_CTRL;
      ring_op_data = 0;
      ring_op_length = length;
      ring_op_gap = random_range(1, 3);
      ring_run(RING_OP_SHORT);
    end
    ring_poll_once(status, result);
    if (status != STATUS_DONE || result != 1) fail("short packets changed the answer");
    reg_check(REG_CTRL, 1, "CTRL after short packets");

    // short packets while a read is pending and once it is done
    ring_request_only(KIND_READ, REG_STEP, 0);
    for (int length = 3; length < 7; length++) begin
      ring_acquire();
      ring_op_kind = KIND_WRITE;
      ring_op_address = REG_CTRL;
      ring_op_data = 0;
      ring_op_length = length;
      ring_op_gap = 1;
      ring_run(RING_OP_SHORT);
    end
    ring_poll(status, result);
    if (status != STATUS_DONE || result != step_value) fail("read with short packets behind it");
    reg_check(REG_CTRL, 1, "CTRL after short packets");
    ring_acquire();
    ring_op_kind = KIND_READ;
    ring_op_address = REG_STEP;
    ring_op_data = 0;
    ring_op_length = 10;
    ring_op_gap = 2;
    ring_run(RING_OP_SHORT);
    ring_poll(status, result);
    if (status != STATUS_DONE || result != step_value) fail("read in a 10-byte packet");
    for (int length = 1; length <= 12; length++) ring_foreign(length);

    // cold start in mid-traffic, after a disable with the unused bits set
    begin_halt(HALT_DSP);
    reg_write(REG_CTRL, 32'hFFFF_FFFC, STATUS_DONE);
    reg_check(REG_CTRL, 0, "CTRL after a disable");
    wait_idle();
    settle_events();
    reg_check(lane_address(1, 7), model.read_lane_word(1, 7), "working tap after a refused write");
    reg_check(lane_address(0, 200), model.read_lane_word(0, 200), "commissioning tap after a refused write");
    reg_check(BASIS_BASE + 16'd130, model.read_coef_word(130), "model coefficient after a refused write");
    ring_expect(KIND_WRITE, lane_address(2, 5), 32'h8000_1234, STATUS_DONE, result);
    post_event(EVENT_LANE_WORD, 32'h8000_1234, 2, 5);
    reg_check(lane_address(2, 5), 32'h8001_1234, "saturated working word");
    ring_expect(KIND_WRITE, lane_address(0, 131), 32'h8000_8000, STATUS_DONE, result);
    post_event(EVENT_LANE_WORD, 32'h8000_8000, 0, 131);
    reg_check(lane_address(0, 131), 32'h8001_8001, "saturated commissioning word");
    ring_expect(KIND_WRITE, BASIS_BASE + 16'd192, 32'h3800_0400, STATUS_DONE, result);
    post_event(EVENT_COEF_WORD, 32'h3800_0400, 0, 192);
    ring_expect(KIND_WRITE, BASIS_BASE + 16'd196, 32'h7FFF_8000, STATUS_DONE, result);
    post_event(EVENT_COEF_WORD, 32'h7FFF_8000, 0, 196);
    reg_check(BASIS_BASE + 16'd196, 32'h7FFF_8001, "saturated model coefficient");
    for (int address = 0; address <= 6; address++) begin
      if (address != REG_CTRL && address != REG_STEP) reg_write(16'(address), 32'h0000_0000, STATUS_REFUSED);
    end
    reg_write(REG_STEP, 32'hFFFF_FFFF, STATUS_DONE);
    reg_check(REG_STEP, 32'h0000_0F0F, "STEP unused bits");
    set_step(3, 7);

    // CTRL with both bits starts a cold start and leaves ENABLE clear; a stop
    // requested meanwhile waits for the cold start to finish
    reg_write(REG_CTRL, 32'h0000_0003, STATUS_DONE);
    post_event(EVENT_COLD_START, 0, 0, 0);
    dsp_stop_req = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 2000 && !dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
    if (!dsp_stop_ack) fail("no dsp_stop_ack during a cold start");
    dsp_cycles(random_range(5, 40));
    dsp_stop_req = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 20 && dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
    read_status(value);
    if (value != 0) fail($sformatf("STATUS %08h after a stop requested during a cold start", value));
    reg_check(REG_CTRL, 0, "CTRL after a cold start with ENABLE");

    // ENABLE refused while the next cold start runs
    reg_write(REG_CTRL, 32'h0000_0002, STATUS_DONE);
    post_event(EVENT_COLD_START, 0, 0, 0);
    ring_access(KIND_WRITE, REG_CTRL, 32'h0000_0001, status, result);
    if (status == STATUS_DONE) fail("ENABLE written while the cold start may still run (bench timing)");
    read_status(value);
    while (value == 32'h0000_0006) begin
      cold_start_seen++;
      read_status(value);
    end
    if (value != 0) fail($sformatf("STATUS %08h after a cold start", value));
    reg_check(REG_CTRL, 0, "CTRL after a cold start with ENABLE");
    settle_events();
    for (int lane = 0; lane < lanes; lane++) begin
      reg_check(lane_address(lane, 3), model.read_lane_word(lane, 3), "working tap after cold start");
      reg_check(lane_address(lane, 127), model.read_lane_word(lane, 127), "working tap after cold start");
    end
    for (int address = 128; address <= 136; address++) reg_check(BASIS_BASE + 16'(address), model.read_coef_word(address), "working coefficient after cold start");
    for (int address = 0; address < 12; address++) reg_check(BASIS_BASE + 16'(address), 0, "basis history after cold start");
    reg_check(BASIS_BASE + 16'd127, 0, "basis history after cold start");
    enable();
    resolve_halt();
    dsp_cycles(4 * SAMPLE_CYCLES);

    // pairs on consecutive edges fill the FIFO; the port keeps the newest
    // pair and records nothing
    set_source(SOURCE_IDLE);
    wait_dsp_empty();
    ring_read_stream({REG_HALT_COUNT, REG_HALT_SEQ, REG_LAST_SEQ}, records);
    @(posedge clk_conv);
    #(conv_drive_delay);
    source_manual = 1'b1;
    overflow_first = pairs.size();
    for (int burst = 0; burst < 12; burst++) begin
      conv_tx_valid = 1'b1;
      conv_tx_data = random32();
      conv_rx_valid = 1'b1;
      conv_rx_data = random32();
      @(posedge clk_conv);
      #(conv_drive_delay);
    end
    conv_tx_valid = 1'b0;
    conv_rx_valid = 1'b0;
    overflow_last = pairs.size() - 1;
    source_manual = 1'b0;
    for (int samples = 0; samples < 14 && !pairs[overflow_last].processed; samples++) begin
      dsp_cycles(SAMPLE_CYCLES);
      settle_events();
    end
    kept = 0;
    for (int index = overflow_first; index <= overflow_last; index++) kept += pairs[index].processed;
    $display("commission: %0d of %0d pairs kept with the FIFO full", kept, overflow_last - overflow_first + 1);
    if (!pairs[overflow_last].processed) fail("newest pair formed with the FIFO full was not processed");
    if (overflow_discards == 0) fail("no pair discarded with 12 pairs on consecutive edges");
    if (kept > 9) fail($sformatf("%0d pairs of a burst of 12 kept, more than the FIFO and the DSP hold", kept));
    ring_read_stream({REG_HALT_COUNT, REG_HALT_SEQ, REG_LAST_SEQ}, values);
    if (values[0] != records[0] || values[1] != records[1]) fail("a discard with the FIFO full changed the halt records");
    if (values[2] != {16'd0, pairs[overflow_last].seq}) fail($sformatf("LAST_SEQ %08h after the burst", values[2]));
    overflow_first = -1;
    overflow_last = -2;
    set_source(SOURCE_STEADY);
    dsp_cycles(2 * SAMPLE_CYCLES);

    // a transmit sample replaced before its received sample arrives
    set_source(SOURCE_REPLACE);
    dsp_cycles(8 * SAMPLE_CYCLES);
    set_source(SOURCE_STEADY);
    dsp_cycles(4 * SAMPLE_CYCLES);
    if (replacements == 0) fail("no same-kind replacement offered");
    finish_run();
    if (cold_start_seen == 0) fail("STATUS never showed a cold start running");
    foreach (status_seen[code]) begin
      if (code >= 8 && code <= 12 && status_seen[code] == 0) fail($sformatf("status %0h never seen", code));
    end
    test_done = 1'b1;
  end

  // Ring accesses against stop entry, rst_dsp_n, rst_ring_n and clk_conv stops.
  initial begin
    bit [3:0] status;
    bit [31:0] result;
    bit [31:0] value;
    bit [31:0] written;
    bit [31:0] old_word;
    bit [31:0] new_word;
    int lane;
    int word;
    int offset;
    wait (test == TEST_RING_RACES);
    bring_up();
    data_kind = DATA_RANDOM;
    source_mode = SOURCE_STEADY;
    start_processing(1200, 400, 5, 9);
    dsp_cycles(4 * SAMPLE_CYCLES);

    // reads racing a stop while the DSP runs
    for (int race = 0; race < 5; race++) begin
      offset = race - 2;
      begin_halt(HALT_DSP);
      fork
        ring_request_only(KIND_READ, REG_STATUS, 0);
        begin
          wait_packet_edge(7 + offset);
          #(random_range(1, 39));
          halt_request_time = $realtime;
          dsp_stop_req = 1'b1;
        end
      join
      for (int wait_cycles = 0; wait_cycles < 3000 && !dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
      if (!dsp_stop_ack) fail("no dsp_stop_ack with a ring access in progress");
      ring_poll(status, result);
      if (!(status == STATUS_DONE && result == 32'h0000_000B) && status != STATUS_REFUSED)
        fail($sformatf("read racing a stop answered %0h %08h", status, result));
      ring_expect(KIND_READ, REG_STATUS, 0, STATUS_REFUSED, result);
      dsp_cycles(random_range(5, 50));
      dsp_stop_req = 1'b0;
      for (int wait_cycles = 0; wait_cycles < 20 && dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
      end_halt($realtime, $realtime);
      resolve_halt();
      dsp_cycles(random_range(100, 400));
    end

    // STEP and coefficient writes racing a stop while idle
    disable_dsp();
    wait_idle();
    for (int race = 0; race < 6; race++) begin
      settle_events();
      offset = race % 3;
      written = {20'd0, 4'(random32()), 4'd0, 4'(random32())};
      lane = random_range(0, lanes - 1);
      word = random_range(0, 255);
      old_word = model.read_lane_word(lane, word);
      new_word = random32();
      fork
        if (race < 3) ring_request_only(KIND_WRITE, REG_STEP, written);
        else ring_request_only(KIND_WRITE, lane_address(lane, word), new_word);
        begin
          wait_packet_edge(7 + offset);
          #(random_range(1, 39));
          dsp_stop_req = 1'b1;
        end
      join
      for (int wait_cycles = 0; wait_cycles < 3000 && !dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
      if (race == 4) begin
        // the clk_dsp pin stops while the write may still be crossing
        @(negedge clk_dsp);
        dsp_running = 1'b0;
        fork
          begin
            ring_poll(status, result);
            ring_expect(KIND_READ, REG_ID, 0, STATUS_REFUSED, value);
          end
          begin
            #(1500.0);
            dsp_running = 1'b1;
          end
        join
        dsp_cycles(8);
      end else ring_poll(status, result);
      dsp_stop_req = 1'b0;
      for (int wait_cycles = 0; wait_cycles < 20 && dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
      if (status != STATUS_DONE && status != STATUS_REFUSED) fail($sformatf("write racing a stop answered %0h", status));
      if (race < 3) begin
        reg_read(REG_STEP, value);
        if (status == STATUS_DONE && value != written) fail("STEP write answered done but not performed");
        if (status == STATUS_REFUSED && value != step_value) fail("STEP write refused but performed");
        if (status == STATUS_DONE) begin
          step_value = written;
          post_event(EVENT_STEP, 0, int'(written[3:0]), int'(written[11:8]));
        end
      end else begin
        reg_read(lane_address(lane, word), value);
        if (status == STATUS_DONE && value != saturate_word(new_word)) fail("coefficient write answered done but not performed");
        if (status == STATUS_REFUSED && value != old_word) fail("coefficient write refused but performed");
        if (status == STATUS_DONE) post_event(EVENT_LANE_WORD, new_word, lane, word);
      end
    end

    // STEP writes meeting the release of rst_dsp_n
    for (int race = 0; race < 4; race++) begin
      if (race == 0) halt_is_dsp_reset();
      written = {20'd0, 4'(race + 1), 4'd0, 4'(race + 6)};
      fork
        ring_request_only(KIND_READ, REG_STEP, 0);
        begin
          wait_packet_edge(7);
          #(random_range(1, 8));
          rst_dsp_n = 1'b0;
          dsp_reset_ring_cycle = ring_cycle;
        end
      join
      if (race < 2) begin
        // The reset is held while the node answers. The node sees the reset
        // through two synchronizer stages, so a poll whose first byte is
        // taken on the fourth clk_ring edge after it reports the access refused.
        while (ring_cycle < dsp_reset_ring_cycle + 2) begin
          @(posedge clk_ring);
          #1;
        end
        ring_poll_once(status, result);
        if (status != STATUS_REFUSED) begin
          fail($sformatf("access in flight at rst_dsp_n answered %0h by a poll 3 clk_ring cycles into the held reset", status));
          ring_op_poll_limit = 30;
          ring_poll(status, result);
          ring_op_poll_limit = 400;
        end
        if (status == 0) begin
          fail("access in flight at rst_dsp_n still pending 30 polls later with the reset held");
          fork
            ring_poll(status, result);
            begin
              ring_cycles(4);
              rst_dsp_n = 1'b1;
              ring_cycles(20);
              rst_dsp_n = 1'b0;
            end
          join
        end
      end else begin
        fork
          ring_poll(status, result);
          begin
            dsp_cycles(random_range(5, 40));
            rst_dsp_n = 1'b1;
            ring_cycles(random_range(2, 30));
            rst_dsp_n = 1'b0;
          end
        join
      end
      if (status != STATUS_REFUSED) fail($sformatf("read in flight at rst_dsp_n answered %0h", status));
      ring_cycles(random_range(3, 6));
      fork
        ring_request_only(KIND_WRITE, REG_STEP, written);
        begin
          wait_packet_edge(1 + 2 * race);
          #(random_range(0, 39));
          rst_dsp_n = 1'b1;
        end
      join
      ring_poll(status, result);
      reg_read(REG_STEP, value);
      if (status == STATUS_DONE && value != written) fail("STEP write at the release answered done but not performed");
      if (status == STATUS_REFUSED && value != 0) fail("STEP write at the release refused but performed");
      if (status != STATUS_DONE && status != STATUS_REFUSED) fail($sformatf("STEP write at the release answered %0h", status));
      $display("ring_races: STEP write at the release of rst_dsp_n answered %0h", status);
    end
    reg_check(REG_CTRL, 0, "CTRL after rst_dsp_n");
    reg_check(REG_HALT_COUNT, 0, "HALT_COUNT after rst_dsp_n");

    // writes cut by rst_ring_n: whole or not at all
    for (int race = 0; race < 5; race++) begin
      settle_events();
      lane = random_range(0, lanes - 1);
      word = random_range(0, 127);
      old_word = model.read_lane_word(lane, word);
      new_word = random32();
      fork
        ring_request_only(KIND_WRITE, lane_address(lane, word), new_word);
        begin
          wait_packet_edge(7 + race);
          #(random_range(1, 38) + 0.5);
          rst_ring_n = 1'b0;
        end
      join
      ring_cycles(random_range(2, 4));
      #(ring_period / 2.0);
      rst_ring_n = 1'b1;
      ring_node_reset();
      ring_cycles(3);
      reg_read(lane_address(lane, word), value);
      if (value == saturate_word(new_word)) post_event(EVENT_LANE_WORD, new_word, lane, word);
      else if (value != old_word) fail($sformatf("write cut by rst_ring_n left %08h (old %08h, new %08h)", value, old_word, new_word));
    end

    // clk_conv stopped: every register still answers
    @(negedge clk_conv);
    conv_running = 1'b0;
    conv_stops++;
    reg_check(REG_ID, ID_UPPER | 32'(lanes), "ID with clk_conv stopped");
    reg_check(REG_STATUS, 0, "STATUS with clk_conv stopped");
    reg_check(REG_HALT_SEQ, 32'hFFFF_FFFF, "HALT_SEQ with clk_conv stopped");
    reg_check(REG_LAST_SEQ, 32'h0000_FFFF, "LAST_SEQ with clk_conv stopped");
    set_step(5, 9);
    cold_start();
    enable();
    reg_check(REG_CTRL, 1, "CTRL with clk_conv stopped");
    ring_cycles(20);
    conv_running = 1'b1;
    resolve_halt();
    dsp_cycles(4 * SAMPLE_CYCLES);

    // a stop while clk_conv is stopped
    @(negedge clk_conv);
    conv_running = 1'b0;
    conv_stops++;
    fork
      dsp_stop(100.0, 0.0, 1'b1);
      begin
        dsp_cycles(600);
        conv_running = 1'b1;
      end
    join
    dsp_cycles(4 * SAMPLE_CYCLES);
    finish_run();
    test_done = 1'b1;
  end

  // Full-scale and quantizer corners: taps of 0x8000, negative full-scale
  // references, errors aimed at zero and at the largest exponents.
  int corner_zero = 0;
  int corner_low = 0;
  int corner_high = 0;

  always @(negedge clk_dsp) begin
    if (test == TEST_CORNERS && dsp_checks && canc_valid === 1'b1) begin
      if (canc_data == 0) corner_zero++;
      if (canc_data[31:16] == 16'h8000 || canc_data[15:0] == 16'h8000) corner_low++;
      if (canc_data[31:16] == 16'h7FFF || canc_data[15:0] == 16'h7FFF) corner_high++;
    end
  end

  function automatic void shadow_sync();
    shadow.copy_from(model);
    for (int index = cursor + 1; index < pairs.size(); index++) void'(shadow.process(pairs[index].tx, pairs[index].rx));
    shadow_live = 1'b1;
  endfunction

  initial begin
    int steps[4][2];
    wait (test == TEST_CORNERS);
    bring_up();
    data_kind = DATA_CORNER;
    source_mode = SOURCE_STEADY;
    steps = '{'{15, 15}, '{12, 0}, '{0, 15}, '{0, 0}};
    start_processing(0, 500, steps[0][0], steps[0][1]);
    for (int segment = 0; segment < 4; segment++) begin
      settle_events();
      shadow_sync();
      dsp_cycles(100 * SAMPLE_CYCLES);
      if (segment == 1) begin
        // the framer reset alone, away from the edges that the framer run covers
        #(random_range(1, 9));
        rst_sys_n = 1'b0;
        bus_random = 1'b0;
        repeat (3) @(posedge clk_sys);
        #(sys_period / 2.0);
        rst_sys_n = 1'b1;
        repeat (FIRST_EDGE + 1) @(posedge clk_sys);
        bus_random = 1'b1;
      end
      if (segment == 3) begin
        // stops with references in every lane, which the stop runs do not reach
        shadow_live = 1'b0;
        for (int stop = 0; stop < 3; stop++) begin
          dsp_cycles(random_range(50, 300));
          dsp_stop(random_range(1, 40) * dsp_period, stop == 1 ? random_range(10, 200) * dsp_period : 0.0, 1'b1);
        end
      end
      if (segment < 3) begin
        shadow_live = 1'b0;
        disable_dsp();
        wait_idle();
        set_step(steps[segment + 1][0], steps[segment + 1][1]);
        enable();
        resolve_halt();
      end
    end
    shadow_live = 1'b0;
    $display("corners: %0d zero errors, %0d samples at -32768, %0d at 32767", corner_zero, corner_low, corner_high);
    if (corner_zero == 0 || corner_low == 0 || corner_high == 0) fail("quantizer corners not reached");
    finish_run();
    if (corner_words.size() == 0) fail("no commissioning word of 0x8000 written");
    foreach (corner_words[index]) begin
      if (index < 8) reg_check(corner_words[index], model.read_lane_word(int'(corner_words[index][10:8]), int'(corner_words[index][7:0])),
                               "commissioning word written with 0x8000");
    end
    test_done = 1'b1;
  end

  // Rising edges of clk_dsp until dsp_stop_ack is seen
  task automatic count_ack_edges(output int edges);
    edges = 0;
    while (!dsp_stop_ack && edges < 60) begin
      @(posedge clk_dsp);
      edges++;
      @(negedge clk_dsp);
    end
  endtask

  // Test mode with scan_en low. Every reset pin acts from the first edge
  // after its release, measured at each port. The SRAMs are held idle, so
  // sample values go unchecked and only the pair accounting is compared.
  initial begin
    bit [3:0]  status;
    bit [31:0] result;
    int        idle_edges;
    int        release_edges;
    real       released;
    bit [1:0]  offered[4];
    wait (test == TEST_TEST_MODE);
    test_mode = 1'b1;
    scan_en = 1'b0;
    accept_edge = 1;
    values_checked = 1'b0;
    data_kind = DATA_RANDOM;
    source_mode = SOURCE_STEADY;
    bring_up();

    // clk_dsp: stop latency of the idle DSP, then of a request held across the release
    dsp_cycles(random_range(20, 40));
    @(negedge clk_dsp);
    dsp_stop_req = 1'b1;
    count_ack_edges(idle_edges);
    if (!dsp_stop_ack) fail("no dsp_stop_ack for a request to the idle DSP");
    dsp_cycles(random_range(3, 10));
    dsp_stop_req = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 10 && dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
    dsp_cycles(random_range(10, 20));
    rst_dsp_n = 1'b0;
    halt_is_dsp_reset();
    dsp_cycles(random_range(3, 8));
    @(negedge clk_dsp);
    dsp_stop_req = 1'b1;
    dsp_cycles(random_range(2, 6));
    #(release_point(dsp_period));
    rst_dsp_n = 1'b1;
    count_ack_edges(release_edges);
    $display("test_mode: dsp_stop_ack %0d clk_dsp edges after a request to the idle DSP, %0d after the release of rst_dsp_n",
             idle_edges, release_edges);
    if (!dsp_stop_ack) fail("no dsp_stop_ack for a request held across the release of rst_dsp_n");
    else if (release_edges > idle_edges)
      fail($sformatf("dsp_stop_ack %0d edges after the release of rst_dsp_n, %0d for the idle DSP: the release was delayed",
                     release_edges, idle_edges));
    dsp_cycles(random_range(3, 10));
    dsp_stop_req = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 10 && dsp_stop_ack; wait_cycles++) @(negedge clk_dsp);
    control_step_expected = 0;
    control(CONTROL_RESET_REGISTERS);

    // pairs without commissioning, since no SRAM word is used
    set_step(5, 9);
    enable();
    resolve_halt();
    dsp_cycles(4 * SAMPLE_CYCLES);

    // clk_sys: a beat on the first edge after the release is taken
    for (int pulse = 0; pulse < 2; pulse++) begin
      @(posedge clk_sys);
      #(random_range(1, 9));
      rst_sys_n = 1'b0;
      repeat (random_range(1, 3)) @(posedge clk_sys);
      bus_force_valid = 1'b1;
      @(posedge clk_sys);
      #(release_point(sys_period));
      rst_sys_n = 1'b1;
      repeat (pulse + 1) @(posedge clk_sys);
      #1;
      bus_force_valid = 1'b0;
      repeat (6) @(posedge clk_sys);
    end

    // clk_ring: a request whose first byte meets the first edge after the release
    for (int pulse = 0; pulse < 2; pulse++) begin
      @(posedge clk_ring);
      #(random_range(1, 30) + 0.5);
      rst_ring_n = 1'b0;
      ring_cycles(random_range(2, 5));
      fork
        ring_request_only(KIND_READ, pulse == 0 ? REG_CTRL : REG_STEP, 0);
        begin
          @(posedge ring_in_frame);
          #(ring_period / 4.0);
          rst_ring_n = 1'b1;
          ring_node_reset();
        end
      join
      if (!ring_op_answered || ring_op_status != STATUS_FRESH)
        fail("request from the first edge after rst_ring_n not answered 4'hC");
      ring_poll(status, result);
      if (status != STATUS_DONE || result != (pulse == 0 ? 32'd1 : step_value))
        fail($sformatf("read from the first edge after rst_ring_n: %0h %08h", status, result));
    end

    // clk_conv: samples on the first edges after the release form pairs
    for (int pulse = 0; pulse < 3; pulse++) begin
      @(posedge canc_valid);
      dsp_cycles(random_range(0, 100));
      @(posedge clk_conv);
      #(conv_drive_delay);
      source_manual = 1'b1;
      conv_tx_valid = 1'b0;
      conv_rx_valid = 1'b0;
      begin_halt(HALT_CONV_RESET);
      conv_epoch++;
      halt_epoch = conv_epoch;
      rst_conv_n = 1'b0;
      conv_cycles(random_range(2, 5));
      #(release_point(conv_period));
      case (pulse)
        0: offered = '{2'b11, 2'b00, 2'b00, 2'b00};
        1: offered = '{2'b11, 2'b11, 2'b11, 2'b11};
        default: offered = '{2'b01, 2'b10, 2'b11, 2'b10};
      endcase
      rst_conv_n = 1'b1;
      released = $realtime;
      for (int edge_number = 0; edge_number < 4; edge_number++) begin
        if (edge_number > 0) begin
          @(posedge clk_conv);
          #(conv_drive_delay);
        end
        conv_tx_valid = offered[edge_number][1];
        conv_tx_data = random32();
        conv_rx_valid = offered[edge_number][0];
        conv_rx_data = random32();
      end
      @(posedge clk_conv);
      #(conv_drive_delay);
      conv_tx_valid = 1'b0;
      conv_rx_valid = 1'b0;
      if (offered[3] != 2'b11 && offered[3] != 2'b00) begin
        conv_cycles(4);
        #(conv_drive_delay);
        conv_tx_valid = !offered[3][1];
        conv_tx_data = random32();
        conv_rx_valid = !offered[3][0];
        conv_rx_data = random32();
        @(posedge clk_conv);
        #(conv_drive_delay);
        conv_tx_valid = 1'b0;
        conv_rx_valid = 1'b0;
      end
      conv_cycles(random_range(5, 20));
      #(conv_drive_delay);
      slot_phase = 0;
      source_manual = 1'b0;
      end_halt(released, $realtime);
      resolve_halt();
      dsp_cycles(2 * SAMPLE_CYCLES);
    end

    // a stop in mid-traffic with the root gate held open
    dsp_stop(random_range(1, 40) * dsp_period, 0.0, 1'b1);
    dsp_cycles(2 * SAMPLE_CYCLES);
    finish_run();
    $display("test_mode: %0d pairs formed after rst_conv_n discarded ahead of the marked pair", conv_reset_discards);
    test_done = 1'b1;
  end

  // A noiseless linear echo of six taps on zero commissioning taps and a
  // driver model that passes the reference through. The cancellation is the
  // echo power over the power of the cancelled samples in the last pairs.
  localparam int  CANCEL_PAIRS = 3000;
  localparam int  CANCEL_WINDOW = 1000;
  localparam int  CANCEL_LANE_STEP = 2;
  localparam int  CANCEL_AMPLITUDE = 4000;
  localparam real CANCEL_LIMIT_DB = 11.0;

  initial begin
    real echo_power;
    real residual_power;
    real cancel_db;
    int  counted;
    wait (test == TEST_CANCEL);
    echo_gain_i = '{-0.0221, 0.0013, 0.0061, -0.0074, 0.0051, -0.0013};
    echo_gain_q = '{-0.0203, 0.0149, -0.0079, 0.0013, 0.0032, -0.0048};
    linear_amplitude = CANCEL_AMPLITUDE;
    bring_up();
    bus_random = 1'b0;
    data_kind = DATA_LINEAR;
    source_mode = SOURCE_STEADY;
    control_identity = 1'b1;
    start_processing(1, 1, CANCEL_LANE_STEP, 15);
    control_identity = 1'b0;
    dsp_cycles(CANCEL_PAIRS * SAMPLE_CYCLES);
    finish_run();

    // the last pairs processed
    echo_power = 0.0;
    residual_power = 0.0;
    counted = 0;
    for (int index = cursor; index >= 0 && counted < CANCEL_WINDOW; index--) begin
      if (!pairs[index].processed) continue;
      echo_power += real'(word_i(pairs[index].rx)) ** 2 + real'(word_q(pairs[index].rx)) ** 2;
      residual_power += real'(word_i(pairs[index].out_data)) ** 2 + real'(word_q(pairs[index].out_data)) ** 2;
      counted++;
    end
    if (counted < CANCEL_WINDOW || residual_power == 0.0 || echo_power == 0.0)
      fail($sformatf("cancel: %0d pairs to measure", counted));
    else begin
      $display("cancel: %0d lanes, %0d pairs processed, S_lane %0d, echo power %0.0f over the last %0d",
               lanes, outputs_total, CANCEL_LANE_STEP, echo_power / counted, counted);
      cancel_db = 10.0 * $log10(echo_power / residual_power);
      $display("FIGURE cancel_db %0.1f", cancel_db);
      if (cancel_db < CANCEL_LIMIT_DB)
        fail($sformatf("cancellation %0.1f dB over the last %0d pairs, below %0.1f dB", cancel_db, counted, CANCEL_LIMIT_DB));
    end
    test_done = 1'b1;
  end

  // MAIN

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.7817;
    dsp_period = period_ns;
    conv_period = 30.5176;
    sys_period = 10.0;
    ring_period = 40.0;
    conv_drive_delay = conv_period / 4.0;
    ring_drive_delay = ring_period / 8.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int index = 0; index < test_name.len(); index++)
      random_state = (random_state << 5) ^ (random_state >> 3) ^ 64'(test_name[index]);
    void'(random32());
    foreach (status_seen[index]) status_seen[index] = 0;
    $display("canastero_ec_tb: test %s seed %0d clk_dsp %0.4f ns", test_name, seed, dsp_period);
    case (test_name)
      "workload": test = TEST_WORKLOAD;
      "stop_restart": test = TEST_STOP_RESTART;
      "reset_dsp": test = TEST_RESET_DSP;
      "reset_conv": test = TEST_RESET_CONV;
      "reset_ring": test = TEST_RESET_RING;
      "framer": test = TEST_FRAMER;
      "commission": test = TEST_COMMISSION;
      "ring_races": test = TEST_RING_RACES;
      "corners": test = TEST_CORNERS;
      "test_mode": test = TEST_TEST_MODE;
      "cancel": test = TEST_CANCEL;
      default: begin
        $display("BENCH FAIL: unknown test '%s'", test_name);
        $finish;
      end
    endcase
    wait (test_done);
    settle_events();
    $display("latency from pair to cancelled sample: %0.1f to %0.1f clk_dsp cycles", latency_min / dsp_period, latency_max / dsp_period);
    $display("summary: %0d cancelled samples checked, %0d halts resolved, %0d pairs discarded, %0d framer beats, %0d foreign ring bytes, %0.1f us",
             outputs_total, halts_resolved, discarded_total, beats_out, foreign_bytes, $realtime / 1000.0);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  // WATCHDOG

  initial begin
    wait (test != TEST_NONE);
    if (test == TEST_CANCEL) #((CANCEL_PAIRS + 1000) * 1000.0);
    else #(3.0e6);
    $display("BENCH FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
