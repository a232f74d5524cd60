// ============================================================================
// column_walker.sv - column order of a job, two columns ahead
// ============================================================================
module column_walker
  import spine_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [5:0]       part_enable,
  input  logic [1:0]       last_pass,
  input  logic [3:0][18:0] rows,
  input  logic [3:0][22:0] repeats,
  input  logic             load,
  input  logic             step,
  output column_t          current,
  output column_t          following
);

  // Position of the column after the following one; the row and repeat
  // counts run down to 1
  logic        ahead_valid;
  logic [1:0]  ahead_pass;
  logic [22:0] ahead_repeat_left;
  logic [18:0] ahead_rows_left;
  logic [1:0]  ahead_row;
  logic [5:0]  ahead_part;
  logic        ahead_bank;
  logic        ahead_pass_first;
  logic        ahead_epoch_first;

  column_t     ahead;
  logic        row_last;
  logic        shift;
  logic [5:0]  first_part;
  logic [5:0]  above_part;
  logic [5:0]  next_part;
  logic [1:0]  next_pass;

  // ==========================================================================
  // Dealer order
  // ==========================================================================

  assign first_part = part_enable & (~part_enable + 6'd1);
  assign above_part = part_enable & ~((ahead_part << 1) - 6'd1);
  assign next_part  = (above_part != '0) ? (above_part & (~above_part + 6'd1)) : first_part;
  assign next_pass  = ahead_pass + 2'd1;

  // ==========================================================================
  // Descriptor of the position
  // ==========================================================================

  assign row_last = (ahead_repeat_left == 23'd1);

  assign ahead.valid       = ahead_valid;
  assign ahead.part        = ahead_part;
  assign ahead.bank        = ahead_bank;
  assign ahead.row         = ahead_row;
  assign ahead.pass        = ahead_pass;
  assign ahead.pass_first  = ahead_pass_first;
  assign ahead.pass_last   = row_last & (ahead_rows_left == 19'd1);
  assign ahead.epoch_first = ahead_epoch_first;
  assign ahead.epoch_rows  = (ahead_rows_left > 19'd3) ? 3'd4 : ahead_rows_left[2:0];
  assign ahead.job_last    = ahead.pass_last & (ahead_pass == last_pass);

  // Refill both stages after a load, then move only on request
  assign shift = step | (!current.valid & (following.valid | ahead_valid));

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (shift) begin
      current   <= following;
      following <= ahead;
    end
    if (!rst_n || load) begin
      current.valid   <= 1'b0;
      following.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else if (load) begin
      ahead_valid <= 1'b1;
    end else if (shift) begin
      ahead_valid <= ahead_valid & !ahead.job_last;
    end
  end

  // ==========================================================================
  // Position
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load) begin
      ahead_pass        <= 2'd0;
      ahead_repeat_left <= repeats[0];
      ahead_rows_left   <= rows[0];
      ahead_row         <= 2'd0;
      ahead_part        <= first_part;
      ahead_bank        <= 1'b0;
      ahead_pass_first  <= 1'b1;
      ahead_epoch_first <= 1'b1;
    end else if (shift && ahead_valid) begin
      if (ahead.pass_last) begin
        ahead_pass        <= next_pass;
        ahead_repeat_left <= repeats[next_pass];
        ahead_rows_left   <= rows[next_pass];
        ahead_row         <= 2'd0;
        ahead_part        <= first_part;
        ahead_bank        <= !ahead_bank;
        ahead_pass_first  <= 1'b1;
        ahead_epoch_first <= 1'b1;
      end else if (row_last) begin
        ahead_repeat_left <= repeats[ahead_pass];
        ahead_rows_left   <= ahead_rows_left - 19'd1;
        ahead_row         <= ahead_row + 2'd1;
        ahead_part        <= next_part;
        ahead_bank        <= ahead_bank ^ (ahead_row == 2'd3);
        ahead_pass_first  <= 1'b0;
        ahead_epoch_first <= (ahead_row == 2'd3);
      end else begin
        ahead_repeat_left <= ahead_repeat_left - 23'd1;
        ahead_part        <= next_part;
        ahead_pass_first  <= 1'b0;
        ahead_epoch_first <= 1'b0;
      end
    end
  end

endmodule
