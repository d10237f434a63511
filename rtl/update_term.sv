// Update term of one product, the value scaled by 2**-shift and rounded to nearest with halves away from zero.
module update_term (
  input  logic [15:0] x,
  input  logic [4:0]  shift,
  input  logic        zero,       // error component is zero
  input  logic        invert,     // term is negated
  output logic [15:0] bits,       // the term is bits + carry
  output logic        carry
);

  // ROUNDING
  // Adding the bit below the cut rounds halves up. A negative value rounds
  // a half down instead, so that the term of -x is exactly minus the term of
  // x and the rounding adds no bias to either sign of the error.
  logic [15:0] shifted;
  logic [31:0] extended;
  logic [31:0] below_mask;
  logic        half;
  logic        below;
  logic        round_up;

  assign shifted    = $signed(x) >>> shift;
  assign extended   = {{16{x[15]}}, x};
  assign below_mask = ((32'd1 << shift) - 32'd1) >> 1;
  assign half       = (shift != 5'd0) && extended[shift - 5'd1];
  assign below      = |(extended & below_mask);
  assign round_up   = half && (!x[15] || below);

  // NEGATION
  // -(a + r) is ~a + (1 - r), so a negated term keeps one carry.
  assign bits  = zero ? 16'd0 : (shifted ^ {16{invert}});
  assign carry = !zero && (invert ^ round_up);

endmodule
