// ============================================================================
// r8_stage.sv - radix-8 butterfly output with power-of-two roots
// ============================================================================
module r8_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [511:0] x,
  input  logic [2:0]   c,
  output logic         out_valid,
  output logic [63:0]  y
);

  // Rotation by 24 * step within 192 bits
  function automatic logic [191:0] rotate(logic [63:0] value, logic [2:0] step);
    logic [191:0] wide;
    logic [191:0] turned;
    wide = {128'b0, value};
    case (step)
      3'd0: turned = wide;
      3'd1: turned = {wide[167:0], wide[191:168]};
      3'd2: turned = {wide[143:0], wide[191:144]};
      3'd3: turned = {wide[119:0], wide[191:120]};
      3'd4: turned = {wide[95:0], wide[191:96]};
      3'd5: turned = {wide[71:0], wide[191:72]};
      3'd6: turned = {wide[47:0], wide[191:48]};
      default: turned = {wide[23:0], wide[191:24]};
    endcase
    return turned;
  endfunction

  // ==========================================================================
  // Rotated terms and sum modulo 2^192 - 1
  // ==========================================================================
  logic [7:0][191:0] term;
  logic [1:0][191:0] total;
  logic              sum_valid_q;
  logic [191:0]      sum_q;
  logic [191:0]      carry_q;

  for (genvar k = 0; k < 8; k++) begin : g_term
    logic [2:0] step;

    assign step = 3'(k * c);
    assign term[k] = rotate(x[64*k+:64], step);
  end

  csa_tree #(
    .OPERANDS (8),
    .RESULTS  (2),
    .WIDTH    (192),
    .WRAP     (1'b1)
  ) u_tree (
    .operand (term),
    .result  (total)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_q <= total[0];
      carry_q <= total[1];
    end
  end

  // ==========================================================================
  // Fold and reduction
  // ==========================================================================
  logic [67:0] folded_sum;
  logic [67:0] folded_carry;
  logic        fold_valid_q;
  logic [67:0] fold_sum_q;
  logic [67:0] fold_carry_q;

  gl_fold #(
    .OFFSET (64'd0)
  ) u_fold (
    .sum          (sum_q),
    .carry        (carry_q),
    .folded_sum   (folded_sum),
    .folded_carry (folded_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid_q <= 1'b0;
    end else begin
      fold_valid_q <= sum_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q) begin
      fold_sum_q <= folded_sum;
      fold_carry_q <= folded_carry;
    end
  end

  gl_reduce u_reduce (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fold_valid_q),
    .sum       (fold_sum_q),
    .carry     (fold_carry_q),
    .out_valid (out_valid),
    .result    (y)
  );

endmodule
