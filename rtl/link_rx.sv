// ============================================================================
// link_rx.sv - input link, credits and dealer
// ============================================================================
module link_rx
  import spine_pkg::*;
(
  input  logic                  clk,
  input  logic                  data_clk,
  input  logic                  rst_n,

  input  logic [383:0]          in_data,
  input  logic                  in_valid,
  output logic                  in_credit,

  input  logic                  job_active,
  input  logic                  link_open,
  input  column_t               credit_current,
  input  column_t               credit_following,
  output logic                  credit_step,
  input  column_t               deal_current,
  input  column_t               deal_following,
  output logic                  deal_step,
  input  logic [5:0]            slot_free,
  input  logic [5:0]            col_done,

  input  logic                  epoch_ready,
  output logic                  epoch_take,
  output logic [5:0]            bank_busy,

  output logic [5:0][2:0]       ing_valid,
  output logic [5:0][2:0]       ing_first,
  output logic                  ing_bank,
  output logic [1:0]            ing_row,
  output logic [383:0]          ing_data,

  output logic [5:0]            ingress_hit,
  output logic [5:0]            input_pending,
  output logic                  credits_idle
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         beat_valid;
  logic [383:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  // The beat is taken on every edge of the datapath clock, with no enable, so
  // that in_valid fans out only to the control flops and the input budget
  // holds at the slow corner. It is read only in the cycle after a valid beat
  // (deal_beat implies beat_valid).
  always_ff @(posedge data_clk) begin
    beat_data <= in_data;
  end

  // ==========================================================================
  // Credit issue
  // ==========================================================================

  // Pair of the current column that lane 0 of the next credited beat carries
  logic [4:0]      credit_pair;
  logic [6:0]      credits_out;
  logic [5:0][4:0] free_slots;
  logic [5:0]      slot_ready;
  logic            credit_start_current;
  logic            credit_start_next;
  logic            credit_ends;
  column_t         credit_column;
  logic            credit_room;
  logic            slot_ok;
  logic            epoch_ok;
  logic            credit_issue;
  logic            reserve;
  logic [5:0]      reserve_part;
  logic            epoch_taken;

  assign credit_start_current = (credit_pair == 5'd0);
  assign credit_start_next    = (credit_pair[4:1] == 4'b1111) & !credit_current.pass_last;
  assign credit_ends          = (credit_pair >= 5'd29);
  assign credit_column        = credit_start_current ? credit_current : credit_following;

  // A beat registered this cycle returns its credit at once, so that a
  // round trip of 62 cycles at the ports still runs at one beat a cycle
  assign credit_room = !credits_out[6] | beat_valid;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      slot_ready[i] = (free_slots[i] != 5'd0);
    end
  end

  // Every hold acts here: a new column needs a free slot and a written epoch
  assign slot_ok  = |(credit_column.part & slot_ready);
  assign epoch_ok = !credit_column.epoch_first | (epoch_ready & !epoch_taken);

  assign credit_issue = job_active
                      & link_open
                      & credit_current.valid
                      & credit_room
                      & (!(credit_start_current | credit_start_next) | (slot_ok & epoch_ok));

  assign reserve      = credit_issue & (credit_start_current | credit_start_next);
  assign reserve_part = reserve ? credit_column.part : 6'd0;
  assign credit_step  = credit_issue & credit_ends;
  assign epoch_take   = epoch_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit   <= 1'b0;
      credit_pair <= 5'd0;
      credits_out <= 7'd0;
    end else begin
      in_credit   <= credit_issue;
      credits_out <= credits_out + {6'd0, credit_issue} - {6'd0, beat_valid};
      if (!job_active) begin
        credit_pair <= 5'd0;
      end else if (credit_issue) begin
        credit_pair <= (credit_ends && credit_current.pass_last) ? 5'd0 : credit_pair + 5'd3;
      end
    end
  end

  assign credits_idle = (credits_out == 7'd0) & !beat_valid;

  // ==========================================================================
  // Slot and bank accounting
  // ==========================================================================

  // Columns dealt and not yet written back, and those of them that belong to
  // epochs before the one being credited, whose bank the generator reuses.
  // The older count is taken a cycle after the epoch's first credit, net of
  // that column; the generator sees the epoch as taken only then.
  logic [5:0][5:0] pending;
  logic [5:0][5:0] older;
  logic [5:0][3:0] arriving;
  logic [5:0]      deal_last_part;
  logic [5:0]      reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_taken <= 1'b0;
      reserved    <= 6'd0;
      for (int i = 0; i < 6; i++) begin
        free_slots[i] <= 5'd16;
        pending[i]    <= 6'd0;
        older[i]      <= 6'd0;
        arriving[i]   <= 4'd0;
      end
    end else begin
      epoch_taken <= reserve & credit_column.epoch_first;
      reserved    <= reserve_part;
      for (int i = 0; i < 6; i++) begin
        free_slots[i] <= free_slots[i] + {4'd0, slot_free[i]} - {4'd0, reserve_part[i]};
        pending[i]    <= pending[i] + {5'd0, reserve_part[i]} - {5'd0, col_done[i]};
        arriving[i]   <= arriving[i] + {3'd0, reserve_part[i]} - {3'd0, deal_last_part[i]};
        if (epoch_taken) begin
          older[i] <= pending[i] - {5'd0, reserved[i]} - {5'd0, col_done[i]};
        end else if (col_done[i] && older[i] != 6'd0) begin
          older[i] <= older[i] - 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      bank_busy[i]     = (older[i] != 6'd0);
      input_pending[i] = (arriving[i] != 4'd0);
    end
  end

  // ==========================================================================
  // Dealer
  // ==========================================================================

  logic [4:0]      deal_pair;
  logic            deal_beat;
  logic            deal_ends;
  logic            deal_start_current;
  logic            deal_next_in_beat;
  logic [2:0]      lane_current;
  logic [2:0]      lane_next;
  logic [2:0]      lane_first;
  column_t         deal_column;
  logic [5:0][2:0] valid_next;
  logic [5:0][2:0] first_next;

  assign deal_beat          = beat_valid & job_active & deal_current.valid;
  assign deal_ends          = (deal_pair >= 5'd29);
  assign deal_start_current = (deal_pair == 5'd0);
  assign deal_next_in_beat  = (deal_pair[4:1] == 4'b1111) & !deal_current.pass_last;
  assign deal_column        = deal_start_current ? deal_current : deal_following;

  // Lane owners: the current column, the next one, or a pad after a pass end
  assign lane_current[0] = 1'b1;
  assign lane_current[1] = (deal_pair != 5'd31);
  assign lane_current[2] = (deal_pair <= 5'd29);
  assign lane_next       = ~lane_current & {3{!deal_current.pass_last}};
  assign lane_first[0]   = deal_start_current;
  assign lane_first[1]   = (deal_pair == 5'd31) & !deal_current.pass_last;
  assign lane_first[2]   = (deal_pair == 5'd30) & !deal_current.pass_last;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 3; j++) begin
        valid_next[i][j] = deal_beat
                         & ((lane_current[j] & deal_current.part[i]) | (lane_next[j] & deal_following.part[i]));
        first_next[i][j] = deal_beat & lane_first[j] & deal_column.part[i];
      end
      ingress_hit[i] = deal_beat
                     & (deal_current.part[i] | (deal_next_in_beat & deal_following.part[i]));
    end
  end

  assign deal_step      = deal_beat & deal_ends;
  assign deal_last_part = deal_step ? deal_current.part : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_pair <= 5'd0;
    end else if (!job_active) begin
      deal_pair <= 5'd0;
    end else if (deal_beat) begin
      deal_pair <= (deal_ends && deal_current.pass_last) ? 5'd0 : deal_pair + 5'd3;
    end
  end

  // ==========================================================================
  // Broadcast registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= '0;
      ing_first <= '0;
    end else begin
      ing_valid <= valid_next;
      ing_first <= first_next;
    end
  end

  always_ff @(posedge clk) begin
    if (deal_beat) begin
      ing_bank <= deal_column.bank;
      ing_row  <= deal_column.row;
    end
  end

  always_ff @(posedge data_clk) begin
    if (deal_beat) begin
      ing_data <= beat_data;
    end
  end

endmodule
