// ============================================================================
// r8_stage_tb.sv - unit testbench for the radix-8 stage
// ============================================================================
module r8_stage_tb;

  import ntt_pkg::*;

  localparam int RANDOM_COUNT = 20000;
  localparam int GAP_COUNT    = 2000;
  localparam int CORNER_COUNT = 18;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [511:0] x;
  logic [2:0]   c;
  logic         out_valid;
  logic [63:0]  y;

  r8_stage dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .x         (x),
    .c         (c),
    .out_valid (out_valid),
    .y         (y)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================
  logic [63:0] power [50];
  logic [63:0] corner [CORNER_COUNT];

  function automatic logic [63:0] multiply_mod(logic [63:0] left, logic [63:0] right);
    logic [127:0] full;
    full = {64'b0, left} * {64'b0, right};
    return 64'(full % {64'b0, P});
  endfunction

  // Sum over a of x[a] * 2^(24 * a * c) mod p
  function automatic logic [63:0] reference(logic [511:0] operand, logic [2:0] column);
    logic [127:0] total;
    total = '0;
    for (int k = 0; k < 8; k++) begin
      total = total + {64'b0, multiply_mod(operand[64*k+:64], power[k * int'(column)])};
    end
    return 64'(total % {64'b0, P});
  endfunction

  initial begin
    power[0] = 64'd1;
    for (int e = 1; e < 50; e++) begin
      power[e] = multiply_mod(power[e-1], 64'h0000_0000_0100_0000);
    end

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
    corner[14] = 64'hFFFF_FF00_0000_0000;
    corner[15] = P - 64'd2;
    corner[16] = 64'hFFFF_FFFF_FFFF_FFFE;
    corner[17] = 64'h0000_0000_00FF_FFFF;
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
      expected.push_back(reference(x, c));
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
        if (y !== want) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("ERROR cycle %0d: y %h, expected %h", cycle, y, want);
          end
        end
        if (cycle - start != R8_LATENCY) begin
          errors <= errors + 1;
          $display("ERROR cycle %0d: latency %0d, expected %0d", cycle, cycle - start, R8_LATENCY);
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic logic [63:0] random_element();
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

  function automatic logic [511:0] random_operands();
    logic [511:0] value;
    for (int k = 0; k < 8; k++) begin
      value[64*k+:64] = random_element();
    end
    return value;
  endfunction

  task automatic issue(logic [511:0] operands, logic [2:0] column);
    @(negedge clk);
    in_valid = 1'b1;
    x = operands;
    c = column;
  endtask

  task automatic idle(int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      in_valid = 1'b0;
      x = 'x;
      c = 'x;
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
    x = 'x;
    c = 'x;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;

    // Every element equal to one corner value, every column. All ones
    // wraps the 192-bit sum several times.
    for (int i = 0; i < CORNER_COUNT; i++) begin
      for (int column = 0; column < 8; column++) begin
        issue({8{corner[i]}}, 3'(column));
      end
    end

    // Mixed corner values
    for (int k = 0; k < 2000; k++) begin
      logic [511:0] operands;
      for (int j = 0; j < 8; j++) begin
        operands[64*j+:64] = corner[$urandom_range(CORNER_COUNT - 1)];
      end
      issue(operands, 3'($urandom_range(7)));
    end

    // Random operands at full rate
    for (int k = 0; k < RANDOM_COUNT; k++) begin
      issue(random_operands(), 3'($urandom_range(7)));
    end

    // Random operands with gaps
    for (int k = 0; k < GAP_COUNT; k++) begin
      idle($urandom_range(3));
      issue(random_operands(), 3'($urandom_range(7)));
    end

    idle(R8_LATENCY + 4);

    if (expected.size() != 0) begin
      errors = errors + 1;
      $display("ERROR: %0d results missing", expected.size());
    end
    if (errors != 0) begin
      $fatal(1, "r8_stage_tb FAILED: %0d errors in %0d results", errors, checked);
    end
    $display("r8_stage_tb PASSED: %0d results (latency %0d)", checked, R8_LATENCY);
    $finish;
  end

endmodule
