// ============================================================================
// link_tx.sv - egress requests, result collection and output link
// ============================================================================
module link_tx
  import ntt_pkg::*;
  import spine_pkg::*;
(
  input  logic                  clk,
  input  logic                  data_clk,
  input  logic                  rst_n,

  output logic [383:0]          out_data,
  output logic                  out_valid,
  input  logic                  out_credit,

  input  logic                  job_active,
  input  column_t               egress_current,
  input  column_t               egress_following,
  output logic                  egress_step,
  input  logic [5:0]            col_done,
  input  logic [5:0]            ingress_hit,

  output logic [5:0][2:0]       egr_req,
  input  logic [5:0][383:0]     egr_data,

  output logic                  job_finished,
  output logic                  egress_idle
);

  // ==========================================================================
  // Output credits
  // ==========================================================================

  logic       credit_in;
  logic [6:0] out_credits;
  logic       credit_ok;
  logic       issue;

  assign credit_ok = (out_credits != 7'd0) | credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in   <= 1'b0;
      out_credits <= 7'd0;
    end else begin
      credit_in   <= out_credit;
      out_credits <= out_credits + {6'd0, credit_in} - {6'd0, issue};
    end
  end

  // ==========================================================================
  // Ready result columns
  // ==========================================================================

  // A column start is counted a cycle late, which is safe because two
  // columns of one partition start at least ten beats apart
  logic [5:0][4:0] ready;
  logic [5:0]      ready_nz;
  logic [5:0]      start_part;
  logic [5:0]      started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready   <= '0;
      started <= '0;
    end else begin
      started <= start_part;
      for (int i = 0; i < 6; i++) begin
        ready[i] <= ready[i] + {4'd0, col_done[i]} - {4'd0, started[i]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      ready_nz[i] = (ready[i] != 5'd0);
    end
  end

  // ==========================================================================
  // Beat issue
  // ==========================================================================

  // Pair of the current column that lane 0 of the next output beat carries
  logic [4:0]      egress_pair;
  logic            start_current;
  logic            next_in_beat;
  logic            beat_ends;
  logic [5:0]      touched;
  logic [5:0]      new_part;
  logic            ready_ok;
  logic            conflict;
  logic [2:0]      lane_current;
  logic [2:0]      lane_next;
  logic [5:0][2:0] request_next;

  assign start_current = (egress_pair == 5'd0);
  assign next_in_beat  = (egress_pair[4:1] == 4'b1111) & !egress_current.pass_last;
  assign beat_ends     = (egress_pair >= 5'd29);
  assign touched       = egress_current.part | (next_in_beat ? egress_following.part : 6'd0);
  assign new_part      = start_current ? egress_current.part : (next_in_beat ? egress_following.part : 6'd0);
  assign ready_ok      = ((new_part & ~ready_nz) == 6'd0);

  // A partition never reads results in a cycle in which its ingress writes
  assign conflict = |(touched & ingress_hit);

  assign issue = job_active
               & egress_current.valid
               & credit_ok
               & ready_ok
               & !conflict;

  assign start_part  = issue ? new_part : 6'd0;
  assign egress_step = issue & beat_ends;

  assign lane_current[0] = 1'b1;
  assign lane_current[1] = (egress_pair != 5'd31);
  assign lane_current[2] = (egress_pair <= 5'd29);
  assign lane_next       = ~lane_current & {3{!egress_current.pass_last}};

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 3; j++) begin
        request_next[i][j] = issue
                           & ((lane_current[j] & egress_current.part[i]) | (lane_next[j] & egress_following.part[i]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_pair <= 5'd0;
    end else if (!job_active) begin
      egress_pair <= 5'd0;
    end else if (issue) begin
      egress_pair <= (beat_ends && egress_current.pass_last) ? 5'd0 : egress_pair + 5'd3;
    end
  end

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  // Stage 0 drives egr_req, stage EGR_LATENCY lines up with egr_data and
  // masks it, so a closed or stale partition contributes zeros
  logic [EGR_LATENCY:0][5:0][2:0] request_stage;
  logic [EGR_LATENCY+2:0]         beat_stage;
  logic [EGR_LATENCY+2:0]         last_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_stage <= '0;
      beat_stage    <= '0;
      last_stage    <= '0;
    end else begin
      request_stage[0] <= request_next;
      beat_stage[0]    <= issue;
      last_stage[0]    <= issue & beat_ends & egress_current.job_last;
      for (int s = 1; s <= EGR_LATENCY; s++) begin
        request_stage[s] <= request_stage[s-1];
      end
      for (int s = 1; s <= EGR_LATENCY + 2; s++) begin
        beat_stage[s] <= beat_stage[s-1];
        last_stage[s] <= last_stage[s-1];
      end
    end
  end

  assign egr_req = request_stage[0];

  // ==========================================================================
  // Collection
  // ==========================================================================

  // West and east partitions of a row are combined first, then the rows
  logic [2:0][383:0] row_next;
  logic [2:0][383:0] row_data;
  logic [5:0][383:0] lane_mask;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 3; j++) begin
        lane_mask[i][128*j +: 128] = {128{request_stage[EGR_LATENCY][i][j]}};
      end
    end
    for (int r = 0; r < 3; r++) begin
      row_next[r] = (egr_data[2*r] & lane_mask[2*r]) | (egr_data[2*r+1] & lane_mask[2*r+1]);
    end
  end

  always_ff @(posedge data_clk) begin
    if (beat_stage[EGR_LATENCY]) begin
      row_data <= row_next;
    end
  end

  always_ff @(posedge data_clk) begin
    if (beat_stage[EGR_LATENCY+1]) begin
      out_data <= row_data[0] | row_data[1] | row_data[2];
    end
  end

  assign out_valid    = beat_stage[EGR_LATENCY+2];
  assign job_finished = last_stage[EGR_LATENCY+2];
  assign egress_idle  = (beat_stage == '0);

endmodule
