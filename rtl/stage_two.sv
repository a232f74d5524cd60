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

  localparam int TAG_DEPTH = R8_LATENCY + GL_MUL_LATENCY;

  // Stage one may refill a mid half once the reads of the column in it have
  // reached this group. Reads then run one a cycle to the column end, ahead of
  // the new writes to every word; at two cycles a product they must reach group 7.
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

  if (MUL_CYCLES == 1) begin : g_full_rate
    assign issue_fire = issue_valid;
    assign slot_end = issue_valid;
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
  end

  assign last_of_group = slot_end & (issue_d == 3'd7);
  assign last_of_column = last_of_group & (issue_group == 3'd7);

  // A column starts with group 0 read and its output half free
  assign start_now = next_full & ~out_busy[~issue_half] & (~issue_valid | last_of_column);
  assign continue_now = last_of_group & (issue_group != 3'd7);
  assign transfer = start_now | continue_now;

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
    if (continue_now) begin
      assert (next_full);
    end
  end

  // ---------------------------------------------------------------------------
  // Radix-8 stage, twiddle read and multiply
  // ---------------------------------------------------------------------------
  logic [9:0]           issue_tag;
  logic [TAG_DEPTH-1:0] tag_valid;
  logic [9:0]           tag_pipe [TAG_DEPTH];
  logic                 twiddle_valid;
  logic [9:0]           twiddle_tag;
  logic [9:0]           write_tag;

  logic                 sum_valid;
  logic [63:0]          sum;

  // X[c + 8d] with its half and twiddle descriptor {bank, row}
  assign issue_tag = {issue_half, issue_d, issue_group, descriptor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_DEPTH-2:0], issue_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      tag_pipe[0] <= issue_tag;
    end
    for (int i = 1; i < TAG_DEPTH; i++) begin
      if (tag_valid[i-1]) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  // The twiddle read is issued one cycle before the sum leaves the stage
  if (R8_LATENCY > 1) begin : g_twiddle_tag
    assign twiddle_valid = tag_valid[R8_LATENCY-2];
    assign twiddle_tag = tag_pipe[R8_LATENCY-2];
  end else begin : g_twiddle_issue
    assign twiddle_valid = issue_fire;
    assign twiddle_tag = issue_tag;
  end

  assign twiddle_read = twiddle_valid;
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

  assign write_tag = tag_pipe[TAG_DEPTH-1];
  assign out_write_half = write_tag[9];
  assign out_write_index = write_tag[8:3];
  assign out_done = out_write & (write_tag[8:3] == 6'd63);

endmodule
