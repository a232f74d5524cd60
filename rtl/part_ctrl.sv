// ============================================================================
// part_ctrl.sv - partition slot counts, half flags and status
// ============================================================================
module part_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [2:0]      ing_valid,
  input  logic            twd_we,

  input  logic            column_first,
  input  logic [2:0]      column_descriptor,
  input  logic            column_complete,
  input  logic            beat_pending,

  output logic            load_ready,
  input  logic            load_take,
  input  logic            slot_release,

  output logic            result_free,
  output logic [1:0]      mid_busy,
  input  logic            column_start,
  input  logic            start_half,
  input  logic            mid_done,
  input  logic            mid_done_half,

  output logic [1:0]      mid_full,
  output logic [1:0][2:0] mid_descriptor,
  input  logic            read_start,
  input  logic            read_half,
  input  logic            mid_release,

  output logic [1:0]      out_busy,
  input  logic            issue_start,
  input  logic            issue_start_half,
  input  logic            out_done,
  input  logic            out_done_half,

  output logic [1:0]      out_full,
  input  logic            writeback_take,
  input  logic            writeback_done,
  input  logic            writeback_half,

  input  logic            egress_free,
  input  logic            egress_busy,
  input  logic            twiddle_pending,
  input  logic            bist_active,

  output logic            sts_slot_free,
  output logic            sts_col_done,
  output logic            sts_idle
);

  logic [4:0]      input_held;
  logic [4:0]      input_complete;
  logic [4:0]      results_held;
  logic [3:0]      descriptor_write;
  logic [3:0]      descriptor_read;
  logic [2:0]      descriptors [16];
  logic            idle_next;

  // Input slots: held from the first pair until stage one has read them all
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_held <= '0;
      input_complete <= '0;
    end else begin
      input_held <= input_held + {4'd0, column_first} - {4'd0, slot_release};
      input_complete <= input_complete + {4'd0, column_complete} - {4'd0, load_take};
    end
  end

  assign load_ready = (input_complete != 5'd0);

  // Result slots: reserved at the stage-one start, freed by egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_held <= '0;
    end else begin
      results_held <= results_held + {4'd0, column_start} - {4'd0, egress_free};
    end
  end

  assign result_free = (results_held != 5'd16);

  // Twiddle descriptors, in column order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write <= '0;
      descriptor_read <= '0;
    end else begin
      if (column_first) begin
        descriptor_write <= descriptor_write + 4'd1;
      end
      if (column_start) begin
        descriptor_read <= descriptor_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_first) begin
      descriptors[descriptor_write] <= column_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (column_start) begin
      mid_descriptor[start_half] <= descriptors[descriptor_read];
    end
  end

  // Mid transpose halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_busy <= '0;
      mid_full <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (column_start && start_half == 1'(h)) begin
          mid_busy[h] <= 1'b1;
        end else if (mid_release && read_half == 1'(h)) begin
          mid_busy[h] <= 1'b0;
        end

        if (mid_done && mid_done_half == 1'(h)) begin
          mid_full[h] <= 1'b1;
        end else if (read_start && read_half == 1'(h)) begin
          mid_full[h] <= 1'b0;
        end
      end
    end
  end

  // Output transpose halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= '0;
      out_full <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (issue_start && issue_start_half == 1'(h)) begin
          out_busy[h] <= 1'b1;
        end else if (writeback_done && writeback_half == 1'(h)) begin
          out_busy[h] <= 1'b0;
        end

        if (out_done && out_done_half == 1'(h)) begin
          out_full[h] <= 1'b1;
        end else if (writeback_take && writeback_half == 1'(h)) begin
          out_full[h] <= 1'b0;
        end
      end
    end
  end

  // Status outputs
  // Idle also looks at the ingress and twiddle strobes at the ports, because
  // both reach a macro in the cycle after the port and the flag must be low then.
  assign idle_next = (input_held == 5'd0) & (results_held == 5'd0) & ~beat_pending & ~egress_busy & ~twiddle_pending & ~bist_active & ~(|ing_valid) & ~twd_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_slot_free <= 1'b0;
      sts_col_done <= 1'b0;
      sts_idle <= 1'b1;
    end else begin
      sts_slot_free <= slot_release;
      sts_col_done <= writeback_done;
      sts_idle <= idle_next;
    end
  end

endmodule
