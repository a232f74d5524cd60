// ============================================================================
// clock_reset.sv - root clocks, reset synchronizers and clock gates
// ============================================================================
module clock_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       tclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic [5:0] part_gate,
  input  logic       spine_gate,

  output logic       clk_root,
  output logic       pclk_root,
  output logic       clk_rst_n,
  output logic       pclk_rst_n,
  output logic [5:0] part_rst_n,
  output logic [5:0] part_clk,
  output logic       spine_clk
);

  // ==========================================================================
  // Root clocks
  // ==========================================================================

  clock_mux u_clk_mux (
    .clk_func    (clk),
    .clk_test    (tclk),
    .select_test (test_mode),
    .clk_out     (clk_root)
  );

  clock_mux u_pclk_mux (
    .clk_func    (pclk),
    .clk_test    (tclk),
    .select_test (test_mode),
    .clk_out     (pclk_root)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic clk_rst_sync_n;
  logic pclk_rst_sync_n;

  reset_sync u_clk_reset_sync (
    .clk          (clk_root),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (clk_rst_sync_n)
  );

  reset_sync u_pclk_reset_sync (
    .clk          (pclk_root),
    .reset_n      (presetn),
    .test_mode    (test_mode),
    .reset_sync_n (pclk_rst_sync_n)
  );

  // Ordinary flops align assertion to the clock too; only their outputs
  // reach logic and gate enables
  always_ff @(posedge clk_root) begin
    clk_rst_n <= clk_rst_sync_n;
  end

  always_ff @(posedge pclk_root) begin
    pclk_rst_n <= pclk_rst_sync_n;
  end

  // One flop per partition, placed beside its port edge
  always_ff @(posedge clk_root) begin
    part_rst_n <= {6{clk_rst_n}};
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Reset opens every gate, so the logic behind it sees edges while reset
  // is asserted. The gates stay open for eight cycles after the release,
  // so that a partition's own reset pipeline is not frozen behind a gate
  // that closes in the cycle its reset port rises.
  logic [7:0] reset_tail;
  logic       reset_open;
  logic [5:0] part_enable;
  logic       spine_enable;

  always_ff @(posedge clk_root) begin
    reset_tail <= {reset_tail[6:0], clk_rst_n};
  end

  assign reset_open   = !(clk_rst_n & (&reset_tail));
  assign part_enable  = part_gate | {6{reset_open}};
  assign spine_enable = spine_gate | reset_open;

  for (genvar i = 0; i < 6; i++) begin : g_part_gate
    clock_gate u_gate (
      .clk         (clk_root),
      .enable      (part_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (part_clk[i])
    );
  end

  clock_gate u_spine_gate (
    .clk         (clk_root),
    .enable      (spine_enable),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

endmodule
