// ============================================================================
// part_ingress.sv - partition input registers and tile writes
// ============================================================================
module part_ingress (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [2:0]        ing_valid,
  input  logic [2:0]        ing_first,
  input  logic              ing_bank,
  input  logic [1:0]        ing_row,
  input  logic [383:0]      ing_data,

  output logic [3:0]        bank_write,
  output logic [3:0][7:0]   bank_address,
  output logic [3:0][127:0] bank_data,

  output logic              column_first,
  output logic [2:0]        column_descriptor,
  output logic              column_complete,
  output logic              beat_pending
);

  logic [2:0]        valid_q;
  logic [2:0]        first_q;
  logic [2:0]        descriptor_q;
  logic [2:0][127:0] lane_data;

  logic [3:0]        fill_slot;
  logic [4:0]        fill_pair;

  logic [2:0]        after_first;
  logic [2:0][3:0]   lane_slot;
  logic [2:0][4:0]   lane_pair;
  logic [2:0][1:0]   lane_bank;
  logic [2:0][7:0]   lane_address;
  logic [2:0][3:0]   lane_hit;
  logic [4:0]        last_pair;

  // Boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      first_q <= '0;
    end else begin
      valid_q <= ing_valid;
      first_q <= ing_first;
    end
  end

  always_ff @(posedge clk) begin
    if (|ing_valid) begin
      lane_data <= ing_data;
    end
  end

  always_ff @(posedge clk) begin
    if (|ing_first) begin
      descriptor_q <= {ing_bank, ing_row};
    end
  end

  // Pair index and slot of each lane
  // A continued column always starts at lane 0, so its lanes take fill_pair + j.
  always_comb begin
    after_first[0] = first_q[0];
    after_first[1] = first_q[0] | first_q[1];
    after_first[2] = |first_q;

    lane_pair[0] = after_first[0] ? 5'd0 : fill_pair;
    lane_pair[1] = first_q[1] ? 5'd0 : first_q[0] ? 5'd1 : fill_pair + 5'd1;
    lane_pair[2] = first_q[2] ? 5'd0 : first_q[1] ? 5'd1 : first_q[0] ? 5'd2 : fill_pair + 5'd2;

    for (int j = 0; j < 3; j++) begin
      lane_slot[j] = after_first[j] ? fill_slot + 4'd1 : fill_slot;
      lane_bank[j] = lane_pair[j][3:2] + lane_pair[j][1:0];
      lane_address[j] = {1'b0, lane_slot[j], lane_pair[j][4:2]};
    end
  end

  // Bank steering, three lanes always land in three banks
  always_comb begin
    bank_write = '0;
    bank_address = '0;
    bank_data = '0;
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 4; i++) begin
        lane_hit[j][i] = valid_q[j] & (lane_bank[j] == 2'(i));
        bank_write[i] = bank_write[i] | lane_hit[j][i];
        bank_address[i] = bank_address[i] | ({8{lane_hit[j][i]}} & lane_address[j]);
        bank_data[i] = bank_data[i] | ({128{lane_hit[j][i]}} & lane_data[j]);
      end
    end
  end

  // Column tracking
  always_comb begin
    last_pair = lane_pair[0];
    if (valid_q[1]) begin
      last_pair = lane_pair[1];
    end
    if (valid_q[2]) begin
      last_pair = lane_pair[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= 4'hF;
      fill_pair <= '0;
    end else if (|valid_q) begin
      fill_pair <= last_pair + 5'd1;
      if (|first_q) begin
        fill_slot <= fill_slot + 4'd1;
      end
    end
  end

  assign column_first = |first_q;
  assign column_descriptor = descriptor_q;
  assign beat_pending = |valid_q;

  always_comb begin
    column_complete = 1'b0;
    for (int j = 0; j < 3; j++) begin
      column_complete = column_complete | (valid_q[j] & (lane_pair[j] == 5'd31));
    end
  end

endmodule
