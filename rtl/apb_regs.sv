// ============================================================================
// apb_regs.sv - APB4 register file and start handshake
// ============================================================================
module apb_regs (
  input  logic                  pclk,
  input  logic                  presetn,

  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [11:0]           paddr,
  input  logic [31:0]           pwdata,
  input  logic [3:0]            pstrb,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,
  output logic                  irq,

  output logic                  start_request,
  output logic                  start_bist,
  input  logic                  start_ack,
  input  logic                  start_reject,
  output logic [5:0]            cfg_part_enable,
  output logic [2:0]            cfg_passes,
  output logic [3:0][63:0]      cfg_root,
  output logic [3:0][18:0]      cfg_rows,
  output logic [3:0][22:0]      cfg_repeat,

  input  logic                  clk_in_reset,
  input  logic                  job_busy,
  input  logic                  job_done,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic                  bist_pass,
  input  logic                  engine_idle,
  input  logic [5:0][9:0]       bist_result
);

  localparam logic [31:0] ID_VALUE = 32'h4E54_5401;

  // ==========================================================================
  // Status synchronizers
  // ==========================================================================

  logic ack_sync;
  logic reset_sync;
  logic busy_sync;
  logic done_sync;
  logic bist_busy_sync;
  logic bist_done_sync;
  logic pass_sync;
  logic idle_sync;

  sync_2ff u_ack_sync       (.clk (pclk), .d (start_ack),    .q (ack_sync));
  sync_2ff u_reset_sync     (.clk (pclk), .d (clk_in_reset), .q (reset_sync));
  sync_2ff u_busy_sync      (.clk (pclk), .d (job_busy),     .q (busy_sync));
  sync_2ff u_done_sync      (.clk (pclk), .d (job_done),     .q (done_sync));
  sync_2ff u_bist_busy_sync (.clk (pclk), .d (bist_busy),    .q (bist_busy_sync));
  sync_2ff u_bist_done_sync (.clk (pclk), .d (bist_done),    .q (bist_done_sync));
  sync_2ff u_pass_sync      (.clk (pclk), .d (bist_pass),    .q (pass_sync));
  sync_2ff u_idle_sync      (.clk (pclk), .d (engine_idle),  .q (idle_sync));

  // Completion edges; the previous values come out of reset high, so a
  // level that is already up after a reset raises no interrupt
  logic done_previous;
  logic bist_done_previous;
  logic job_done_rise;
  logic bist_done_rise;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      done_previous      <= 1'b1;
      bist_done_previous <= 1'b1;
    end else begin
      done_previous      <= done_sync;
      bist_done_previous <= bist_done_sync;
    end
  end

  assign job_done_rise  = done_sync & !done_previous;
  assign bist_done_rise = bist_done_sync & !bist_done_previous;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic        transfer_open;
  logic        respond;
  logic        access;
  logic [9:0]  word;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_irq_status;
  logic        hit_irq_enable;
  logic        hit_part_enable;
  logic        hit_passes;
  logic        hit_fail_low;
  logic        hit_fail_high;
  logic [3:0]  hit_root_low;
  logic [3:0]  hit_root_high;
  logic [3:0]  hit_rows;
  logic [3:0]  hit_repeat;
  logic        hit_config;
  logic        hit_read_only;
  logic        mapped;

  // A transfer is answered in the first cycle it is seen, normally its
  // setup phase; one that is already in its access phase when presetn ends
  // is answered then, so PREADY stays low while the file is in reset
  assign respond = psel & !transfer_open;
  assign access  = psel & penable;
  assign word   = paddr[11:2];

  assign hit_id          = (word == 10'h000);
  assign hit_ctrl        = (word == 10'h001);
  assign hit_status      = (word == 10'h002);
  assign hit_irq_status  = (word == 10'h003);
  assign hit_irq_enable  = (word == 10'h004);
  assign hit_part_enable = (word == 10'h005);
  assign hit_passes      = (word == 10'h006);
  assign hit_fail_low    = (word == 10'h018);
  assign hit_fail_high   = (word == 10'h019);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hit_root_low[s]  = (word == 10'(8 + 4 * s));
      hit_root_high[s] = (word == 10'(9 + 4 * s));
      hit_rows[s]      = (word == 10'(10 + 4 * s));
      hit_repeat[s]    = (word == 10'(11 + 4 * s));
    end
  end

  assign hit_config    = hit_part_enable | hit_passes | (|hit_root_low) | (|hit_root_high) | (|hit_rows) | (|hit_repeat);
  assign hit_read_only = hit_id | hit_status | hit_fail_low | hit_fail_high;
  assign mapped        = hit_config | hit_read_only | hit_ctrl | hit_irq_status | hit_irq_enable;

  // ==========================================================================
  // Start handshake
  // ==========================================================================

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_WAIT_ACK,
    HANDSHAKE_WAIT_LOW
  } handshake_t;

  handshake_t handshake;
  logic       start_pending;
  logic       job_launch;
  logic       job_busy_view;
  logic       ctrl_job;
  logic       ctrl_bist;
  logic       ctrl_start;
  logic       ctrl_both;
  logic       ctrl_finish;
  logic       ctrl_abort;

  assign ctrl_job   = pstrb[0] & pwdata[0];
  assign ctrl_bist  = pstrb[0] & pwdata[1];
  assign ctrl_both  = ctrl_job & ctrl_bist;
  assign ctrl_start = respond & pwrite & hit_ctrl & (ctrl_job | ctrl_bist) & !ctrl_both & !reset_sync;

  // An answered request, or one overtaken by a clk-side reset, ends the
  // transfer; the line then waits for the acknowledge to drop
  assign ctrl_finish = (handshake == HANDSHAKE_WAIT_ACK) & ack_sync;
  assign ctrl_abort  = (handshake == HANDSHAKE_WAIT_ACK) & !ack_sync & reset_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      handshake     <= HANDSHAKE_WAIT_LOW;
      start_pending <= 1'b0;
      start_request <= 1'b0;
      job_launch    <= 1'b0;
    end else begin
      if (ctrl_start) begin
        start_pending <= 1'b1;
      end
      case (handshake)
        HANDSHAKE_IDLE: begin
          if ((start_pending || ctrl_start) && !ack_sync) begin
            handshake     <= HANDSHAKE_WAIT_ACK;
            start_request <= 1'b1;
          end
        end
        HANDSHAKE_WAIT_ACK: begin
          if (ctrl_finish || ctrl_abort) begin
            handshake     <= HANDSHAKE_WAIT_LOW;
            start_request <= 1'b0;
            start_pending <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            handshake <= HANDSHAKE_IDLE;
          end
        end
      endcase
      if (ctrl_finish && !start_reject && !start_bist) begin
        job_launch <= 1'b1;
      end else if (busy_sync || reset_sync) begin
        job_launch <= 1'b0;
      end
    end
  end

  // Request kind
  always_ff @(posedge pclk) begin
    if (ctrl_start) begin
      start_bist <= ctrl_bist;
    end
  end

  // A job counts as busy from its acceptance, before the busy level is seen
  assign job_busy_view = busy_sync | job_launch;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic       write_ok;
  logic       error_now;

  assign error_now = !mapped
                   | (pwrite & hit_read_only)
                   | (pwrite & hit_config & job_busy_view)
                   | (pwrite & hit_ctrl & (ctrl_both | ((ctrl_job | ctrl_bist) & reset_sync)));

  // Write strobe
  assign write_ok = access & transfer_open & pwrite & pready & !pslverr;

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  logic [31:0] part_enable_word;
  logic [31:0] passes_word;
  logic [31:0] irq_enable_word;

  assign part_enable_word = merge({26'd0, cfg_part_enable}, pwdata, pstrb);
  assign passes_word      = merge({29'd0, cfg_passes}, pwdata, pstrb);
  assign irq_enable_word  = merge({30'd0, irq_enable}, pwdata, pstrb);

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      cfg_part_enable <= 6'h3F;
      cfg_passes      <= 3'd1;
      irq_enable      <= 2'd0;
      for (int s = 0; s < 4; s++) begin
        cfg_root[s]   <= 64'd0;
        cfg_rows[s]   <= 19'd1;
        cfg_repeat[s] <= 23'd1;
      end
    end else if (write_ok) begin
      if (hit_part_enable) begin
        cfg_part_enable <= part_enable_word[5:0];
      end
      if (hit_passes) begin
        cfg_passes <= passes_word[2:0];
      end
      if (hit_irq_enable) begin
        irq_enable <= irq_enable_word[1:0];
      end
      for (int s = 0; s < 4; s++) begin
        if (hit_root_low[s]) begin
          cfg_root[s][31:0] <= merge(cfg_root[s][31:0], pwdata, pstrb);
        end
        if (hit_root_high[s]) begin
          cfg_root[s][63:32] <= merge(cfg_root[s][63:32], pwdata, pstrb);
        end
        if (hit_rows[s]) begin
          cfg_rows[s] <= 19'(merge({13'd0, cfg_rows[s]}, pwdata, pstrb));
        end
        if (hit_repeat[s]) begin
          cfg_repeat[s] <= 23'(merge({9'd0, cfg_repeat[s]}, pwdata, pstrb));
        end
      end
    end
  end

  // Interrupt status; a completion wins over a clear in the same cycle
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      irq_status <= 2'd0;
      irq        <= 1'b0;
    end else begin
      if (job_done_rise) begin
        irq_status[0] <= 1'b1;
      end else if (write_ok && hit_irq_status && pstrb[0] && pwdata[0]) begin
        irq_status[0] <= 1'b0;
      end
      if (bist_done_rise) begin
        irq_status[1] <= 1'b1;
      end else if (write_ok && hit_irq_status && pstrb[0] && pwdata[1]) begin
        irq_status[1] <= 1'b0;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // BIST result copy
  // ==========================================================================

  // The clk side holds its results while its done level is up, so they are
  // copied once on the synchronized rise. A clk-side reset or a new run
  // clears the copy.
  logic [5:0][9:0] fail_copy;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      fail_copy <= '0;
    end else if (reset_sync || (ctrl_finish && !start_reject && start_bist)) begin
      fail_copy <= '0;
    end else if (bist_done_rise) begin
      fail_copy <= bist_result;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_status) begin
      read_value[4:0] = {idle_sync, reset_sync, pass_sync, bist_busy_sync, busy_sync};
    end
    if (hit_irq_status) begin
      read_value[1:0] = irq_status;
    end
    if (hit_irq_enable) begin
      read_value[1:0] = irq_enable;
    end
    if (hit_part_enable) begin
      read_value[5:0] = cfg_part_enable;
    end
    if (hit_passes) begin
      read_value[2:0] = cfg_passes;
    end
    for (int s = 0; s < 4; s++) begin
      if (hit_root_low[s]) begin
        read_value = cfg_root[s][31:0];
      end
      if (hit_root_high[s]) begin
        read_value = cfg_root[s][63:32];
      end
      if (hit_rows[s]) begin
        read_value[18:0] = cfg_rows[s];
      end
      if (hit_repeat[s]) begin
        read_value[22:0] = cfg_repeat[s];
      end
    end
    if (hit_fail_low) begin
      read_value[29:0] = {fail_copy[2], fail_copy[1], fail_copy[0]};
    end
    if (hit_fail_high) begin
      read_value[29:0] = {fail_copy[5], fail_copy[4], fail_copy[3]};
    end
  end

  // Read data and the error are held in flops; a start holds PREADY low
  // until the clk side answers
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      transfer_open <= 1'b0;
      pready        <= 1'b0;
      pslverr       <= 1'b0;
      prdata        <= 32'd0;
    end else if (respond) begin
      transfer_open <= 1'b1;
      pready        <= !ctrl_start;
      pslverr       <= error_now;
      prdata        <= pwrite ? 32'd0 : read_value;
    end else if (ctrl_finish) begin
      pready  <= 1'b1;
      pslverr <= start_reject;
    end else if (ctrl_abort) begin
      pready  <= 1'b1;
      pslverr <= 1'b1;
    end else if (access && pready) begin
      transfer_open <= 1'b0;
    end
  end

endmodule
