// ============================================================================
// pow8_shift.sv - multiply by 8^(b*c) as a 192-bit rotation
// ============================================================================
module pow8_shift (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] y,
  input  logic [2:0]  b,
  input  logic [2:0]  c,
  output logic        out_valid,
  output logic [63:0] z
);

  // ==========================================================================
  // Rotation by 3bc within 192 bits
  // ==========================================================================
  // The first five stages move the word at most 93 bits, so they are plain
  // shifts. Only the last stage, by 96, wraps.
  logic [5:0]   count;
  logic [5:0][191:0] stage;
  logic [191:0] rotated;

  assign count = {3'b0, b} * {3'b0, c};
  assign stage[0] = {128'b0, y};

  for (genvar k = 0; k < 5; k++) begin : g_shift
    assign stage[k+1] = count[k] ? stage[k] << (3 << k) : stage[k];
  end

  assign rotated = count[5] ? {stage[5][95:0], stage[5][191:96]} : stage[5];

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
    .sum          (rotated),
    .carry        (192'd0),
    .folded_sum   (folded_sum),
    .folded_carry (folded_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid_q <= 1'b0;
    end else begin
      fold_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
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
    .result    (z)
  );

endmodule
