// Lane adder, cancelled sample and quantized error of each pass.
module error_unit #(
  parameter int LANES = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // pass control
  input  logic                          start,
  input  logic                          capture,
  input  logic                          clear,
  input  logic [31:0]                   rx_held,

  // lanes
  input  logic [LANES-1:0][39:0]        lane_sum_i,
  input  logic [LANES-1:0][39:0]        lane_sum_q,
  output logic                          err_valid,
  output logic [11:0]                   err,

  // driver model
  output logic                          model_err_valid,
  output logic [11:0]                   model_err,

  // east port
  output logic [31:0]                   canc_data,
  output logic                          canc_valid
);

  localparam int ROWS = LANES + 1;

  logic signed [16:0]            rx_next_i;
  logic signed [16:0]            rx_next_q;
  logic signed [16:0]            rx_pass_i;      // r + 1
  logic signed [16:0]            rx_pass_q;
  logic [LANES-1:0][39:0]        transport_i;
  logic [LANES-1:0][39:0]        transport_q;
  logic [ROWS-1:0][41:0]         rows_i;
  logic [ROWS-1:0][41:0]         rows_q;
  logic [41:0]                   tree_sum_i;
  logic [41:0]                   tree_carry_i;
  logic [41:0]                   tree_sum_q;
  logic [41:0]                   tree_carry_q;
  logic signed [26:0]            difference_i;   // r - asr(S, 15), before saturation
  logic signed [26:0]            difference_q;
  logic signed [15:0]            cancelled_i;
  logic signed [15:0]            cancelled_q;
  logic [31:0]                   cancelled;
  logic                          transport_valid;
  logic                          difference_valid;

  // RX PASS REGISTER
  // The register holds r + 1, which the subtract below needs, so a cleared
  // register holds 1.
  assign rx_next_i = 17'($signed(rx_held[31:16])) + 17'sd1;
  assign rx_next_q = 17'($signed(rx_held[15:0])) + 17'sd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_pass_i <= 17'sd1;
      rx_pass_q <= 17'sd1;
    end else if (clear) begin
      rx_pass_i <= 17'sd1;
      rx_pass_q <= 17'sd1;
    end else if (start) begin
      rx_pass_i <= rx_next_i;
      rx_pass_q <= rx_next_q;
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid  <= 1'b0;
      difference_valid <= 1'b0;
      err_valid        <= 1'b0;
    end else begin
      transport_valid  <= capture;
      difference_valid <= transport_valid;
      err_valid        <= difference_valid;
    end
  end

  // TRANSPORT
  // The lane output registers only change at cycle 133, so the transport
  // stage loads every cycle.
  always_ff @(posedge clk) begin
    transport_i <= lane_sum_i;
    transport_q <= lane_sum_q;
  end

  // LANE SUM AND SUBTRACT
  // r - asr(S, 15) equals asr(r * 2^15 + 2^15 - 1 - S, 15), and -S is the
  // sum of the inverted lane sums plus LANES. The constant words fold into
  // {r + 1, LANES - 1}, so one carry-save tree and one carry chain give the
  // result.
  always_comb begin
    rows_i[0] = {{10{rx_pass_i[16]}}, rx_pass_i, 15'(LANES - 1)};
    rows_q[0] = {{10{rx_pass_q[16]}}, rx_pass_q, 15'(LANES - 1)};
    for (int index = 0; index < LANES; index++) begin
      rows_i[index+1] = ~42'($signed(transport_i[index]));
      rows_q[index+1] = ~42'($signed(transport_q[index]));
    end
  end

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (42)
  ) u_tree_i (
    .rows  (rows_i),
    .sum   (tree_sum_i),
    .carry (tree_carry_i)
  );

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (42)
  ) u_tree_q (
    .rows  (rows_q),
    .sum   (tree_sum_q),
    .carry (tree_carry_q)
  );

  // Bits 41:15 of the sum of the two words, as a carry-select adder. The
  // carry out of the low 15 bits and of each 9-bit segment selects between
  // two precomputed segment sums, so no carry chain is longer than 15 bits.
  function automatic logic [26:0] upper_sum(input logic [41:0] a, input logic [41:0] b);
    logic       carry;
    logic [9:0] segment;
    logic [9:0] segment_plus_one;
    carry = 1'(({1'b0, a[14:0]} + {1'b0, b[14:0]}) >> 15);
    for (int index = 0; index < 3; index++) begin
      segment          = {1'b0, a[15+9*index +: 9]} + {1'b0, b[15+9*index +: 9]};
      segment_plus_one = {1'b0, a[15+9*index +: 9]} + {1'b0, b[15+9*index +: 9]} + 10'd1;
      if (carry) begin
        segment = segment_plus_one;
      end
      upper_sum[9*index +: 9] = segment[8:0];
      carry                   = segment[9];
    end
  endfunction

  always_ff @(posedge clk) begin
    difference_i <= upper_sum(tree_sum_i, tree_carry_i);
    difference_q <= upper_sum(tree_sum_q, tree_carry_q);
  end

  // SATURATE AND QUANTIZE
  function automatic logic signed [15:0] saturate(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      saturate = 16'sd32767;
    end else if (value < -27'sd32768) begin
      saturate = -16'sd32768;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Zero flag, sign and floor(log2(|v|)). A negative v is inverted rather
  // than negated: with u = ~v, |v| = u + 1, whose exponent is that of u, or
  // one more when u is all ones below its leading one. The leading one is
  // found from u smeared to the right, a thermometer code.
  function automatic logic [5:0] quantize(input logic signed [15:0] value);
    logic [15:0] magnitude;
    logic [15:0] smeared;
    logic [3:0]  exponent;
    magnitude = value[15] ? ~value : value;
    smeared   = magnitude | (magnitude >> 1);
    smeared   = smeared | (smeared >> 2);
    smeared   = smeared | (smeared >> 4);
    smeared   = smeared | (smeared >> 8);
    exponent  = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (smeared[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
    if (value[15] && smeared == magnitude && magnitude != 16'd0) begin
      exponent = exponent + 4'd1;
    end
    quantize = {value == 16'sd0, value[15], exponent};
  endfunction

  assign cancelled_i = saturate(difference_i);
  assign cancelled_q = saturate(difference_q);

  always_ff @(posedge clk) begin
    cancelled <= {cancelled_i, cancelled_q};
    err       <= {quantize(cancelled_i), quantize(cancelled_q)};
  end

  // OUTPUT REGISTERS
  // The east port and the driver model each get their own copy. The port
  // returns to zero between samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      canc_valid      <= 1'b0;
      canc_data       <= 32'd0;
      model_err_valid <= 1'b0;
      model_err       <= 12'd0;
    end else begin
      canc_valid      <= err_valid;
      canc_data       <= err_valid ? cancelled : 32'd0;
      model_err_valid <= err_valid;
      if (err_valid) begin
        model_err <= err;
      end
    end
  end

endmodule
