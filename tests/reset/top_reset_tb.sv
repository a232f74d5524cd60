// ============================================================================
// top_reset_tb.sv - control outputs known after reset
// ============================================================================
`timescale 1ns/1ps
module top_reset_tb;

  localparam real CLK_PERIOD   = 0.714;
  localparam real PCLK_PERIOD  = 10.0;
  localparam int  RST_CYCLES   = 32;
  localparam int  PRST_CYCLES  = 8;
  localparam int  WATCH_CYCLES = 400;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [383:0] out_data;
  logic         in_credit;
  logic         out_valid;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [7:0]   scan_out;

  int unsigned  errors = 0;
  int unsigned  clk_checks = 0;
  int unsigned  pclk_checks = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Every input idle, as after power-up
  ntt_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .tclk        (1'b0),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .in_data     ('0),
    .in_valid    (1'b0),
    .in_credit   (in_credit),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_credit  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_pprot   ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Resets at their minimum length from the start
  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
  end

  initial begin
    repeat (PRST_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 4) presetn = 1'b1;
  end

  // clk-side control outputs
  always @(posedge clk) begin
    if (rst_n) begin
      clk_checks++;
      if ($isunknown({in_credit, out_valid})) begin
        errors++;
        $display("ERROR at %0t: in_credit %b out_valid %b", $realtime, in_credit, out_valid);
      end
    end
  end

  // pclk-side control outputs
  always @(posedge pclk) begin
    if (presetn) begin
      pclk_checks++;
      if ($isunknown({apb_pready, apb_pslverr, irq})) begin
        errors++;
        $display("ERROR at %0t: pready %b pslverr %b irq %b", $realtime, apb_pready, apb_pslverr, irq);
      end
    end
  end

  initial begin
    wait (rst_n && presetn);
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("checked %0d clk and %0d pclk edges after reset", clk_checks, pclk_checks);
    if (errors == 0 && clk_checks > 0 && pclk_checks > 0) begin
      $display("top_reset_tb PASSED");
    end else begin
      $display("top_reset_tb FAILED with %0d errors", errors);
    end
    $finish;
  end

endmodule
