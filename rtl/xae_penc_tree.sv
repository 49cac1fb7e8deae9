// ----------------------------------------------------------------------------
// xae_penc_tree.sv  Carry-save reduction of rows to two
// ----------------------------------------------------------------------------

module xae_penc_tree #(
  parameter int ROWS  = 8,
  parameter int WIDTH = 18
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  // Each level turns every three rows into two
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  function automatic int level_base(input int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++) begin
      base = base + rows_at(l);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES  = level_base(LEVELS) + 2;

  logic [WIDTH-1:0] node [NODES];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign node[r] = rows[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_BASE  = level_base(l);
    localparam int OUT_BASE = level_base(l + 1);
    localparam int IN_ROWS  = rows_at(l);
    localparam int GROUPS   = IN_ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = node[IN_BASE + 3 * g];
      assign b = node[IN_BASE + 3 * g + 1];
      assign c = node[IN_BASE + 3 * g + 2];

      assign node[OUT_BASE + 2 * g]     = a ^ b ^ c;
      assign node[OUT_BASE + 2 * g + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0])
                                           | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                           | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign node[OUT_BASE + 2 * GROUPS + r - 3 * GROUPS] = node[IN_BASE + r];
    end
  end

  assign sum_row   = node[level_base(LEVELS)];
  assign carry_row = node[level_base(LEVELS) + 1];

endmodule
