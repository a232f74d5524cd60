// ============================================================================
// gl_mul.sv - Goldilocks modular multiplier
// ============================================================================
module gl_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic        out_valid,
  output logic [63:0] product
);

  import ntt_pkg::*;

  // Array size
  // Below 64 bits the array takes the high digits of b in the first cycle
  // and the low MUL_WIDTH / 2 digits in the second. The top digit is b[63]
  // alone, so the high pass has 33 - LOW_DIGITS rows.
  localparam int LOW_DIGITS  = (MUL_CYCLES == 1) ? 33 : MUL_WIDTH / 2;
  localparam int HIGH_DIGITS = 33 - LOW_DIGITS;
  localparam int ROWS        = (HIGH_DIGITS > LOW_DIGITS) ? HIGH_DIGITS : LOW_DIGITS;
  localparam int ROW_WIDTH   = 2 * ROWS + 66;
  localparam int SHIFT       = (MUL_CYCLES == 1) ? 0 : 2 * LOW_DIGITS;
  localparam int WIDTH       = SHIFT + ROW_WIDTH;
  localparam int GROUP_ROWS  = 9;
  localparam int GROUPS      = (ROWS + GROUP_ROWS - 1) / GROUP_ROWS;
  localparam int FEEDBACK    = (MUL_CYCLES == 1) ? 0 : 2;

  // Row bias
  // Every row is held as {~sign, 65-bit partial product}, which adds
  // 2^(65 + 2j) to row j. The fold subtracts the total again.
  function automatic logic [63:0] add_mod(logic [63:0] left, logic [63:0] right);
    logic [64:0] total;
    total = {1'b0, left} + {1'b0, right};
    if (total >= {1'b0, P}) begin
      total = total - {1'b0, P};
    end
    return total[63:0];
  endfunction

  function automatic logic [63:0] scale_mod(logic [63:0] value, int exponent);
    logic [63:0] scaled;
    scaled = value;
    for (int k = 0; k < exponent; k++) begin
      scaled = add_mod(scaled, scaled);
    end
    return scaled;
  endfunction

  function automatic logic [63:0] row_offset();
    logic [63:0] bias;
    bias = '0;
    for (int j = 0; j < ROWS; j++) begin
      bias = add_mod(bias, scale_mod(64'd1, 65 + 2 * j));
    end
    if (MUL_CYCLES != 1) begin
      bias = add_mod(bias, scale_mod(bias, SHIFT));
    end
    if (bias != '0) begin
      bias = P - bias;
    end
    return bias;
  endfunction

  localparam logic [63:0] OFFSET = row_offset();

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // b arrives late from the twiddle SRAM, so only the recoder sits in front
  // of its register.
  logic [32:0] one;
  logic [32:0] two;
  logic [32:0] negative;
  logic        input_valid_q;
  logic [63:0] a_q;
  logic [32:0] one_q;
  logic [31:0] two_q;
  logic [31:0] negative_q;

  booth_recoder u_recoder (
    .value    (b),
    .one      (one),
    .two      (two),
    .negative (negative)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_q <= a;
      one_q <= one;
      two_q <= two[31:0];
      negative_q <= negative[31:0];
    end
  end

  // ==========================================================================
  // Pass control
  // ==========================================================================
  logic                         tree_valid;
  logic                         low_pass;
  logic [ROWS-1:0]              row_one;
  logic [ROWS-1:0]              row_two;
  logic [ROWS-1:0]              row_negative;

  if (MUL_CYCLES == 1) begin : g_single
    assign tree_valid = input_valid_q;
    assign low_pass = 1'b0;
    assign row_one = one_q;
    assign row_two = {1'b0, two_q};
    assign row_negative = {1'b0, negative_q};
  end else begin : g_double
    logic        low_pass_q;
    logic [32:0] all_two;
    logic [32:0] all_negative;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_pass_q <= 1'b0;
      end else begin
        low_pass_q <= input_valid_q;
      end
    end

    // The array is busy for two cycles, so the caller spaces its inputs
    assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && input_valid_q));

    assign tree_valid = input_valid_q | low_pass_q;
    assign low_pass = low_pass_q;
    assign all_two = {1'b0, two_q};
    assign all_negative = {1'b0, negative_q};

    for (genvar j = 0; j < ROWS; j++) begin : g_row_select
      if (j < LOW_DIGITS && j < HIGH_DIGITS) begin : g_both
        assign row_one[j] = low_pass ? one_q[j] : one_q[LOW_DIGITS+j];
        assign row_two[j] = low_pass ? all_two[j] : all_two[LOW_DIGITS+j];
        assign row_negative[j] = low_pass ? all_negative[j] : all_negative[LOW_DIGITS+j];
      end else if (j < LOW_DIGITS) begin : g_low
        assign row_one[j] = low_pass & one_q[j];
        assign row_two[j] = low_pass & all_two[j];
        assign row_negative[j] = low_pass & all_negative[j];
      end else begin : g_high
        assign row_one[j] = ~low_pass & one_q[LOW_DIGITS+j];
        assign row_two[j] = ~low_pass & all_two[LOW_DIGITS+j];
        assign row_negative[j] = ~low_pass & all_negative[LOW_DIGITS+j];
      end
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================
  logic [ROWS-1:0][ROW_WIDTH-1:0] rows;

  for (genvar j = 0; j < ROWS; j++) begin : g_partial
    logic [64:0] magnitude;
    logic [64:0] partial;
    logic [65:0] biased;

    assign magnitude = ({1'b0, a_q} & {65{row_one[j]}}) | ({a_q, 1'b0} & {65{row_two[j]}});
    assign partial = magnitude ^ {65{row_negative[j]}};
    assign biased = {~row_negative[j], partial};

    // The +1 of a negated row rides in the two free bits below the next row
    if (j == 0) begin : g_first_row
      assign rows[j] = ROW_WIDTH'(biased);
    end else begin : g_next_row
      assign rows[j] = (ROW_WIDTH'(biased) << (2 * j)) | (ROW_WIDTH'(row_negative[j-1]) << (2 * j - 2));
    end
  end

  // ==========================================================================
  // First tree stage
  // ==========================================================================
  // Nine rows at a time reduce in four full-adder levels. Each group keeps
  // only its own span, which saves about a third of the stage registers.
  logic [2*GROUPS-1:0][ROW_WIDTH-1:0] group_vector;
  logic                               first_valid_q;
  logic                               first_low_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = GROUP_ROWS * g;
    localparam int COUNT = (ROWS - FIRST < GROUP_ROWS) ? ROWS - FIRST : GROUP_ROWS;
    localparam int BASE  = (g == 0) ? 0 : 2 * FIRST - 2;
    localparam int SPAN  = 2 * FIRST - BASE + 2 * COUNT + 65;

    logic [COUNT-1:0][SPAN-1:0] operand;
    logic [1:0][SPAN-1:0]       result;
    logic [1:0][SPAN-1:0]       result_q;

    for (genvar i = 0; i < COUNT; i++) begin : g_operand
      assign operand[i] = SPAN'(rows[FIRST+i] >> BASE);
    end

    csa_tree #(
      .OPERANDS (COUNT),
      .RESULTS  (2),
      .WIDTH    (SPAN),
      .WRAP     (1'b0)
    ) u_tree (
      .operand (operand),
      .result  (result)
    );

    always_ff @(posedge clk) begin
      if (tree_valid) begin
        result_q <= result;
      end
    end

    assign group_vector[2*g] = ROW_WIDTH'(result_q[0]) << BASE;
    assign group_vector[2*g+1] = ROW_WIDTH'(result_q[1]) << BASE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      first_low_q <= 1'b0;
    end else begin
      first_valid_q <= tree_valid;
      first_low_q <= tree_valid & low_pass;
    end
  end

  // ==========================================================================
  // Second tree stage
  // ==========================================================================
  logic [2*GROUPS+FEEDBACK-1:0][WIDTH-1:0] second_operand;
  logic [1:0][WIDTH-1:0]                   second;
  logic                                    second_valid_q;
  logic [1:0][WIDTH-1:0]                   second_q;

  for (genvar k = 0; k < 2 * GROUPS; k++) begin : g_second_operand
    assign second_operand[k] = WIDTH'(group_vector[k]);
  end

  // The high pass result waits in the stage register and joins the low
  // pass. The +1 of a negated last row fits below the shifted high pass.
  if (MUL_CYCLES != 1) begin : g_feedback
    logic [WIDTH-1:0] carry_in;

    // Only the low pass can negate the last row
    if (ROWS == LOW_DIGITS) begin : g_last_row
      logic last_negative_q;

      always_ff @(posedge clk) begin
        if (tree_valid) begin
          last_negative_q <= row_negative[ROWS-1];
        end
      end

      assign carry_in = WIDTH'(last_negative_q) << (2 * ROWS - 2);
    end else begin : g_no_last_row
      assign carry_in = '0;
    end

    assign second_operand[2*GROUPS] = ((second_q[0] << SHIFT) | carry_in) & {WIDTH{first_low_q}};
    assign second_operand[2*GROUPS+1] = (second_q[1] << SHIFT) & {WIDTH{first_low_q}};
  end

  csa_tree #(
    .OPERANDS (2 * GROUPS + FEEDBACK),
    .RESULTS  (2),
    .WIDTH    (WIDTH),
    .WRAP     (1'b0)
  ) u_second_tree (
    .operand (second_operand),
    .result  (second)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid_q <= 1'b0;
    end else if (MUL_CYCLES == 1) begin
      second_valid_q <= first_valid_q;
    end else begin
      second_valid_q <= first_low_q;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid_q) begin
      second_q <= second;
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
    .OFFSET (OFFSET)
  ) u_fold (
    .sum          (192'(second_q[0])),
    .carry        (192'(second_q[1])),
    .folded_sum   (folded_sum),
    .folded_carry (folded_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid_q <= 1'b0;
    end else begin
      fold_valid_q <= second_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid_q) begin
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
    .result    (product)
  );

endmodule
