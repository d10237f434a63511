// Complex multiply-accumulate of the driver model, one product every two cycles.
module model_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,       // new product a * b, never in the cycle after an issue
  input  logic               accumulate,  // add the product to total_re and total_im
  input  logic               conjugate,   // multiply by the conjugate of b
  input  logic               restart,     // totals restart from this product
  input  logic [31:0]        a,           // I 31:16, Q 15:0
  input  logic [31:0]        b,
  output logic signed [35:0] result,      // real part 4 cycles after the issue, imaginary part 5 cycles after
  output logic signed [35:0] total_re,
  output logic signed [35:0] total_im
);

  // Each component is a dot product x1 * y1 + x2 * y2 of the halves of a
  // and b. The digits of y1 and y2 are radix-4 Booth digits, recoded one
  // cycle ahead. The first stage reduces the partial products to carry-save
  // form, the second and third add the two rows and the running total.

  // SIGN CORRECTION
  // Partial products enter with their sign bit inverted, which adds 2**16
  // at the weight of each of the 16 of them. The sum of those offsets,
  // 2 * 2**16 * (1 + 4 + ... + 4**7), is taken off here.
  localparam logic [35:0] SIGN_CORRECTION = -(36'h5555 << 17);

  // 3 bits a digit: negative, double, single
  function automatic logic [23:0] recode(input logic [15:0] y, input logic negate);
    logic [16:0] bits;
    logic [2:0]  window;
    logic [23:0] digits;
    bits = {y, 1'b0};
    for (int j = 0; j < 8; j++) begin
      window = bits[2 * j +: 3];
      digits[3 * j + 2] = window[2] ^ negate;
      digits[3 * j + 1] = (window == 3'b011) || (window == 3'b100);
      digits[3 * j] = window[1] ^ window[0];
    end
    return digits;
  endfunction

  function automatic logic [35:0] partial_row(input logic signed [15:0] x, input logic [2:0] digit,
                                              input int position);
    logic signed [16:0] magnitude;
    logic [16:0]        row;
    if (digit[1])
      magnitude = {x, 1'b0};
    else if (digit[0])
      magnitude = 17'(x);
    else
      magnitude = '0;
    row = digit[2] ? ~magnitude : magnitude;
    return 36'({~row[16], row[15:0]}) << position;
  endfunction

  function automatic logic [71:0] compress(input logic [35:0] first, input logic [35:0] second,
                                           input logic [35:0] third);
    logic [35:0] sum;
    logic [35:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // OPERANDS
  // The real part takes y1 = bI and y2 = -bQ, the imaginary part y1 = bQ
  // and y2 = bI, recoded from the held b while the real part is reduced.
  // The conjugate of b only flips the signs of the digits of bQ.
  logic [31:0] a_held;
  logic [31:0] b_held;
  logic        conjugate_held;
  logic [23:0] digits_1;
  logic [23:0] digits_2;
  logic        pass_re;
  logic        pass_im;
  logic        accumulate_0;
  logic        restart_0;

  always_ff @(posedge clk) begin
    if (issue) begin
      a_held <= a;
      b_held <= b;
      conjugate_held <= conjugate;
      digits_1 <= recode(b[31:16], 1'b0);
      digits_2 <= recode(b[15:0], !conjugate);
    end else if (pass_re) begin
      digits_1 <= recode(b_held[15:0], conjugate_held);
      digits_2 <= recode(b_held[31:16], 1'b0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_re <= 1'b0;
      pass_im <= 1'b0;
      accumulate_0 <= 1'b0;
      restart_0 <= 1'b0;
    end else begin
      pass_re <= issue;
      pass_im <= pass_re;
      if (issue) begin
        accumulate_0 <= accumulate;
        restart_0 <= restart;
      end
    end
  end

  // PARTIAL PRODUCTS
  logic [35:0] rows [18];

  function automatic logic [35:0] negative_bits(input logic [23:0] digits);
    logic [35:0] bits;
    bits = '0;
    for (int j = 0; j < 8; j++)
      bits[2 * j] = digits[3 * j + 2];
    return bits;
  endfunction

  for (genvar j = 0; j < 8; j++) begin : g_rows
    assign rows[j] = partial_row(a_held[31:16], digits_1[3 * j +: 3], 2 * j);
    assign rows[8 + j] = partial_row(a_held[15:0], digits_2[3 * j +: 3], 2 * j);
  end

  assign rows[16] = SIGN_CORRECTION | negative_bits(digits_1);
  assign rows[17] = negative_bits(digits_2);

  // CARRY-SAVE TREE
  // 18 rows to 2 in six levels of 3:2 compressors
  logic [35:0] level1 [12];
  logic [35:0] level2 [8];
  logic [35:0] level3 [6];
  logic [35:0] level4 [4];
  logic [35:0] level5 [3];
  logic [35:0] level6 [2];

  for (genvar i = 0; i < 6; i++) begin : g_level1
    assign {level1[2 * i + 1], level1[2 * i]} = compress(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_level2
    assign {level2[2 * i + 1], level2[2 * i]} = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign {level3[2 * i + 1], level3[2 * i]} = compress(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    assign {level4[2 * i + 1], level4[2 * i]} = compress(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];
  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];
  assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);

  logic [35:0] sum_1;
  logic [35:0] carry_1;
  logic        valid_re_1;
  logic        valid_im_1;
  logic        accumulate_1;
  logic        restart_1;

  always_ff @(posedge clk) begin
    if (pass_re || pass_im) begin
      sum_1 <= level6[0];
      carry_1 <= level6[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_re_1 <= 1'b0;
      valid_im_1 <= 1'b0;
      accumulate_1 <= 1'b0;
      restart_1 <= 1'b0;
    end else begin
      valid_re_1 <= pass_re;
      valid_im_1 <= pass_im;
      accumulate_1 <= accumulate_0;
      restart_1 <= restart_0;
    end
  end

  // LOW HALF
  // The running total joins as a third row. The carry-propagate addition is
  // split over two stages at bit 18 to keep each stage short.
  logic [35:0] addend;
  logic [35:0] sum_2;
  logic [35:0] carry_2;
  logic [18:0] low;

  assign addend = !accumulate_1 || restart_1 ? 36'd0 : valid_im_1 ? total_im : total_re;
  assign {carry_2, sum_2} = compress(sum_1, carry_1, addend);
  assign low = {1'b0, sum_2[17:0]} + {1'b0, carry_2[17:0]};

  logic [18:0] low_2;
  logic [17:0] high_sum_2;
  logic [17:0] high_carry_2;
  logic        valid_re_2;
  logic        valid_im_2;
  logic        accumulate_2;

  always_ff @(posedge clk) begin
    if (valid_re_1 || valid_im_1) begin
      low_2 <= low;
      high_sum_2 <= sum_2[35:18];
      high_carry_2 <= carry_2[35:18];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_re_2 <= 1'b0;
      valid_im_2 <= 1'b0;
      accumulate_2 <= 1'b0;
    end else begin
      valid_re_2 <= valid_re_1;
      valid_im_2 <= valid_im_1;
      accumulate_2 <= accumulate_1;
    end
  end

  // HIGH HALF
  logic [35:0] sum_out;

  assign sum_out = {high_sum_2 + high_carry_2 + 18'(low_2[18]), low_2[17:0]};

  always_ff @(posedge clk) begin
    if (valid_re_2 || valid_im_2)
      result <= sum_out;
    if (valid_re_2 && accumulate_2)
      total_re <= sum_out;
    if (valid_im_2 && accumulate_2)
      total_im <= sum_out;
  end

endmodule
