// Complex multiplier for a tap and a reference, 16-bit I and Q each, in carry-save form.
module complex_multiplier (
  input  logic                clk,
  input  logic signed [15:0]  tap_i,
  input  logic signed [15:0]  tap_q,
  input  logic signed [15:0]  ref_i,     // one cycle ahead of the tap
  input  logic signed [15:0]  ref_q,
  output logic [2:0][33:0]    words_i,   // carry-save real part, offset
  output logic [2:0][33:0]    words_q
);

  // Each real product of two signed 16-bit values is formed from the radix-4
  // Booth digits of the reference. Digit k selects 0, the tap or twice the
  // tap, inverted when negative, as an 18-bit row at bit 2k whose sign bit
  // is inverted. The rows and the +1 of each negative digit sum to the
  // product plus 2^17 * (4^8 - 1) / 3, so the words of one component, which
  // hold two products, sum to the component plus 2^18 * (4^8 - 1) / 3. The
  // words are unsigned and their sum stays below 2^34, so nothing wraps.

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
  logic [255:0]      partial_ii;   // tap_i * ref_i
  logic [255:0]      partial_qq;   // tap_q * -ref_q
  logic [255:0]      partial_iq;   // tap_i * ref_q
  logic [255:0]      partial_qi;   // tap_q * ref_i
  logic [17:0][33:0] rows_i;
  logic [17:0][33:0] rows_q;
  logic [2:0][33:0]  tree_i;
  logic [2:0][33:0]  tree_q;

  // DIGITS
  // The reference is recoded in the cycle before the tap arrives, to keep
  // the recoding out of the multiply stage.
  always_ff @(posedge clk) begin
    {negative_i, one_i, two_i} <= booth_digits(ref_i);
    {negative_q, one_q, two_q} <= booth_digits(ref_q);
  end

  // PARTIAL PRODUCTS
  // Real part tap_i * ref_i + tap_q * (-ref_q), imaginary part
  // tap_i * ref_q + tap_q * ref_i. The digits of -ref_q are those of ref_q
  // with the signs flipped, and a zero digit with a flipped sign gives an
  // all-ones row plus one, which is the same row as a plain zero digit.
  assign partial_ii = booth_rows(tap_i, negative_i, one_i, two_i);
  assign partial_qq = booth_rows(tap_q, ~negative_q, one_q, two_q);
  assign partial_iq = booth_rows(tap_i, negative_q, one_q, two_q);
  assign partial_qi = booth_rows(tap_q, negative_i, one_i, two_i);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rows_i[k]     = 34'(partial_ii[32*k +: 32]);
      rows_i[8 + k] = 34'(partial_qq[32*k +: 32]);
      rows_q[k]     = 34'(partial_iq[32*k +: 32]);
      rows_q[8 + k] = 34'(partial_qi[32*k +: 32]);
    end
    rows_i[16] = 34'(negative_bits(negative_i));
    rows_i[17] = 34'(negative_bits(~negative_q));
    rows_q[16] = 34'(negative_bits(negative_q));
    rows_q[17] = 34'(negative_bits(negative_i));
  end

  // REDUCTION
  // Five levels of the tree here, the rest with the accumulator.
  carry_save_tree #(
    .ROWS    (18),
    .WIDTH   (34),
    .OUTPUTS (3)
  ) u_tree_i (
    .rows  (rows_i),
    .words (tree_i)
  );

  carry_save_tree #(
    .ROWS    (18),
    .WIDTH   (34),
    .OUTPUTS (3)
  ) u_tree_q (
    .rows  (rows_q),
    .words (tree_q)
  );

  always_ff @(posedge clk) begin
    words_i <= tree_i;
    words_q <= tree_q;
  end

endmodule
