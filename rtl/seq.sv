// ============================================================================
// seq.sv - job and BIST sequencer, walkers and partition gates
// ============================================================================
module seq
  import ntt_pkg::*;
  import spine_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start_request,
  input  logic                  start_bist,
  output logic                  start_ack,
  output logic                  start_reject,
  input  logic [5:0]            cfg_part_enable,
  input  logic [2:0]            cfg_passes,
  input  logic [3:0][63:0]      cfg_root,
  input  logic [3:0][18:0]      cfg_rows,
  input  logic [3:0][22:0]      cfg_repeat,

  output logic                  in_reset,
  output logic                  job_busy,
  output logic                  job_done,
  output logic                  bist_busy,
  output logic                  bist_done,
  output logic                  bist_pass,
  output logic                  engine_idle,
  output logic [5:0][9:0]       bist_result,

  output logic                  job_active,
  output logic                  link_open,
  output logic [2:0]            part_count,
  output logic [3:0][63:0]      roots,

  output column_t               credit_current,
  output column_t               credit_following,
  input  logic                  credit_step,
  output column_t               deal_current,
  output column_t               deal_following,
  input  logic                  deal_step,
  output column_t               egress_current,
  output column_t               egress_following,
  input  logic                  egress_step,
  output column_t               twiddle_current,
  input  logic                  twiddle_step,

  input  logic                  credits_idle,
  input  logic                  egress_idle,
  input  logic                  job_finished,
  input  logic [5:0]            input_pending,
  input  logic [5:0]            twd_active,
  input  logic [5:0][2:0]       ing_valid,
  input  logic [5:0][2:0]       egr_req,
  input  logic [5:0]            twd_we,

  input  logic [5:0]            sts_slot_free,
  input  logic [5:0]            sts_col_done,
  input  logic [5:0]            sts_idle,
  input  logic [5:0]            part_bist_done,
  input  logic [5:0][9:0]       part_bist_fail,
  output logic [5:0]            slot_free,
  output logic [5:0]            col_done,
  output logic                  bist_sel,
  output logic                  bist_start,

  output logic [5:0]            part_gate,
  output logic                  spine_gate
);

  // ==========================================================================
  // Start requests
  // ==========================================================================

  logic request_sync;
  logic walker_load;
  logic request_armed;
  logic request_new;
  logic decide;
  logic config_ok;
  logic config_valid;
  logic request_bist;
  logic accept_job;
  logic accept_bist;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (start_request),
    .q   (request_sync)
  );

  // A request still up when the clk side leaves reset was issued before the
  // reset, and the register file has answered it already; it is ignored
  // until the request line has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
    end else if (!request_sync) begin
      request_armed <= 1'b1;
    end
  end

  always_comb begin
    config_ok = (cfg_part_enable != 6'd0) & (cfg_passes >= 3'd1) & (cfg_passes <= 3'd4);
    for (int s = 0; s < 4; s++) begin
      if (3'(s) < cfg_passes && (cfg_rows[s] == '0 || cfg_repeat[s] == '0)) begin
        config_ok = 1'b0;
      end
    end
  end

  // The request kind and the configuration are held while the request is
  // up; they are sampled as the synchronized request arrives and decided on
  // in the next cycle
  assign request_new = request_sync & request_armed & !start_ack & !decide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= request_new;
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      config_valid <= config_ok;
      request_bist <= start_bist;
    end
  end

  assign accept_job  = decide & link_open & !request_bist & !job_busy & !bist_busy & config_valid;
  assign accept_bist = decide & link_open & request_bist & !job_busy & !bist_busy & engine_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack    <= 1'b0;
      start_reject <= 1'b0;
    end else if (decide) begin
      start_ack    <= 1'b1;
      start_reject <= !(accept_job | accept_bist);
    end else if (!request_sync) begin
      start_ack    <= 1'b0;
    end
  end

  // ==========================================================================
  // Job configuration
  // ==========================================================================

  logic [5:0]       part_enable;
  logic [2:0]       passes;
  logic [1:0]       last_pass;
  logic [3:0][18:0] rows;
  logic [3:0][22:0] repeats;
  logic [2:0]       enabled_count;

  always_ff @(posedge clk) begin
    if (accept_job) begin
      part_enable <= cfg_part_enable;
      passes      <= cfg_passes;
      rows        <= cfg_rows;
      repeats     <= cfg_repeat;
      roots       <= cfg_root;
    end
  end

  always_comb begin
    enabled_count = 3'd0;
    for (int i = 0; i < 6; i++) begin
      enabled_count = enabled_count + {2'd0, part_enable[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (walker_load) begin
      last_pass  <= 2'(passes - 3'd1);
      part_count <= enabled_count;
    end
  end

  // ==========================================================================
  // Job state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_busy    <= 1'b0;
      job_done    <= 1'b0;
      walker_load <= 1'b0;
    end else begin
      walker_load <= accept_job;
      if (accept_job) begin
        job_busy <= 1'b1;
        job_done <= 1'b0;
      end else if (job_finished) begin
        job_busy <= 1'b0;
        job_done <= 1'b1;
      end
    end
  end

  assign job_active = job_busy;

  // ==========================================================================
  // Walkers
  // ==========================================================================

  column_t twiddle_following;

  column_walker u_credit_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_enable (part_enable),
    .last_pass   (last_pass),
    .rows        (rows),
    .repeats     (repeats),
    .load        (walker_load),
    .step        (credit_step),
    .current     (credit_current),
    .following   (credit_following)
  );

  column_walker u_deal_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_enable (part_enable),
    .last_pass   (last_pass),
    .rows        (rows),
    .repeats     (repeats),
    .load        (walker_load),
    .step        (deal_step),
    .current     (deal_current),
    .following   (deal_following)
  );

  column_walker u_egress_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_enable (part_enable),
    .last_pass   (last_pass),
    .rows        (rows),
    .repeats     (repeats),
    .load        (walker_load),
    .step        (egress_step),
    .current     (egress_current),
    .following   (egress_following)
  );

  column_walker u_twiddle_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_enable (part_enable),
    .last_pass   (last_pass),
    .rows        (rows),
    .repeats     (repeats),
    .load        (walker_load),
    .step        (twiddle_step),
    .current     (twiddle_current),
    .following   (twiddle_following)
  );

  // ==========================================================================
  // Link start
  // ==========================================================================

  logic [5:0] link_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_count <= 6'd0;
      link_open  <= 1'b0;
    end else if (!link_open) begin
      link_count <= link_count + 6'd1;
      link_open  <= (link_count == 6'(LINK_START - 1));
    end
  end

  // ==========================================================================
  // Partition status
  // ==========================================================================

  // A status pulse counts only if a gated edge produced it, so a flop that
  // holds its value behind a closed gate is not counted twice
  logic [5:0] gate_previous;
  logic [5:0] part_idle;
  logic [5:0] part_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_previous  <= 6'd0;
      slot_free      <= 6'd0;
      col_done       <= 6'd0;
      part_idle      <= 6'd0;
      part_done <= 6'd0;
    end else begin
      gate_previous  <= part_gate;
      slot_free      <= sts_slot_free & gate_previous;
      col_done       <= sts_col_done & gate_previous;
      part_idle      <= sts_idle;
      part_done <= part_bist_done;
    end
  end

  // ==========================================================================
  // BIST
  // ==========================================================================

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_SELECT,
    BIST_START,
    BIST_RUN,
    BIST_RELEASE
  } bist_state_t;

  bist_state_t bist_state;
  logic [3:0]  bist_count;
  logic        bist_gate;

  // The gate opens a cycle before the select rises, the start follows four
  // cycles of select, and done is read only after the partitions have
  // cleared it for the new run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state  <= BIST_IDLE;
      bist_count  <= 4'd0;
      bist_gate   <= 1'b0;
      bist_sel    <= 1'b0;
      bist_start  <= 1'b0;
      bist_busy   <= 1'b0;
      bist_done   <= 1'b0;
      bist_pass   <= 1'b0;
      bist_result <= '0;
    end else begin
      bist_start <= 1'b0;
      bist_count <= bist_count + 4'd1;
      case (bist_state)
        BIST_IDLE: begin
          if (accept_bist) begin
            bist_state  <= BIST_SELECT;
            bist_count  <= 4'd0;
            bist_gate   <= 1'b1;
            bist_busy   <= 1'b1;
            bist_done   <= 1'b0;
            bist_pass   <= 1'b0;
            bist_result <= '0;
          end
        end
        BIST_SELECT: begin
          if (bist_count == 4'd1) begin
            bist_sel <= 1'b1;
          end
          if (bist_count == 4'd5) begin
            bist_start <= 1'b1;
            bist_state <= BIST_START;
            bist_count <= 4'd0;
          end
        end
        BIST_START: begin
          if (bist_count == 4'd7) begin
            bist_state <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          if (&part_done) begin
            bist_result <= part_bist_fail;
            bist_sel    <= 1'b0;
            bist_state  <= BIST_RELEASE;
            bist_count  <= 4'd0;
          end
        end
        BIST_RELEASE: begin
          if (bist_count == 4'd7) begin
            bist_state <= BIST_IDLE;
            bist_gate  <= 1'b0;
            bist_busy  <= 1'b0;
            bist_done  <= 1'b1;
            bist_pass  <= (bist_result == '0);
          end
        end
        default: begin
          bist_state <= BIST_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Engine status
  // ==========================================================================

  // The clk side counts as out of reset from the link start on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_reset    <= 1'b1;
      engine_idle <= 1'b0;
    end else begin
      in_reset    <= !link_open;
      engine_idle <= !job_busy & !bist_busy & credits_idle & egress_idle & (&part_idle);
    end
  end

  // ==========================================================================
  // Clock gate enables
  // ==========================================================================

  // Enables are registered, so each term is seen one cycle before the port
  // activity that it covers. The hold keeps a gate open for egress to drain
  // and for the partition to report busy after its last input.
  localparam logic [2:0] HOLD = 3'd6;

  logic [5:0]      activity;
  logic [5:0][2:0] hold;
  logic [5:0]      gate_next;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      activity[i]  = (ing_valid[i] != 3'd0) | (egr_req[i] != 3'd0) | twd_we[i];
      gate_next[i] = !part_idle[i]
                   | input_pending[i]
                   | twd_active[i]
                   | bist_gate
                   | activity[i]
                   | (hold[i] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold       <= '0;
      part_gate  <= 6'd0;
      spine_gate <= 1'b0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (activity[i]) begin
          hold[i] <= HOLD;
        end else if (hold[i] != 3'd0) begin
          hold[i] <= hold[i] - 3'd1;
        end
      end
      part_gate  <= gate_next;
      spine_gate <= job_busy;
    end
  end

endmodule
