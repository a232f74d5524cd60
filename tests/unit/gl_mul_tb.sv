// ============================================================================
// gl_mul_tb.sv - unit testbench for the modular multiplier
// ============================================================================
module gl_mul_tb;

  import ntt_pkg::*;

  localparam int RANDOM_COUNT = 20000;
  localparam int GAP_COUNT    = 2000;
  localparam int CORNER_COUNT = 18;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [63:0] a;
  logic [63:0] b;
  logic        out_valid;
  logic [63:0] product;

  gl_mul dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .out_valid (out_valid),
    .product   (product)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================
  function automatic logic [63:0] multiply_mod(logic [63:0] left, logic [63:0] right);
    logic [127:0] full;
    full = {64'b0, left} * {64'b0, right};
    return 64'(full % {64'b0, P});
  endfunction

  logic [63:0] corner [CORNER_COUNT];

  initial begin
    corner[0] = 64'd0;
    corner[1] = 64'd1;
    corner[2] = P - 64'd1;
    corner[3] = P;
    corner[4] = P + 64'd1;
    corner[5] = 64'h0000_0001_0000_0000;
    corner[6] = 64'h0000_0000_FFFF_FFFF;
    corner[7] = 64'hFFFF_FFFF_FFFF_FFFF;
    corner[8] = 64'h8000_0000_0000_0000;
    corner[9] = 64'hFFFF_FFFF_0000_0000;
    corner[10] = 64'hFFFF_FFFE_FFFF_FFFF;
    corner[11] = 64'h7FFF_FFFF_FFFF_FFFF;
    corner[12] = 64'h5555_5555_5555_5555;
    corner[13] = 64'hAAAA_AAAA_AAAA_AAAA;
    corner[14] = 64'd2;
    corner[15] = P - 64'd2;
    corner[16] = 64'hFFFF_FFFF_FFFF_FFFE;
    corner[17] = 64'h0000_0000_8000_0000;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  logic [63:0] expected [$];
  int          issued_cycle [$];
  int          cycle;
  int          errors;
  int          checked;
  logic        in_reset;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (in_valid === 1'b1 && rst_n === 1'b1) begin
      expected.push_back(multiply_mod(a, b));
      issued_cycle.push_back(cycle);
    end

    if (!in_reset && out_valid !== 1'b0 && out_valid !== 1'b1) begin
      errors <= errors + 1;
      $display("ERROR cycle %0d: out_valid is unknown", cycle);
    end

    if (out_valid === 1'b1) begin
      if (expected.size() == 0) begin
        errors <= errors + 1;
        $display("ERROR cycle %0d: result without an input", cycle);
      end else begin
        automatic logic [63:0] want = expected.pop_front();
        automatic int          start = issued_cycle.pop_front();

        checked <= checked + 1;
        if (product !== want) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("ERROR cycle %0d: product %h, expected %h", cycle, product, want);
          end
        end
        if (cycle - start != GL_MUL_LATENCY) begin
          errors <= errors + 1;
          $display("ERROR cycle %0d: latency %0d, expected %0d", cycle, cycle - start, GL_MUL_LATENCY);
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic logic [63:0] random_operand();
    logic [63:0] value;
    value = {$urandom(), $urandom()};
    case ($urandom_range(9))
      0: value = P + 64'($urandom_range(255)) - 64'd128;
      1: value = 64'hFFFF_FFFF_FFFF_FFFF - 64'($urandom_range(255));
      2: value = corner[$urandom_range(CORNER_COUNT - 1)];
      3: value = value & {$urandom(), $urandom()} & {$urandom(), $urandom()};
      4: value = value | {$urandom(), $urandom()} | {$urandom(), $urandom()};
      default: value = value;
    endcase
    return value;
  endfunction

  task automatic issue(logic [63:0] left, logic [63:0] right);
    @(negedge clk);
    in_valid = 1'b1;
    a = left;
    b = right;
    for (int k = 1; k < MUL_CYCLES; k++) begin
      @(negedge clk);
      in_valid = 1'b0;
      a = 'x;
      b = 'x;
    end
  endtask

  task automatic idle(int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      in_valid = 1'b0;
      a = 'x;
      b = 'x;
    end
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    checked = 0;
    in_reset = 1'b1;
    rst_n = 1'b0;
    in_valid = 1'b0;
    a = 'x;
    b = 'x;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;

    // Corner pairs
    for (int i = 0; i < CORNER_COUNT; i++) begin
      for (int j = 0; j < CORNER_COUNT; j++) begin
        issue(corner[i], corner[j]);
      end
    end

    // Random operands at full rate
    for (int k = 0; k < RANDOM_COUNT; k++) begin
      issue(random_operand(), random_operand());
    end

    // Random operands with gaps
    for (int k = 0; k < GAP_COUNT; k++) begin
      idle($urandom_range(3));
      issue(random_operand(), random_operand());
    end

    idle(GL_MUL_LATENCY + 4);

    if (expected.size() != 0) begin
      errors = errors + 1;
      $display("ERROR: %0d results missing", expected.size());
    end
    if (errors != 0) begin
      $fatal(1, "gl_mul_tb FAILED: %0d errors in %0d results (MUL_WIDTH %0d)", errors, checked, MUL_WIDTH);
    end
    $display("gl_mul_tb PASSED: %0d results (MUL_WIDTH %0d, latency %0d)", checked, MUL_WIDTH, GL_MUL_LATENCY);
    $finish;
  end

endmodule
