// ============================================================================
// stage_one.sv - first radix-8 stage with operand loader
// ============================================================================
module stage_one
  import ntt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              load_ready,
  output logic              load_take,
  output logic              slot_release,

  input  logic              result_free,
  input  logic [1:0]        mid_busy,
  output logic              column_start,
  output logic              start_half,

  output logic [3:0]        load_request,
  output logic [3:0][7:0]   load_address,
  input  logic [3:0]        load_grant,
  input  logic [3:0][127:0] bank_data,

  output logic              mid_write,
  output logic              mid_write_half,
  output logic [5:0]        mid_write_address,
  output logic [63:0]       mid_write_data,
  output logic              mid_done
);

  localparam int TAG_DEPTH = R8_LATENCY + POW8_LATENCY;

  // ---------------------------------------------------------------------------
  // Operand loader
  // ---------------------------------------------------------------------------
  logic             load_active;
  logic             load_landing;
  logic             next_full;
  logic [3:0]       load_slot;
  logic [1:0]       load_group;
  logic [7:0]       load_done;
  logic [3:0]       arrive;
  logic [3:0]       arrive_high;

  logic [3:0][1:0]  bank_base;
  logic [3:0]       pick_high;
  logic [7:0]       granted;
  logic             group_read;
  logic             load_start;
  logic             transfer;

  logic [7:0][63:0] next_even;
  logic [7:0][63:0] next_odd;

  // Pair 4a + q of group q sits in bank (a + q) mod 4 at word 8s + a, and a < 4 is read first
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bank_base[i] = 2'(i) - load_group;
      pick_high[i] = load_done[{1'b0, bank_base[i]}];
      load_request[i] = load_active & ~(load_done[{1'b0, bank_base[i]}] & load_done[{1'b1, bank_base[i]}]);
      load_address[i] = {1'b0, load_slot, pick_high[i], bank_base[i]};
    end
  end

  always_comb begin
    granted = '0;
    for (int i = 0; i < 4; i++) begin
      if (load_grant[i]) begin
        granted[{pick_high[i], bank_base[i]}] = 1'b1;
      end
    end
    group_read = load_active & (&(load_done | granted));
  end

  // Start the next load in the cycle of the transfer. Mixed ingress and egress
  // beats can leave one bank free a cycle and hold a pair group for 14 cycles,
  // exactly the time left before the next transfer. Its data lands after the
  // transfer edge.
  assign load_start = ~load_active & ~load_landing & (~next_full | transfer) & ((load_group != 2'd0) | load_ready);
  assign load_take = load_start & (load_group == 2'd0);
  assign slot_release = load_landing & (load_group == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_landing <= 1'b0;
      load_slot <= '0;
      load_group <= '0;
      load_done <= '0;
      arrive <= '0;
    end else begin
      arrive <= load_grant;
      if (load_start) begin
        load_active <= 1'b1;
        load_done <= '0;
      end else if (load_active) begin
        load_done <= load_done | granted;
        if (group_read) begin
          load_active <= 1'b0;
          load_landing <= 1'b1;
        end
      end
      if (load_landing) begin
        load_landing <= 1'b0;
        load_group <= load_group + 2'd1;
        if (load_group == 2'd3) begin
          load_slot <= load_slot + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (load_grant[i]) begin
        arrive_high[i] <= pick_high[i];
      end
    end
  end

  // Next pair group, even elements and odd elements
  always_ff @(posedge clk) begin
    for (int a = 0; a < 8; a++) begin
      logic [1:0] bank;
      bank = 2'(a) + load_group;
      if (arrive[bank] && arrive_high[bank] == a[2]) begin
        next_even[a] <= bank_data[bank][63:0];
        next_odd[a] <= bank_data[bank][127:64];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue sequencer
  // ---------------------------------------------------------------------------
  logic             issue_valid;
  logic             column_open;
  logic [1:0]       issue_group;
  logic             issue_odd;
  logic [2:0]       issue_c;
  logic             half;

  logic [7:0][63:0] operand;
  logic [7:0][63:0] odd_hold;

  logic             last_of_half;
  logic             last_of_group;
  logic             last_of_column;
  logic             start_now;
  logic             continue_now;

  logic             transfer_q;
  logic             start_q;
  logic             swap_q;
  logic             issue_next;
  logic             ending_next;
  logic             group_end_next;
  logic             column_end_next;
  logic             full_next;
  logic             open_next;
  logic             half_next;
  logic             start_next;
  logic             continue_next;

  assign last_of_half = issue_valid & (issue_c == 3'd7);
  assign last_of_group = last_of_half & issue_odd;
  assign last_of_column = last_of_group & (issue_group == 2'd3);

  // Operand moves are decided a cycle ahead, so that the 2,048 register
  // enables hang off flops. The slot and mid-half conditions are sampled a
  // cycle early, which is safe because in between they can only turn favourable.
  assign transfer = transfer_q;
  assign start_now = transfer_q & start_q;
  assign continue_now = transfer_q & ~start_q;

  assign issue_next = transfer | (issue_valid & ~last_of_group);
  assign ending_next = issue_valid & (issue_c == 3'd6);
  assign group_end_next = ending_next & issue_odd;
  assign column_end_next = group_end_next & (issue_group == 2'd3);
  assign full_next = (next_full & ~transfer) | load_landing;
  assign open_next = start_now | (column_open & ~last_of_column);
  assign half_next = half ^ start_now;

  // A new column needs its first pair group, a result slot and a free mid half
  assign start_next = full_next & result_free & ~mid_busy[~half_next] & (column_end_next | (~issue_next & ~open_next));
  assign continue_next = full_next & ((group_end_next & (issue_group != 2'd3)) | (~issue_next & open_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
      start_q <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      transfer_q <= start_next | continue_next;
      start_q <= start_next;
      swap_q <= ending_next & ~issue_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
      issue_valid <= 1'b0;
      column_open <= 1'b0;
      issue_group <= '0;
      issue_odd <= 1'b0;
      issue_c <= '0;
      half <= 1'b1;
    end else begin
      if (transfer) begin
        next_full <= 1'b0;
      end else if (load_landing) begin
        next_full <= 1'b1;
      end

      if (transfer) begin
        issue_valid <= 1'b1;
      end else if (last_of_group) begin
        issue_valid <= 1'b0;
      end

      if (issue_valid) begin
        issue_c <= issue_c + 3'd1;
      end

      if (transfer) begin
        issue_odd <= 1'b0;
      end else if (last_of_half) begin
        issue_odd <= 1'b1;
      end

      if (start_now) begin
        issue_group <= '0;
        column_open <= 1'b1;
        half <= ~half;
      end else if (continue_now) begin
        issue_group <= issue_group + 2'd1;
      end else if (last_of_column) begin
        column_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      operand <= next_even;
      odd_hold <= next_odd;
    end else if (swap_q) begin
      operand <= odd_hold;
    end
  end

  assign column_start = start_now;
  assign start_half = ~half;

  // ---------------------------------------------------------------------------
  // Radix-8 stage and inter-stage rotation
  // ---------------------------------------------------------------------------
  logic [6:0]           issue_tag;
  logic [TAG_DEPTH-2:0] tag_valid;
  logic [6:0]           tag_pipe [TAG_DEPTH];
  logic [6:0]           shift_tag;
  logic [6:0]           write_tag;

  logic                 sum_valid;
  logic [63:0]          sum;

  assign issue_tag = {half, issue_group, issue_odd, issue_c};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid[0] <= issue_valid;
      for (int i = 1; i < TAG_DEPTH - 1; i++) begin
        tag_valid[i] <= tag_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      tag_pipe[0] <= issue_tag;
    end
    for (int i = 1; i < TAG_DEPTH; i++) begin
      if (tag_valid[i-1]) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  assign shift_tag = tag_pipe[R8_LATENCY-1];
  assign write_tag = tag_pipe[TAG_DEPTH-1];

  r8_stage u_r8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue_valid),
    .x         (operand),
    .c         (issue_c),
    .out_valid (sum_valid),
    .y         (sum)
  );

  pow8_shift u_pow8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sum_valid),
    .y         (sum),
    .b         (shift_tag[5:3]),
    .c         (shift_tag[2:0]),
    .out_valid (mid_write),
    .z         (mid_write_data)
  );

  // Z[b][c] goes to word 8b + c of the column's mid half
  assign mid_write_half = write_tag[6];
  assign mid_write_address = write_tag[5:0];
  assign mid_done = mid_write & (write_tag[5:0] == 6'd63);

endmodule
