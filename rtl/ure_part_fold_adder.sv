// Carry-save fold of pending lengths

module ure_part_fold_adder #(
  parameter int COUNT = 8
) (
  input  logic [47:0]            base,
  input  logic [COUNT-1:0][15:0] lengths,
  output logic [48:0]            sum
);

  localparam int ROWS = COUNT + 1;

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = ROWS;
    levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Each level holds the rows left after one step of 3:2 compression. The sum
  // stays below 2^49, so no row needs more than 49 bits.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS_HERE = rows_at(level);

    logic [ROWS_HERE-1:0][48:0] rows;

    if (level == 0) begin : g_load
      // Load the operands
      assign rows[0] = {1'b0, base};
      for (genvar operand = 0; operand < COUNT; operand++) begin : g_operand
        assign rows[operand+1] = {33'd0, lengths[operand]};
      end
    end else begin : g_reduce
      // Compress groups of three rows, pass the rest
      localparam int GROUPS = rows_at(level - 1) / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_compress
        logic [48:0] first;
        logic [48:0] second;
        logic [48:0] third;

        assign first = g_level[level-1].rows[3*group];
        assign second = g_level[level-1].rows[3*group+1];
        assign third = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = {((first[47:0] & second[47:0]) | (first[47:0] & third[47:0]) | (second[47:0] & third[47:0])), 1'b0};
      end

      for (genvar rest = 2 * GROUPS; rest < ROWS_HERE; rest++) begin : g_pass
        assign rows[rest] = g_level[level-1].rows[rest+GROUPS];
      end
    end
  end

  // Resolve the last two rows
  ure_part_prefix_adder #(
    .WIDTH (49)
  ) u_adder (
    .left  (g_level[LEVELS].rows[0]),
    .right (g_level[LEVELS].rows[1]),
    .sum   (sum)
  );

endmodule
