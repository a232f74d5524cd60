// ============================================================================
// stage_two.sv - second radix-8 stage and twiddle multiply
// ============================================================================
module stage_two
  import ntt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       mid_full,
  output logic             read_start,
  output logic             read_half,
  output logic             mid_release,

  input  logic [1:0]       out_busy,
  output logic             issue_start,
  output logic             issue_start_half,
  input  logic [1:0][2:0]  mid_descriptor,

  output logic             mid_read,
  output logic [5:0]       mid_read_address,
  input  logic [63:0]      mid_read_word,

  input  logic             mid_write,
  input  logic             mid_write_half,
  input  logic [5:0]       mid_write_address,

  output logic             twiddle_read,
  output logic             twiddle_bank,
  output logic [7:0]       twiddle_address,
  input  logic [63:0]      twiddle,

  output logic             out_write,
  output logic             out_write_half,
  output logic [5:0]       out_write_index,
  output logic [63:0]      out_write_data,
  output logic             out_done
);

  // Stage one may refill a mid half once the reads of the column in it reach
  // this group. From there the reads run one a cycle to the end of the column
  // and stay ahead of the new writes to every word. At two cycles a product
  // they must first reach group 7.
  localparam logic [2:0] RELEASE_GROUP = (MUL_CYCLES == 1) ? 3'd6 : 3'd7;

  // ---------------------------------------------------------------------------
  // Mid transpose reader
  // ---------------------------------------------------------------------------
  logic             read_active;
  logic [2:0]       read_b;
  logic [2:0]       read_group;
  logic             next_full;
  logic             capture_valid;
  logic [2:0]       capture_b;
  logic [6:0][63:0] next_word;

  logic             transfer;
  logic             read_go;
  logic             reading;
  logic [2:0]       read_index;
  logic             last_read;

  // Group c is Z[b][c], b = 0..7, at words 8b + c. The eighth word stays on the
  // read port until the transfer, so only seven words are buffered.
  assign read_go = ~read_active & (~next_full | transfer) & ((read_group != 3'd0) | mid_full[read_half]);
  assign reading = read_go | read_active;
  assign read_index = read_active ? read_b : 3'd0;
  assign last_read = reading & (read_index == 3'd7);

  assign mid_read = reading;
  assign mid_read_address = {read_index, read_group};
  assign read_start = read_go & (read_group == 3'd0);
  assign mid_release = read_go & (read_group == RELEASE_GROUP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_b <= '0;
      read_group <= '0;
      read_half <= 1'b0;
      next_full <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (read_go) begin
        read_active <= 1'b1;
        read_b <= 3'd1;
      end else if (read_active) begin
        read_b <= read_b + 3'd1;
        if (read_b == 3'd7) begin
          read_active <= 1'b0;
        end
      end

      if (last_read) begin
        read_group <= read_group + 3'd1;
        if (read_group == 3'd7) begin
          read_half <= ~read_half;
        end
      end

      if (last_read) begin
        next_full <= 1'b1;
      end else if (transfer) begin
        next_full <= 1'b0;
      end

      capture_valid <= reading & ~last_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      capture_b <= read_index;
    end
  end

  // Refill hazard check
  // Flag a stage-one write to a word that is still to be read in the current
  // column. A write in the cycle of that word's read is safe, because the
  // macro returns the old word.
  logic [2:0] write_b;
  logic [2:0] write_c;
  logic       write_pending;

  assign write_b = mid_write_address[5:3];
  assign write_c = mid_write_address[2:0];

  always_comb begin
    if (mid_write_half != read_half) begin
      write_pending = mid_full[mid_write_half];
    end else if (mid_full[read_half] | read_active | (read_group != 3'd0)) begin
      write_pending = (write_c > read_group) | ((write_c == read_group) & (~reading | (write_b > read_index)));
    end else begin
      write_pending = 1'b0;
    end
  end

  // Judged only once a reset has reached the stage, since a random power-up
  // state may break it before then. reset_seen drives nothing but the
  // assertion, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && mid_write) begin
      assert (!write_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      next_word[capture_b] <= mid_read_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue sequencer
  // ---------------------------------------------------------------------------
  logic             issue_valid;
  logic [2:0]       issue_group;
  logic [2:0]       issue_d;
  logic             issue_half;
  logic             issue_fire;
  logic             slot_end;
  logic [2:0]       descriptor;
  logic [7:0][63:0] operand;

  logic             last_of_group;
  logic             last_of_column;
  logic             start_now;
  logic             continue_now;

  logic             transfer_q;
  logic             start_q;
  logic             issue_next;
  logic             group_end_next;
  logic             column_end_next;
  logic             full_next;
  logic             half_next;
  logic             start_next;
  logic             continue_next;

  if (MUL_CYCLES == 1) begin : g_full_rate
    assign issue_fire = issue_valid;
    assign slot_end = issue_valid;
    assign group_end_next = issue_valid & (issue_d == 3'd6);
  end else begin : g_half_rate
    logic pace;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pace <= 1'b0;
      end else if (issue_valid) begin
        pace <= ~pace;
      end
    end
    assign issue_fire = issue_valid & ~pace;
    assign slot_end = issue_valid & pace;
    assign group_end_next = issue_valid & (issue_d == 3'd7) & ~pace;
  end

  assign last_of_group = slot_end & (issue_d == 3'd7);
  assign last_of_column = last_of_group & (issue_group == 3'd7);

  // Operand moves are decided a cycle ahead, so that the register enables
  // hang off flops. The output half is taken as busy a cycle longer.
  assign transfer = transfer_q;
  assign start_now = transfer_q & start_q;
  assign continue_now = transfer_q & ~start_q;

  assign issue_next = transfer | (issue_valid & ~last_of_group);
  assign column_end_next = group_end_next & (issue_group == 3'd7);
  assign full_next = (next_full & ~transfer) | last_read;
  assign half_next = issue_half ^ start_now;

  // A column starts with group 0 read and its output half free
  assign start_next = full_next & ~out_busy[~half_next] & (column_end_next | ~issue_next);
  assign continue_next = group_end_next & (issue_group != 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      transfer_q <= start_next | continue_next;
      start_q <= start_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_group <= '0;
      issue_d <= '0;
      issue_half <= 1'b1;
    end else begin
      if (transfer) begin
        issue_valid <= 1'b1;
      end else if (last_of_group) begin
        issue_valid <= 1'b0;
      end

      if (slot_end) begin
        issue_d <= issue_d + 3'd1;
      end

      if (start_now) begin
        issue_group <= '0;
        issue_half <= ~issue_half;
      end else if (continue_now) begin
        issue_group <= issue_group + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      descriptor <= mid_descriptor[~issue_half];
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      operand[6:0] <= next_word;
      operand[7] <= mid_read_word;
    end
  end

  assign issue_start = start_now;
  assign issue_start_half = ~issue_half;

  always_ff @(posedge clk) begin
    if (rst_n && continue_now) begin
      assert (next_full);
    end
  end

  // ---------------------------------------------------------------------------
  // Radix-8 stage, twiddle read and multiply
  // ---------------------------------------------------------------------------
  // The twiddle read leaves from the front of the tag pipe, one cycle before
  // the sum leaves the stage, so R8_LATENCY must be at least 2.
  localparam int FRONT_DEPTH = R8_LATENCY - 1;
  localparam int BACK_DEPTH  = GL_MUL_LATENCY + 1;

  logic [9:0]             issue_tag;
  logic [FRONT_DEPTH-1:0] front_valid;
  logic [9:0]             front_pipe [FRONT_DEPTH];
  logic [BACK_DEPTH-2:0]  back_valid;
  logic [6:0]             back_pipe [BACK_DEPTH];
  logic [9:0]             twiddle_tag;
  logic [6:0]             write_tag;

  logic                   sum_valid;
  logic [63:0]            sum;

  // X[c + 8d] with its half, then the twiddle descriptor {bank, row}
  assign issue_tag = {issue_half, issue_d, issue_group, descriptor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= '0;
      back_valid <= '0;
    end else begin
      front_valid[0] <= issue_fire;
      for (int i = 1; i < FRONT_DEPTH; i++) begin
        front_valid[i] <= front_valid[i-1];
      end
      back_valid[0] <= front_valid[FRONT_DEPTH-1];
      for (int i = 1; i < BACK_DEPTH - 1; i++) begin
        back_valid[i] <= back_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      front_pipe[0] <= issue_tag;
    end
    for (int i = 1; i < FRONT_DEPTH; i++) begin
      if (front_valid[i-1]) begin
        front_pipe[i] <= front_pipe[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_valid[FRONT_DEPTH-1]) begin
      back_pipe[0] <= front_pipe[FRONT_DEPTH-1][9:3];
    end
    for (int i = 1; i < BACK_DEPTH; i++) begin
      if (back_valid[i-1]) begin
        back_pipe[i] <= back_pipe[i-1];
      end
    end
  end

  assign twiddle_tag = front_pipe[FRONT_DEPTH-1];
  assign twiddle_read = front_valid[FRONT_DEPTH-1];
  assign twiddle_bank = twiddle_tag[2];
  assign twiddle_address = {twiddle_tag[1:0], twiddle_tag[8:3]};

  r8_stage u_r8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue_fire),
    .x         (operand),
    .c         (issue_d),
    .out_valid (sum_valid),
    .y         (sum)
  );

  gl_mul u_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sum_valid),
    .a         (sum),
    .b         (twiddle),
    .out_valid (out_write),
    .product   (out_write_data)
  );

  assign write_tag = back_pipe[BACK_DEPTH-1];
  assign out_write_half = write_tag[6];
  assign out_write_index = write_tag[5:0];
  assign out_done = out_write & (write_tag[5:0] == 6'd63);

endmodule
