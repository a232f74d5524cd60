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
  logic first_n;

  // Scan controls reset through the chains, so test mode blocks the clear
  assign clear_n = reset_n | test_mode;

  // The kit's only flop with an asynchronous clear has an inverted output,
  // stored inverted: RESETN forces QN high and SETN forces it low. The first
  // stage clears to QN = 1 and the second, fed from that QN, sets to QN = 0,
  // so the chain needs no inverter between its stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (reset_sync_n)
  );

endmodule
