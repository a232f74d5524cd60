// ============================================================================
// gl_fold.sv - fold a 192-bit carry-save pair modulo p
// ============================================================================
module gl_fold #(
  parameter logic [63:0] OFFSET = 64'd0
) (
  input  logic [191:0] sum,
  input  logic [191:0] carry,
  output logic [67:0]  folded_sum,
  output logic [67:0]  folded_carry
);

  import ntt_pkg::P;

  // Each vector v with 32-bit chunks w0..w5 is folded with 2^64 = 2^32 - 1
  // and 2^96 = -1 into {w1,w0} + {w2,w5} - {w4,w2} - {w5,w3}. The two
  // subtrahends are taken as one's complements, and the 2 * (2^64 - 1)
  // that this adds to every vector is removed by FOLD_CONSTANT.
  localparam logic [63:0] VECTOR_CONSTANT = 64'hFFFF_FFFD_0000_0005;

  function automatic logic [63:0] add_mod(logic [63:0] left, logic [63:0] right);
    logic [64:0] total;
    total = {1'b0, left} + {1'b0, right};
    if (total >= {1'b0, P}) begin
      total = total - {1'b0, P};
    end
    return total[63:0];
  endfunction

  localparam logic [63:0] FOLD_CONSTANT = add_mod(add_mod(VECTOR_CONSTANT, VECTOR_CONSTANT), OFFSET);

  function automatic logic [3:0][63:0] fold_words(logic [191:0] v);
    logic [3:0][63:0] words;
    words[0] = {v[63:32], v[31:0]};
    words[1] = {v[95:64], v[191:160]};
    words[2] = ~{v[159:128], v[95:64]};
    words[3] = ~{v[191:160], v[127:96]};
    return words;
  endfunction

  logic [8:0][67:0] operand;
  logic [1:0][67:0] result;
  logic [3:0][63:0] sum_words;
  logic [3:0][63:0] carry_words;

  assign sum_words = fold_words(sum);
  assign carry_words = fold_words(carry);

  for (genvar k = 0; k < 4; k++) begin : g_words
    assign operand[k] = {4'b0, sum_words[k]};
    assign operand[k+4] = {4'b0, carry_words[k]};
  end
  assign operand[8] = {4'b0, FOLD_CONSTANT};

  // Nine operands below 2^64 never carry past bit 67
  csa_tree #(
    .OPERANDS (9),
    .RESULTS  (2),
    .WIDTH    (68),
    .WRAP     (1'b0)
  ) u_tree (
    .operand (operand),
    .result  (result)
  );

  assign folded_sum = result[0];
  assign folded_carry = result[1];

endmodule
