// ============================================================================
// part_egress.sv - result pair reads into requested lanes
// ============================================================================
module part_egress (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [2:0]        egr_req,
  output logic [2:0]        egr_valid,
  output logic [383:0]      egr_data,

  output logic [3:0]        bank_read,
  output logic [3:0][7:0]   bank_address,
  input  logic [3:0][127:0] bank_data,

  output logic              slot_free,
  output logic              busy
);

  logic [2:0]        request_q;
  logic [2:0]        lane_valid;
  logic [2:0][1:0]   lane_source;
  logic [2:0][127:0] lane_data;

  logic [4:0]        out_pair;
  logic [3:0]        out_slot;

  logic [2:0][1:0]   lane_offset;
  logic [2:0][5:0]   lane_index;
  logic [2:0][4:0]   lane_pair;
  logic [2:0][3:0]   lane_slot;
  logic [2:0][1:0]   lane_bank;
  logic [2:0][7:0]   lane_address;
  logic [1:0]        request_count;
  logic [5:0]        next_index;

  // Request pipeline, egr_valid follows egr_req by three cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      lane_valid <= '0;
      egr_valid <= '0;
    end else begin
      request_q <= egr_req;
      lane_valid <= request_q;
      egr_valid <= lane_valid;
    end
  end

  // Lanes take consecutive pairs in lane order
  always_comb begin
    lane_offset[0] = 2'd0;
    lane_offset[1] = {1'b0, request_q[0]};
    lane_offset[2] = {1'b0, request_q[0]} + {1'b0, request_q[1]};
    request_count = lane_offset[2] + {1'b0, request_q[2]};
    next_index = {1'b0, out_pair} + {4'd0, request_count};

    for (int j = 0; j < 3; j++) begin
      lane_index[j] = {1'b0, out_pair} + {4'd0, lane_offset[j]};
      lane_pair[j] = lane_index[j][4:0];
      lane_slot[j] = lane_index[j][5] ? out_slot + 4'd1 : out_slot;
      lane_bank[j] = lane_pair[j][3:2] + lane_pair[j][1:0];
      lane_address[j] = {1'b1, lane_slot[j], lane_pair[j][4:2]};
    end
  end

  always_comb begin
    bank_read = '0;
    bank_address = '0;
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (request_q[j] && lane_bank[j] == 2'(i)) begin
          bank_read[i] = 1'b1;
          bank_address[i] = bank_address[i] | lane_address[j];
        end
      end
    end
  end

  // Result column pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pair <= '0;
      out_slot <= '0;
    end else if (|request_q) begin
      out_pair <= next_index[4:0];
      if (next_index[5]) begin
        out_slot <= out_slot + 4'd1;
      end
    end
  end

  assign slot_free = next_index[5];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (request_q[j]) begin
        lane_source[j] <= lane_bank[j];
      end
    end
  end

  // Output registers, cleared one cycle after the last valid lane
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      lane_data[j] = lane_valid[j] ? bank_data[lane_source[j]] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (lane_valid[j] || egr_valid[j] || !rst_n) begin
        egr_data[128*j +: 128] <= lane_data[j];
      end
    end
  end

  assign busy = |{request_q, lane_valid, egr_valid};

endmodule
