// ============================================================================
// pow8_shift_tb.sv - unit testbench for the power-of-eight shifter
// ============================================================================
module pow8_shift_tb;

  import ntt_pkg::*;

  localparam int RANDOM_COUNT = 20000;
  localparam int GAP_COUNT    = 2000;
  localparam int CORNER_COUNT = 18;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [63:0] y;
  logic [2:0]  b;
  logic [2:0]  c;
  logic        out_valid;
  logic [63:0] z;

  pow8_shift dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .y         (y),
    .b         (b),
    .c         (c),
    .out_valid (out_valid),
    .z         (z)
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

  initial begin
    power[0] = 64'd1;
    for (int e = 1; e < 50; e++) begin
      power[e] = multiply_mod(power[e-1], 64'd8);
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
    corner[14] = 64'hE000_0000_0000_0000;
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
      expected.push_back(multiply_mod(y, power[int'(b) * int'(c)]));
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
        if (z !== want) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("ERROR cycle %0d: z %h, expected %h", cycle, z, want);
          end
        end
        if (cycle - start != POW8_LATENCY) begin
          errors <= errors + 1;
          $display("ERROR cycle %0d: latency %0d, expected %0d", cycle, cycle - start, POW8_LATENCY);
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

  task automatic issue(logic [63:0] element, logic [2:0] row, logic [2:0] column);
    @(negedge clk);
    in_valid = 1'b1;
    y = element;
    b = row;
    c = column;
  endtask

  task automatic idle(int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      in_valid = 1'b0;
      y = 'x;
      b = 'x;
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
    y = 'x;
    b = 'x;
    c = 'x;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;

    // Every corner value at every shift
    for (int i = 0; i < CORNER_COUNT; i++) begin
      for (int shift = 0; shift < 64; shift++) begin
        issue(corner[i], 3'(shift / 8), 3'(shift % 8));
      end
    end

    // Random operands at full rate
    for (int k = 0; k < RANDOM_COUNT; k++) begin
      issue(random_element(), 3'($urandom_range(7)), 3'($urandom_range(7)));
    end

    // Random operands with gaps
    for (int k = 0; k < GAP_COUNT; k++) begin
      idle($urandom_range(3));
      issue(random_element(), 3'($urandom_range(7)), 3'($urandom_range(7)));
    end

    idle(POW8_LATENCY + 4);

    if (expected.size() != 0) begin
      errors = errors + 1;
      $display("ERROR: %0d results missing", expected.size());
    end
    if (errors != 0) begin
      $fatal(1, "pow8_shift_tb FAILED: %0d errors in %0d results", errors, checked);
    end
    $display("pow8_shift_tb PASSED: %0d results (latency %0d)", checked, POW8_LATENCY);
    $finish;
  end

endmodule
