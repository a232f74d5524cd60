// ============================================================================
// reset_sync.sv - reset synchronizer with asynchronous assert
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic clear_n;
  logic stage;

  // Scan controls reset through the chains, so test mode blocks the clear
  assign clear_n = reset_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage        <= 1'b0;
      reset_sync_n <= 1'b0;
    end else begin
      stage        <= 1'b1;
      reset_sync_n <= stage;
    end
  end

endmodule
