// ============================================================================
// fakeregfile_64x64.sv - simulation model of the 64x64 register file
// ============================================================================
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Read port, holds its last word while disabled
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      assert (!$isunknown(raddr_in))
        else $error("fakeregfile_64x64: unknown read address while enabled");
      rdata_out <= memory[raddr_in];
    end
  end

  // Write port, masked per bit; a read of the same word in the same cycle sees the old word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      assert (!$isunknown(waddr_in))
        else $error("fakeregfile_64x64: unknown write address while enabled");
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
