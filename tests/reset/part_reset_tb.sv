// ============================================================================
// part_reset_tb.sv - partition control outputs known after reset
// ============================================================================
`timescale 1ns/1ps
module part_reset_tb;

  localparam real CLK_PERIOD   = 0.714;
  localparam int  RST_CYCLES   = 16;
  localparam int  WATCH_CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   egr_valid;
  logic [383:0] egr_data;
  logic         sts_slot_free;
  logic         sts_col_done;
  logic         sts_idle;
  logic         bist_done;
  logic [9:0]   bist_fail;
  logic [3:0]   scan_out;

  int unsigned  errors = 0;
  int unsigned  checks = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Every input idle; the spine drives rst_n synchronously
  ntt_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     ('0),
    .ing_first     ('0),
    .ing_bank      (1'b0),
    .ing_row       ('0),
    .ing_data      ('0),
    .egr_req       ('0),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .twd_we        (1'b0),
    .twd_bank      (1'b0),
    .twd_addr      ('0),
    .twd_data      ('0),
    .sts_slot_free (sts_slot_free),
    .sts_col_done  (sts_col_done),
    .sts_idle      (sts_idle),
    .bist_sel      (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      checks++;
      if ($isunknown({egr_valid, sts_slot_free, sts_col_done, sts_idle, bist_done, bist_fail})) begin
        errors++;
        $display("ERROR at %0t: egr_valid %b sts %b%b%b bist_done %b bist_fail %b", $realtime,
                 egr_valid, sts_slot_free, sts_col_done, sts_idle, bist_done, bist_fail);
      end
    end
  end

  initial begin
    wait (rst_n);
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("checked %0d clk edges after reset", checks);
    if (errors == 0 && checks > 0) begin
      $display("part_reset_tb PASSED");
    end else begin
      $display("part_reset_tb FAILED with %0d errors", errors);
    end
    $finish;
  end

endmodule
