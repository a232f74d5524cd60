// ============================================================================
// ntt_top.sv - NTT engine top, spine and six partitions
// ============================================================================
module ntt_top
  import spine_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         tclk,
  input  logic         rst_n,
  input  logic         presetn,

  input  logic [383:0] in_data,
  input  logic         in_valid,
  output logic         in_credit,
  output logic [383:0] out_data,
  output logic         out_valid,
  input  logic         out_credit,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       clk_root;
  logic       pclk_root;
  logic       clk_rst_n;
  logic       pclk_rst_n;
  logic [5:0] part_rst_n;
  logic [5:0] part_clk;
  logic       spine_clk;
  logic [5:0] part_gate;
  logic       spine_gate;

  clock_reset u_clock_reset (
    .clk        (clk),
    .pclk       (pclk),
    .tclk       (tclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .part_gate  (part_gate),
    .spine_gate (spine_gate),
    .clk_root   (clk_root),
    .pclk_root  (pclk_root),
    .clk_rst_n  (clk_rst_n),
    .pclk_rst_n (pclk_rst_n),
    .part_rst_n (part_rst_n),
    .part_clk   (part_clk),
    .spine_clk  (spine_clk)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic             start_request;
  logic             start_bist;
  logic             start_ack;
  logic             start_reject;
  logic [5:0]       cfg_part_enable;
  logic [2:0]       cfg_passes;
  logic [3:0][63:0] cfg_root;
  logic [3:0][18:0] cfg_rows;
  logic [3:0][22:0] cfg_repeat;
  logic             in_reset;
  logic             job_busy;
  logic             job_done;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_pass;
  logic             engine_idle;
  logic [5:0][9:0]  bist_result;

  apb_regs u_apb_regs (
    .pclk            (pclk_root),
    .presetn         (pclk_rst_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .irq             (irq),
    .start_request   (start_request),
    .start_bist      (start_bist),
    .start_ack       (start_ack),
    .start_reject    (start_reject),
    .cfg_part_enable (cfg_part_enable),
    .cfg_passes      (cfg_passes),
    .cfg_root        (cfg_root),
    .cfg_rows        (cfg_rows),
    .cfg_repeat      (cfg_repeat),
    .clk_in_reset    (in_reset),
    .job_busy        (job_busy),
    .job_done        (job_done),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .engine_idle     (engine_idle),
    .bist_result     (bist_result)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic             job_active;
  logic             link_open;
  logic [2:0]       part_count;
  logic [3:0][63:0] roots;
  column_t          credit_current;
  column_t          credit_following;
  logic             credit_step;
  column_t          deal_current;
  column_t          deal_following;
  logic             deal_step;
  column_t          egress_current;
  column_t          egress_following;
  logic             egress_step;
  column_t          twiddle_current;
  logic             twiddle_step;
  logic             credits_idle;
  logic             egress_idle;
  logic             job_finished;
  logic [5:0]       input_pending;
  logic [5:0]       twd_active;
  logic [5:0]       slot_free;
  logic [5:0]       col_done;
  logic             bist_sel;
  logic             bist_start;

  logic [5:0][2:0]   ing_valid;
  logic [5:0][2:0]   ing_first;
  logic              ing_bank;
  logic [1:0]        ing_row;
  logic [383:0]      ing_data;
  logic [5:0][2:0]   egr_req;
  logic [5:0][2:0]   egr_valid;
  logic [5:0][383:0] egr_data;
  logic [5:0]        twd_we;
  logic              twd_bank;
  logic [7:0]        twd_addr;
  logic [63:0]       twd_data;
  logic [5:0]        sts_slot_free;
  logic [5:0]        sts_col_done;
  logic [5:0]        sts_idle;
  logic [5:0]        part_bist_done;
  logic [5:0][9:0]   part_bist_fail;

  seq u_seq (
    .clk              (clk_root),
    .rst_n            (clk_rst_n),
    .start_request    (start_request),
    .start_bist       (start_bist),
    .start_ack        (start_ack),
    .start_reject     (start_reject),
    .cfg_part_enable  (cfg_part_enable),
    .cfg_passes       (cfg_passes),
    .cfg_root         (cfg_root),
    .cfg_rows         (cfg_rows),
    .cfg_repeat       (cfg_repeat),
    .in_reset         (in_reset),
    .job_busy         (job_busy),
    .job_done         (job_done),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .engine_idle      (engine_idle),
    .bist_result      (bist_result),
    .job_active       (job_active),
    .link_open        (link_open),
    .part_count       (part_count),
    .roots            (roots),
    .credit_current   (credit_current),
    .credit_following (credit_following),
    .credit_step      (credit_step),
    .deal_current     (deal_current),
    .deal_following   (deal_following),
    .deal_step        (deal_step),
    .egress_current   (egress_current),
    .egress_following (egress_following),
    .egress_step      (egress_step),
    .twiddle_current  (twiddle_current),
    .twiddle_step     (twiddle_step),
    .credits_idle     (credits_idle),
    .egress_idle      (egress_idle),
    .job_finished     (job_finished),
    .input_pending    (input_pending),
    .twd_active       (twd_active),
    .ing_valid        (ing_valid),
    .egr_req          (egr_req),
    .twd_we           (twd_we),
    .sts_slot_free    (sts_slot_free),
    .sts_col_done     (sts_col_done),
    .sts_idle         (sts_idle),
    .part_bist_done   (part_bist_done),
    .part_bist_fail   (part_bist_fail),
    .slot_free        (slot_free),
    .col_done         (col_done),
    .bist_sel         (bist_sel),
    .bist_start       (bist_start),
    .part_gate        (part_gate),
    .spine_gate       (spine_gate)
  );

  // ==========================================================================
  // Input link
  // ==========================================================================

  logic       epoch_ready;
  logic       epoch_take;
  logic [5:0] bank_busy;
  logic [5:0] ingress_hit;

  link_rx u_link_rx (
    .clk              (clk_root),
    .data_clk         (spine_clk),
    .rst_n            (clk_rst_n),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .in_credit        (in_credit),
    .job_active       (job_active),
    .link_open        (link_open),
    .credit_current   (credit_current),
    .credit_following (credit_following),
    .credit_step      (credit_step),
    .deal_current     (deal_current),
    .deal_following   (deal_following),
    .deal_step        (deal_step),
    .slot_free        (slot_free),
    .col_done         (col_done),
    .epoch_ready      (epoch_ready),
    .epoch_take       (epoch_take),
    .bank_busy        (bank_busy),
    .ing_valid        (ing_valid),
    .ing_first        (ing_first),
    .ing_bank         (ing_bank),
    .ing_row          (ing_row),
    .ing_data         (ing_data),
    .ingress_hit      (ingress_hit),
    .input_pending    (input_pending),
    .credits_idle     (credits_idle)
  );

  // ==========================================================================
  // Twiddle generator
  // ==========================================================================

  twiddle_gen u_twiddle_gen (
    .clk          (clk_root),
    .data_clk     (spine_clk),
    .rst_n        (clk_rst_n),
    .job_active   (job_active),
    .part_count   (part_count),
    .roots        (roots),
    .walk_current (twiddle_current),
    .walk_step    (twiddle_step),
    .epoch_take   (epoch_take),
    .epoch_ready  (epoch_ready),
    .bank_busy    (bank_busy),
    .twd_we       (twd_we),
    .twd_bank     (twd_bank),
    .twd_addr     (twd_addr),
    .twd_data     (twd_data),
    .twd_active   (twd_active)
  );

  // ==========================================================================
  // Output link
  // ==========================================================================

  link_tx u_link_tx (
    .clk              (clk_root),
    .data_clk         (spine_clk),
    .rst_n            (clk_rst_n),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_credit       (out_credit),
    .job_active       (job_active),
    .egress_current   (egress_current),
    .egress_following (egress_following),
    .egress_step      (egress_step),
    .col_done         (col_done),
    .ingress_hit      (ingress_hit),
    .egr_req          (egr_req),
    .egr_data         (egr_data),
    .job_finished     (job_finished),
    .egress_idle      (egress_idle)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Top chain j runs through chain j of partitions 0, 1 and 2 (j < 4) or
  // chain j - 4 of partitions 3, 4 and 5; the layout adds the spine's own
  // flops, the lockup latches and the chain outputs
  logic [5:0][3:0] part_scan_in;
  logic [5:0][3:0] part_scan_out;

  assign part_scan_in[0] = scan_in[3:0];
  assign part_scan_in[1] = part_scan_out[0];
  assign part_scan_in[2] = part_scan_out[1];
  assign part_scan_in[3] = scan_in[7:4];
  assign part_scan_in[4] = part_scan_out[3];
  assign part_scan_in[5] = part_scan_out[4];
  assign scan_out        = 8'd0;

  ntt_part u_part0 (
    .clk           (part_clk[0]),
    .rst_n         (part_rst_n[0]),
    .ing_valid     (ing_valid[0]),
    .ing_first     (ing_first[0]),
    .ing_bank      (ing_bank),
    .ing_row       (ing_row),
    .ing_data      (ing_data),
    .egr_req       (egr_req[0]),
    .egr_valid     (egr_valid[0]),
    .egr_data      (egr_data[0]),
    .twd_we        (twd_we[0]),
    .twd_bank      (twd_bank),
    .twd_addr      (twd_addr),
    .twd_data      (twd_data),
    .sts_slot_free (sts_slot_free[0]),
    .sts_col_done  (sts_col_done[0]),
    .sts_idle      (sts_idle[0]),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[0]),
    .bist_fail     (part_bist_fail[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[0]),
    .scan_out      (part_scan_out[0])
  );

  ntt_part u_part1 (
    .clk           (part_clk[1]),
    .rst_n         (part_rst_n[1]),
    .ing_valid     (ing_valid[1]),
    .ing_first     (ing_first[1]),
    .ing_bank      (ing_bank),
    .ing_row       (ing_row),
    .ing_data      (ing_data),
    .egr_req       (egr_req[1]),
    .egr_valid     (egr_valid[1]),
    .egr_data      (egr_data[1]),
    .twd_we        (twd_we[1]),
    .twd_bank      (twd_bank),
    .twd_addr      (twd_addr),
    .twd_data      (twd_data),
    .sts_slot_free (sts_slot_free[1]),
    .sts_col_done  (sts_col_done[1]),
    .sts_idle      (sts_idle[1]),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[1]),
    .bist_fail     (part_bist_fail[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[1]),
    .scan_out      (part_scan_out[1])
  );

  ntt_part u_part2 (
    .clk           (part_clk[2]),
    .rst_n         (part_rst_n[2]),
    .ing_valid     (ing_valid[2]),
    .ing_first     (ing_first[2]),
    .ing_bank      (ing_bank),
    .ing_row       (ing_row),
    .ing_data      (ing_data),
    .egr_req       (egr_req[2]),
    .egr_valid     (egr_valid[2]),
    .egr_data      (egr_data[2]),
    .twd_we        (twd_we[2]),
    .twd_bank      (twd_bank),
    .twd_addr      (twd_addr),
    .twd_data      (twd_data),
    .sts_slot_free (sts_slot_free[2]),
    .sts_col_done  (sts_col_done[2]),
    .sts_idle      (sts_idle[2]),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[2]),
    .bist_fail     (part_bist_fail[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[2]),
    .scan_out      (part_scan_out[2])
  );

  ntt_part u_part3 (
    .clk           (part_clk[3]),
    .rst_n         (part_rst_n[3]),
    .ing_valid     (ing_valid[3]),
    .ing_first     (ing_first[3]),
    .ing_bank      (ing_bank),
    .ing_row       (ing_row),
    .ing_data      (ing_data),
    .egr_req       (egr_req[3]),
    .egr_valid     (egr_valid[3]),
    .egr_data      (egr_data[3]),
    .twd_we        (twd_we[3]),
    .twd_bank      (twd_bank),
    .twd_addr      (twd_addr),
    .twd_data      (twd_data),
    .sts_slot_free (sts_slot_free[3]),
    .sts_col_done  (sts_col_done[3]),
    .sts_idle      (sts_idle[3]),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[3]),
    .bist_fail     (part_bist_fail[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[3]),
    .scan_out      (part_scan_out[3])
  );

  ntt_part u_part4 (
    .clk           (part_clk[4]),
    .rst_n         (part_rst_n[4]),
    .ing_valid     (ing_valid[4]),
    .ing_first     (ing_first[4]),
    .ing_bank      (ing_bank),
    .ing_row       (ing_row),
    .ing_data      (ing_data),
    .egr_req       (egr_req[4]),
    .egr_valid     (egr_valid[4]),
    .egr_data      (egr_data[4]),
    .twd_we        (twd_we[4]),
    .twd_bank      (twd_bank),
    .twd_addr      (twd_addr),
    .twd_data      (twd_data),
    .sts_slot_free (sts_slot_free[4]),
    .sts_col_done  (sts_col_done[4]),
    .sts_idle      (sts_idle[4]),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[4]),
    .bist_fail     (part_bist_fail[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[4]),
    .scan_out      (part_scan_out[4])
  );

  ntt_part u_part5 (
    .clk           (part_clk[5]),
    .rst_n         (part_rst_n[5]),
    .ing_valid     (ing_valid[5]),
    .ing_first     (ing_first[5]),
    .ing_bank      (ing_bank),
    .ing_row       (ing_row),
    .ing_data      (ing_data),
    .egr_req       (egr_req[5]),
    .egr_valid     (egr_valid[5]),
    .egr_data      (egr_data[5]),
    .twd_we        (twd_we[5]),
    .twd_bank      (twd_bank),
    .twd_addr      (twd_addr),
    .twd_data      (twd_data),
    .sts_slot_free (sts_slot_free[5]),
    .sts_col_done  (sts_col_done[5]),
    .sts_idle      (sts_idle[5]),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_done     (part_bist_done[5]),
    .bist_fail     (part_bist_fail[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[5]),
    .scan_out      (part_scan_out[5])
  );

endmodule
