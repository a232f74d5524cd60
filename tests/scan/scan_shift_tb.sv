// ============================================================================
// scan_shift_tb.sv - shift a pattern through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      MAX_CHAINS = 8;
  localparam realtime PERIOD     = 10ns;
  localparam int      EXTRA_BITS = 64;

  logic                  tclk = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  // ==========================================================================
  // Level under test, in shift: test clock on the roots, every gate open
  // ==========================================================================

`ifdef SCAN_TOP
  ntt_top dut (
    .clk         (1'b0),
    .pclk        (1'b0),
    .tclk        (tclk),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .in_data     ('0),
    .in_valid    (1'b0),
    .out_credit  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_pprot   ('0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );
`else
  ntt_part dut (
    .clk        (tclk),
    .rst_n      (1'b1),
    .ing_valid  ('0),
    .ing_first  ('0),
    .ing_bank   (1'b0),
    .ing_row    ('0),
    .ing_data   ('0),
    .egr_req    ('0),
    .twd_we     (1'b0),
    .twd_bank   (1'b0),
    .twd_addr   ('0),
    .twd_data   ('0),
    .bist_sel   (1'b0),
    .bist_start (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  assign scan_out[7:4] = '0;
`endif

  // ==========================================================================
  // Pattern source and check
  // ==========================================================================

  // One 31-bit LFSR feeds each chain, and a copy started exactly one chain
  // length later predicts what must leave it.
  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  int          chains;
  int          length   [MAX_CHAINS];
  int          invert   [MAX_CHAINS];
  logic [30:0] source   [MAX_CHAINS];
  logic [30:0] expected [MAX_CHAINS];
  int          checked  [MAX_CHAINS];
  int          errors   [MAX_CHAINS];

  initial begin
    int steps;
    int seed;
    int failed;
    logic bit_out;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $fatal(1, "FAIL no valid +chains given");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    steps = 0;
    for (int k = 0; k < chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "FAIL no valid +length%0d given", k);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $fatal(1, "FAIL no +invert%0d given", k);
      end
      source[k]   = 31'(seed * 7919 + k * 104729 + 1);
      expected[k] = source[k];
      checked[k]  = 0;
      errors[k]   = 0;
      if (2 * length[k] + EXTRA_BITS > steps) begin
        steps = 2 * length[k] + EXTRA_BITS;
      end
    end

    // Sample late in the low phase, then drive the next bit; the bit driven
    // in step t leaves a chain of n flops in step t + n.
    for (int step = 0; step < steps; step++) begin
      for (int k = 0; k < chains; k++) begin
        if (step >= length[k] && step < 2 * length[k] + EXTRA_BITS) begin
          bit_out = expected[k][30] ^ invert[k][0];
          if (scan_out[k] !== bit_out) begin
            if (errors[k] < 5) begin
              $display("chain %0d: step %0d scan_out %b, expected %b", k, step, scan_out[k], bit_out);
            end
            errors[k]++;
          end
          checked[k]++;
          expected[k] = lfsr_step(expected[k]);
        end
        scan_in[k] = source[k][30];
        source[k]  = lfsr_step(source[k]);
      end
      #(PERIOD / 4) tclk = 1'b1;
      #(PERIOD / 2) tclk = 1'b0;
      #(PERIOD / 4);
    end

    failed = 0;
    for (int k = 0; k < chains; k++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", k, length[k], checked[k], errors[k]);
      failed += (errors[k] != 0);
    end
    if (failed != 0) begin
      $fatal(1, "FAIL %0d of %0d chains", failed, chains);
    end
    $display("PASS %0d chains shifted", chains);
    $finish;
  end

endmodule
