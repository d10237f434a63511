// Wallace reduction of a set of words to a sum word and a carry word.
module carry_save_tree #(
  parameter int ROWS  = 33,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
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
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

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

  assign sum   = g_level[LEVELS].word[0];
  assign carry = g_level[LEVELS].word[1];

endmodule
