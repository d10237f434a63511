// Two-stage complex multiplier for a tap and a reference, 16-bit I and Q each.
module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] tap_i,
  input  logic signed [15:0] tap_q,
  input  logic signed [15:0] ref_i,     // one cycle ahead of the tap
  input  logic signed [15:0] ref_q,
  output logic signed [31:0] product_i,
  output logic signed [31:0] product_q
);

  // Each real product of two signed 16-bit values is formed from the radix-4
  // Booth digits of the reference. Digit k selects 0, the tap or twice the
  // tap, inverted when negative, as an 18-bit row at bit 2k whose sign bit
  // is inverted. The rows, the +1 of each negative digit and the constant
  // -2^17 * (4^8 - 1) / 3 sum to the product modulo 2^32.
  localparam logic [31:0] TWO_PRODUCTS = 32'hAAAC_0000;   // the constant of two products

  // Digit k of a value: {negative[k], one[k], two[k]} in the three bytes.
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;
    logic [2:0]  triple;
    logic [7:0]  negative;
    logic [7:0]  one;
    logic [7:0]  two;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      triple      = bits[2*k +: 3];
      negative[k] = triple[2];
      one[k]      = triple[1] ^ triple[0];
      two[k]      = (triple == 3'b100) || (triple == 3'b011);
    end
    booth_digits = {negative, one, two};
  endfunction

  function automatic logic [255:0] booth_rows(
    input logic [15:0] tap,
    input logic [7:0]  negative,
    input logic [7:0]  one,
    input logic [7:0]  two
  );
    logic [16:0] multiple;
    logic [16:0] row;
    booth_rows = '0;
    for (int k = 0; k < 8; k++) begin
      if (one[k]) begin
        multiple = {tap[15], tap};
      end else if (two[k]) begin
        multiple = {tap, 1'b0};
      end else begin
        multiple = 17'd0;
      end
      row                     = multiple ^ {17{negative[k]}};
      booth_rows[32*k +: 32]  = 32'({~row[16], row}) << (2 * k);
    end
  endfunction

  function automatic logic [31:0] negative_bits(input logic [7:0] negative);
    negative_bits = 32'd0;
    for (int k = 0; k < 8; k++) begin
      negative_bits[2*k] = negative[k];
    end
  endfunction

  logic [7:0]        negative_i;
  logic [7:0]        one_i;
  logic [7:0]        two_i;
  logic [7:0]        negative_q;
  logic [7:0]        one_q;
  logic [7:0]        two_q;
  logic [17:0][31:0] rows_i;
  logic [17:0][31:0] rows_q;
  logic [31:0]       tree_sum_i;
  logic [31:0]       tree_carry_i;
  logic [31:0]       tree_sum_q;
  logic [31:0]       tree_carry_q;
  logic [31:0]       sum_i;
  logic [31:0]       carry_i;
  logic [31:0]       sum_q;
  logic [31:0]       carry_q;

  // DIGITS
  // The reference is recoded in the cycle before the tap arrives, to keep
  // the recoding out of the multiply stage.
  always_ff @(posedge clk) begin
    {negative_i, one_i, two_i} <= booth_digits(ref_i);
    {negative_q, one_q, two_q} <= booth_digits(ref_q);
  end

  // STAGE 1
  // Real part tap_i * ref_i + tap_q * (-ref_q), imaginary part
  // tap_i * ref_q + tap_q * ref_i. The digits of -ref_q are those of ref_q
  // with the signs flipped, and a zero digit with a flipped sign gives an
  // all-ones row plus one, still zero. The negative bits of one product sit
  // in the low bits of the constant word, which are zero.
  assign rows_i = {negative_bits(~negative_q),
                   TWO_PRODUCTS | negative_bits(negative_i),
                   booth_rows(tap_q, ~negative_q, one_q, two_q),
                   booth_rows(tap_i, negative_i, one_i, two_i)};
  assign rows_q = {negative_bits(negative_i),
                   TWO_PRODUCTS | negative_bits(negative_q),
                   booth_rows(tap_q, negative_i, one_i, two_i),
                   booth_rows(tap_i, negative_q, one_q, two_q)};

  carry_save_tree #(
    .ROWS  (18),
    .WIDTH (32)
  ) u_tree_i (
    .rows  (rows_i),
    .sum   (tree_sum_i),
    .carry (tree_carry_i)
  );

  carry_save_tree #(
    .ROWS  (18),
    .WIDTH (32)
  ) u_tree_q (
    .rows  (rows_q),
    .sum   (tree_sum_q),
    .carry (tree_carry_q)
  );

  always_ff @(posedge clk) begin
    sum_i   <= tree_sum_i;
    carry_i <= tree_carry_i;
    sum_q   <= tree_sum_q;
    carry_q <= tree_carry_q;
  end

  // STAGE 2
  // Carry-select add of the two words, each half no wider than 17 bits.
  function automatic logic [31:0] carry_select(input logic [31:0] a, input logic [31:0] b);
    logic [16:0] low;
    logic [15:0] high;
    logic [15:0] high_plus_one;
    low           = {1'b0, a[15:0]} + {1'b0, b[15:0]};
    high          = a[31:16] + b[31:16];
    high_plus_one = a[31:16] + b[31:16] + 16'd1;
    carry_select  = {low[16] ? high_plus_one : high, low[15:0]};
  endfunction

  always_ff @(posedge clk) begin
    product_i <= carry_select(sum_i, carry_i);
    product_q <= carry_select(sum_q, carry_q);
  end

endmodule
