// ============================================================================
// macro_binds.sv - probes bound into the macro models
// ============================================================================
bind fakeram_256x128 macro_probe #(.WORDS(256)) u_probe (
  .read_clk  (clk),
  .read      (ce_in & ~we_in),
  .write_clk (clk),
  .write     (ce_in & we_in)
);

bind fakeram_256x64 macro_probe #(.WORDS(256)) u_probe (
  .read_clk  (clk),
  .read      (ce_in & ~we_in),
  .write_clk (clk),
  .write     (ce_in & we_in)
);

bind fakeregfile_64x64 macro_probe #(.WORDS(64)) u_probe (
  .read_clk  (rclk),
  .read      (ren_in),
  .write_clk (wclk),
  .write     (wen_in)
);
