module pnc_csa_tree #(
    parameter int WIDTH = 34,
    parameter int ROWS = 34,
    parameter int CUT = 5
) (
    input  logic                       clk,
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int level);
    int count = ROWS;
    for (int index = 0; index < level; index++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int tree_depth();
    int count = ROWS;
    int levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();
  localparam int CUT_ROWS = rows_after(CUT);

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];
  logic [WIDTH-1:0] cut_q [CUT_ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign tree[0][row] = rows[row];
  end

  // 3:2 levels
  // level CUT takes its rows from the cut register instead of the level above
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_after(level);
    localparam int GROUPS = IN / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [WIDTH-1:0] x, y, z;
      if (level == CUT) begin : g_cut
        assign x = cut_q[3 * group];
        assign y = cut_q[3 * group + 1];
        assign z = cut_q[3 * group + 2];
      end else begin : g_direct
        assign x = tree[level][3 * group];
        assign y = tree[level][3 * group + 1];
        assign z = tree[level][3 * group + 2];
      end
      assign tree[level + 1][2 * group] = x ^ y ^ z;
      assign tree[level + 1][2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (genvar rest = 0; rest < IN % 3; rest++) begin : g_pass
      if (level == CUT) begin : g_cut
        assign tree[level + 1][2 * GROUPS + rest] = cut_q[3 * GROUPS + rest];
      end else begin : g_direct
        assign tree[level + 1][2 * GROUPS + rest] = tree[level][3 * GROUPS + rest];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < CUT_ROWS; row++)
      cut_q[row] <= tree[CUT][row];
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
