// Wallace reduction of a set of words to a smaller set with the same sum.
module carry_save_tree #(
  parameter int ROWS    = 33,
  parameter int WIDTH   = 32,
  parameter int OUTPUTS = 2        // reduce until no more than this many words are left
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] words
);

  // Each level adds its words three at a time and passes the rest on. The
  // sums wrap at WIDTH bits, so the carries out of the top bit are dropped.
  function automatic int level_rows(input int level);
    int count;
    count = ROWS;
    for (int index = 0; index < level; index++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > OUTPUTS && count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LEFT   = level_rows(LEVELS);

  // The reduction stops at two words, so fewer outputs would drop one.
  if (OUTPUTS < 2) begin : g_check
    $error("carry_save_tree: OUTPUTS must be at least 2");
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = level_rows(level);
    logic [COUNT-1:0][WIDTH-1:0] word;

    if (level == 0) begin : g_input
      assign word = rows;
    end else begin : g_reduce
      localparam int ABOVE  = level_rows(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a                = g_level[level-1].word[3*group];
        assign b                = g_level[level-1].word[3*group+1];
        assign c                = g_level[level-1].word[3*group+2];
        assign majority         = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign word[2*group]    = a ^ b ^ c;
        assign word[2*group+1]  = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign word[2*GROUPS+rest] = g_level[level-1].word[3*GROUPS+rest];
      end
    end
  end

  for (genvar index = 0; index < OUTPUTS; index++) begin : g_output
    if (index < LEFT) begin : g_word
      assign words[index] = g_level[LEVELS].word[index];
    end else begin : g_zero
      assign words[index] = '0;
    end
  end

endmodule
