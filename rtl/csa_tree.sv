// ============================================================================
// csa_tree.sv - carry-save adder tree of full-adder rows
// ============================================================================
module csa_tree #(
  parameter int OPERANDS = 8,
  parameter int RESULTS  = 2,
  parameter int WIDTH    = 64,
  parameter bit WRAP     = 1'b0
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [RESULTS-1:0][WIDTH-1:0]  result
);

  // Level sizes
  function automatic int reduced(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int count_at(int level);
    int count;
    count = OPERANDS;
    for (int l = 0; l < level; l++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_total();
    int count;
    int levels;
    count = OPERANDS;
    levels = 0;
    while (count > RESULTS) begin
      count = reduced(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_total();

  // Full-adder levels
  // With WRAP the carry out of the top bit re-enters at bit 0, so the
  // result pair is congruent to the operand sum modulo 2^WIDTH - 1.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = count_at(l);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (l == 0) begin : g_input
      assign row = operand;
    end else begin : g_adders
      localparam int ABOVE  = count_at(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;

        assign x = g_level[l-1].row[3*g];
        assign y = g_level[l-1].row[3*g+1];
        assign z = g_level[l-1].row[3*g+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign row[2*g] = x ^ y ^ z;

        if (WRAP) begin : g_wrap
          assign row[2*g+1] = {majority[WIDTH-2:0], majority[WIDTH-1]};
        end else begin : g_plain
          assign row[2*g+1] = {majority[WIDTH-2:0], 1'b0};
        end
      end

      for (genvar k = 3 * GROUPS; k < ABOVE; k++) begin : g_pass
        assign row[k-GROUPS] = g_level[l-1].row[k];
      end
    end
  end

  for (genvar k = 0; k < RESULTS; k++) begin : g_result
    if (k < count_at(LEVELS)) begin : g_used
      assign result[k] = g_level[LEVELS].row[k];
    end else begin : g_empty
      assign result[k] = '0;
    end
  end

endmodule
