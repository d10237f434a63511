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
  logic [1:0][41:0]              tree_i;
  logic [1:0][41:0]              tree_q;
  logic [1:0][26:0]              upper_i;        // bits 41:15 of the two tree words
  logic [1:0][26:0]              upper_q;
  logic                          low_carry_i;    // carry out of bits 14:0
  logic                          low_carry_q;
  logic signed [26:0]            difference_i;   // r - asr(S, 15), before saturation
  logic signed [26:0]            difference_q;
  logic signed [15:0]            cancelled_i;
  logic signed [15:0]            cancelled_q;
  logic [15:0]                   magnitude_i;    // v, or ~v for a negative v
  logic [15:0]                   magnitude_q;
  logic                          negative_i;
  logic                          negative_q;
  logic                          zero_i;
  logic                          zero_q;
  logic                          transport_valid;
  logic                          tree_valid;
  logic                          difference_valid;
  logic                          cancelled_valid;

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
      tree_valid       <= 1'b0;
      difference_valid <= 1'b0;
      cancelled_valid  <= 1'b0;
      err_valid        <= 1'b0;
    end else begin
      transport_valid  <= capture;
      tree_valid       <= transport_valid;
      difference_valid <= tree_valid;
      cancelled_valid  <= difference_valid;
      err_valid        <= cancelled_valid;
    end
  end

  // TRANSPORT
  // The lane output registers only change at cycle 132, so the transport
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
    .ROWS    (ROWS),
    .WIDTH   (42),
    .OUTPUTS (2)
  ) u_tree_i (
    .rows  (rows_i),
    .words (tree_i)
  );

  carry_save_tree #(
    .ROWS    (ROWS),
    .WIDTH   (42),
    .OUTPUTS (2)
  ) u_tree_q (
    .rows  (rows_q),
    .words (tree_q)
  );

  // Only bits 41:15 of the sum are kept. The low bits are reduced to their
  // carry in the tree stage, and the upper bits are added in the next.
  function automatic logic low_carry(input logic [14:0] a, input logic [14:0] b);
    low_carry = 1'(({1'b0, a} + {1'b0, b}) >> 15);
  endfunction

  always_ff @(posedge clk) begin
    upper_i     <= {tree_i[1][41:15], tree_i[0][41:15]};
    upper_q     <= {tree_q[1][41:15], tree_q[0][41:15]};
    low_carry_i <= low_carry(tree_i[0][14:0], tree_i[1][14:0]);
    low_carry_q <= low_carry(tree_q[0][14:0], tree_q[1][14:0]);
  end

  // DIFFERENCE
  always_ff @(posedge clk) begin
    difference_i <= upper_i[0] + upper_i[1] + 27'(low_carry_i);
    difference_q <= upper_q[0] + upper_q[1] + 27'(low_carry_q);
  end

  // SATURATE
  function automatic logic signed [15:0] saturate(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      saturate = 16'sd32767;
    end else if (value < -27'sd32768) begin
      saturate = -16'sd32768;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // The quantizer takes its own copy of each component, with the zero flag
  // and the sign apart, so that the sign does not fan out in the quantize
  // stage and the east port register keeps a source of its own. A negative
  // v is inverted rather than negated.
  function automatic logic [17:0] quantizer_input(input logic signed [15:0] value);
    quantizer_input = {value == 16'sd0, value[15], value[15] ? ~value : value};
  endfunction

  always_ff @(posedge clk) begin
    cancelled_i                       <= saturate(difference_i);
    cancelled_q                       <= saturate(difference_q);
    {zero_i, negative_i, magnitude_i} <= quantizer_input(saturate(difference_i));
    {zero_q, negative_q, magnitude_q} <= quantizer_input(saturate(difference_q));
  end

  // QUANTIZE
  // Zero flag, sign and floor(log2(|v|)). With u = ~v for a negative v,
  // |v| = u + 1, whose exponent is that of u, or one more when u is all ones
  // below its leading one. The leading one is found from u smeared to the
  // right, a thermometer code.
  function automatic logic [5:0] quantize(input logic zero, input logic negative, input logic [15:0] magnitude);
    logic [15:0] smeared;
    logic [3:0]  exponent;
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
    if (negative && smeared == magnitude && magnitude != 16'd0) begin
      exponent = exponent + 4'd1;
    end
    quantize = {zero, negative, exponent};
  endfunction

  always_ff @(posedge clk) begin
    err <= {quantize(zero_i, negative_i, magnitude_i), quantize(zero_q, negative_q, magnitude_q)};
  end

  // OUTPUT REGISTERS
  // The east port takes the cancelled sample in the cycle that the error
  // is quantized, and returns to zero between samples. The driver model
  // gets its own copy of the error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      canc_valid      <= 1'b0;
      canc_data       <= 32'd0;
      model_err_valid <= 1'b0;
      model_err       <= 12'd0;
    end else begin
      canc_valid      <= cancelled_valid;
      canc_data       <= cancelled_valid ? {cancelled_i, cancelled_q} : 32'd0;
      model_err_valid <= err_valid;
      if (err_valid) begin
        model_err <= err;
      end
    end
  end

endmodule
