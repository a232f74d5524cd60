// ============================================================================
// ntt_part.sv - radix-64 column partition
// ============================================================================
module ntt_part (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [2:0]   ing_valid,
  input  logic [2:0]   ing_first,
  input  logic         ing_bank,
  input  logic [1:0]   ing_row,
  input  logic [383:0] ing_data,

  input  logic [2:0]   egr_req,
  output logic [2:0]   egr_valid,
  output logic [383:0] egr_data,

  input  logic         twd_we,
  input  logic         twd_bank,
  input  logic [7:0]   twd_addr,
  input  logic [63:0]  twd_data,

  output logic         sts_slot_free,
  output logic         sts_col_done,
  output logic         sts_idle,

  input  logic         bist_sel,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [9:0]   bist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset and macro protection
  // ---------------------------------------------------------------------------
  logic reset_n;
  logic bist_mode;
  logic bist_hold;
  logic macro_off;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // test_mode is a static test pin and acts without a register, so that no
  // shifted value can enable a macro during scan
  assign macro_off = test_mode | bist_hold;

  // Chains are stitched in layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------
  logic [3:0]        ingress_write;
  logic [3:0][7:0]   ingress_address;
  logic [3:0][127:0] ingress_data;
  logic              column_first;
  logic [2:0]        column_descriptor;
  logic              column_complete;
  logic              beat_pending;

  part_ingress u_ingress (
    .clk               (clk),
    .rst_n             (reset_n),
    .ing_valid         (ing_valid),
    .ing_first         (ing_first),
    .ing_bank          (ing_bank),
    .ing_row           (ing_row),
    .ing_data          (ing_data),
    .bank_write        (ingress_write),
    .bank_address      (ingress_address),
    .bank_data         (ingress_data),
    .column_first      (column_first),
    .column_descriptor (column_descriptor),
    .column_complete   (column_complete),
    .beat_pending      (beat_pending)
  );

  // ---------------------------------------------------------------------------
  // Tile store
  // ---------------------------------------------------------------------------
  logic [3:0]        egress_read;
  logic [3:0][7:0]   egress_address;
  logic [3:0]        load_request;
  logic [3:0][7:0]   load_address;
  logic [3:0]        load_grant;
  logic              writeback_request;
  logic [1:0]        writeback_bank;
  logic [7:0]        writeback_address;
  logic [127:0]      writeback_data;
  logic              writeback_grant;
  logic [3:0][127:0] tile_data;
  logic [3:0]        tile_enable;

  logic              bist_sram_enable;
  logic              bist_sram_write;
  logic [7:0]        bist_sram_address;
  logic              bist_rf_read;
  logic              bist_rf_write;
  logic [5:0]        bist_rf_address;
  logic              bist_pattern;

  tile_store u_tile_store (
    .clk               (clk),
    .macro_off         (macro_off),
    .bist_mode         (bist_mode),
    .ingress_write     (ingress_write),
    .ingress_address   (ingress_address),
    .ingress_data      (ingress_data),
    .egress_read       (egress_read),
    .egress_address    (egress_address),
    .load_request      (load_request),
    .load_address      (load_address),
    .load_grant        (load_grant),
    .writeback_request (writeback_request),
    .writeback_bank    (writeback_bank),
    .writeback_address (writeback_address),
    .writeback_data    (writeback_data),
    .writeback_grant   (writeback_grant),
    .bist_enable       (bist_sram_enable),
    .bist_write        (bist_sram_write),
    .bist_address      (bist_sram_address),
    .bist_pattern      (bist_pattern),
    .read_data         (tile_data),
    .macro_enable      (tile_enable)
  );

  // ---------------------------------------------------------------------------
  // Stage one and mid transpose
  // ---------------------------------------------------------------------------
  logic        load_ready;
  logic        load_take;
  logic        slot_release;
  logic        result_free;
  logic [1:0]  mid_busy;
  logic        column_start;
  logic        start_half;
  logic        mid_write;
  logic        mid_write_half;
  logic [5:0]  mid_write_address;
  logic [63:0] mid_write_data;
  logic        mid_done;

  stage_one u_stage_one (
    .clk               (clk),
    .rst_n             (reset_n),
    .load_ready        (load_ready),
    .load_take         (load_take),
    .slot_release      (slot_release),
    .result_free       (result_free),
    .mid_busy          (mid_busy),
    .column_start      (column_start),
    .start_half        (start_half),
    .load_request      (load_request),
    .load_address      (load_address),
    .load_grant        (load_grant),
    .bank_data         (tile_data),
    .mid_write         (mid_write),
    .mid_write_half    (mid_write_half),
    .mid_write_address (mid_write_address),
    .mid_write_data    (mid_write_data),
    .mid_done          (mid_done)
  );

  logic             mid_read;
  logic             read_half;
  logic [5:0]       mid_read_address;
  logic [63:0]      mid_read_word;
  logic [1:0][63:0] mid_data;
  logic [1:0]       mid_enable;

  mid_transpose u_mid_transpose (
    .clk           (clk),
    .macro_off     (macro_off),
    .bist_mode     (bist_mode),
    .write_enable  (mid_write),
    .write_half    (mid_write_half),
    .write_address (mid_write_address),
    .write_data    (mid_write_data),
    .read_enable   (mid_read),
    .read_half     (read_half),
    .read_address  (mid_read_address),
    .read_word     (mid_read_word),
    .bist_read     (bist_rf_read),
    .bist_write    (bist_rf_write),
    .bist_address  (bist_rf_address),
    .bist_pattern  (bist_pattern),
    .read_data     (mid_data),
    .macro_enable  (mid_enable)
  );

  // ---------------------------------------------------------------------------
  // Stage two, twiddle store and output transpose
  // ---------------------------------------------------------------------------
  logic [1:0]       mid_full;
  logic [1:0][2:0]  mid_descriptor;
  logic             read_start;
  logic             mid_release;
  logic [1:0]       out_busy;
  logic             issue_start;
  logic             issue_start_half;
  logic             twiddle_read;
  logic             twiddle_bank;
  logic [7:0]       twiddle_address;
  logic [63:0]      twiddle;
  logic             out_write;
  logic             out_write_half;
  logic [5:0]       out_write_index;
  logic [63:0]      out_write_data;
  logic             out_done;

  stage_two u_stage_two (
    .clk               (clk),
    .rst_n             (reset_n),
    .mid_full          (mid_full),
    .read_start        (read_start),
    .read_half         (read_half),
    .mid_release       (mid_release),
    .out_busy          (out_busy),
    .issue_start       (issue_start),
    .issue_start_half  (issue_start_half),
    .mid_descriptor    (mid_descriptor),
    .mid_read          (mid_read),
    .mid_read_address  (mid_read_address),
    .mid_read_word     (mid_read_word),
    .mid_write         (mid_write),
    .mid_write_half    (mid_write_half),
    .mid_write_address (mid_write_address),
    .twiddle_read      (twiddle_read),
    .twiddle_bank      (twiddle_bank),
    .twiddle_address   (twiddle_address),
    .twiddle           (twiddle),
    .out_write         (out_write),
    .out_write_half    (out_write_half),
    .out_write_index   (out_write_index),
    .out_write_data    (out_write_data),
    .out_done          (out_done)
  );

  logic [1:0][63:0] twiddle_data;
  logic [1:0]       twiddle_enable;
  logic             twiddle_pending;

  twiddle_store u_twiddle_store (
    .clk           (clk),
    .rst_n         (reset_n),
    .macro_off     (macro_off),
    .bist_mode     (bist_mode),
    .twd_we        (twd_we),
    .twd_bank      (twd_bank),
    .twd_addr      (twd_addr),
    .twd_data      (twd_data),
    .read_enable   (twiddle_read),
    .read_bank     (twiddle_bank),
    .read_address  (twiddle_address),
    .twiddle       (twiddle),
    .bist_enable   (bist_sram_enable),
    .bist_write    (bist_sram_write),
    .bist_address  (bist_sram_address),
    .bist_pattern  (bist_pattern),
    .read_data     (twiddle_data),
    .macro_enable  (twiddle_enable),
    .write_pending (twiddle_pending)
  );

  logic         pair_read;
  logic [5:0]   pair_read_address;
  logic [127:0] pair_data;
  logic [1:0]   out_enable;

  out_transpose u_out_transpose (
    .clk          (clk),
    .macro_off    (macro_off),
    .bist_mode    (bist_mode),
    .write_enable (out_write),
    .write_half   (out_write_half),
    .write_index  (out_write_index),
    .write_data   (out_write_data),
    .read_enable  (pair_read),
    .read_address (pair_read_address),
    .read_pair    (pair_data),
    .bist_read    (bist_rf_read),
    .bist_write   (bist_rf_write),
    .bist_address (bist_rf_address),
    .bist_pattern (bist_pattern),
    .macro_enable (out_enable)
  );

  // ---------------------------------------------------------------------------
  // Write-back and egress
  // ---------------------------------------------------------------------------
  logic [1:0] out_full;
  logic       writeback_take;
  logic       writeback_done;
  logic       writeback_half;

  write_back u_write_back (
    .clk               (clk),
    .rst_n             (reset_n),
    .out_full          (out_full),
    .column_take       (writeback_take),
    .column_written    (writeback_done),
    .active_half       (writeback_half),
    .pair_read         (pair_read),
    .pair_read_address (pair_read_address),
    .pair_data         (pair_data),
    .bank_request      (writeback_request),
    .bank              (writeback_bank),
    .bank_address      (writeback_address),
    .bank_data         (writeback_data),
    .bank_grant        (writeback_grant)
  );

  logic egress_free;
  logic egress_busy;

  part_egress u_egress (
    .clk          (clk),
    .rst_n        (reset_n),
    .egr_req      (egr_req),
    .egr_valid    (egr_valid),
    .egr_data     (egr_data),
    .bank_read    (egress_read),
    .bank_address (egress_address),
    .bank_data    (tile_data),
    .slot_free    (egress_free),
    .busy         (egress_busy)
  );

  // ---------------------------------------------------------------------------
  // Control and BIST
  // ---------------------------------------------------------------------------
  logic bist_active;

  part_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (reset_n),
    .ing_valid         (ing_valid),
    .twd_we            (twd_we),
    .column_first      (column_first),
    .column_descriptor (column_descriptor),
    .column_complete   (column_complete),
    .beat_pending      (beat_pending),
    .load_ready        (load_ready),
    .load_take         (load_take),
    .slot_release      (slot_release),
    .result_free       (result_free),
    .mid_busy          (mid_busy),
    .column_start      (column_start),
    .start_half        (start_half),
    .mid_done          (mid_done),
    .mid_done_half     (mid_write_half),
    .mid_full          (mid_full),
    .mid_descriptor    (mid_descriptor),
    .read_start        (read_start),
    .read_half         (read_half),
    .mid_release       (mid_release),
    .out_busy          (out_busy),
    .issue_start       (issue_start),
    .issue_start_half  (issue_start_half),
    .out_done          (out_done),
    .out_done_half     (out_write_half),
    .out_full          (out_full),
    .writeback_take    (writeback_take),
    .writeback_done    (writeback_done),
    .writeback_half    (writeback_half),
    .egress_free       (egress_free),
    .egress_busy       (egress_busy),
    .twiddle_pending   (twiddle_pending),
    .bist_active       (bist_active),
    .sts_slot_free     (sts_slot_free),
    .sts_col_done      (sts_col_done),
    .sts_idle          (sts_idle)
  );

  mbist u_mbist (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .bist_sel     (bist_sel),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .mode         (bist_mode),
    .hold         (bist_hold),
    .active       (bist_active),
    .sram_enable  (bist_sram_enable),
    .sram_write   (bist_sram_write),
    .sram_address (bist_sram_address),
    .rf_read      (bist_rf_read),
    .rf_write     (bist_rf_write),
    .rf_address   (bist_rf_address),
    .pattern      (bist_pattern),
    .tile_data    (tile_data),
    .mid_data     (mid_data),
    .out_data     (pair_data),
    .twiddle_data (twiddle_data)
  );

  // No macro is enabled while the partition reports idle. Judged only once a
  // reset has reached the partition and ended, since a random power-up state
  // may hold both. reset_seen is for simulation: it drives nothing but the
  // assertion, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && sts_idle) begin
      assert ({tile_enable, mid_enable, out_enable, twiddle_enable} == '0);
    end
  end

endmodule
