// ============================================================================
// write_back.sv - output transpose to result slot copy
// ============================================================================
module write_back (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   out_full,
  output logic         column_take,
  output logic         column_written,
  output logic         active_half,

  output logic         pair_read,
  output logic [5:0]   pair_read_address,
  input  logic [127:0] pair_data,

  output logic         bank_request,
  output logic [1:0]   bank,
  output logic [7:0]   bank_address,
  output logic [127:0] bank_data,
  input  logic         bank_grant
);

  logic       pending;
  logic [4:0] pair;
  logic [3:0] slot;
  logic       start;
  logic       last_pair;

  // The pair stays on the transpose read ports until its bank is granted
  assign start = ~pending & out_full[active_half];
  assign last_pair = bank_grant & (pair == 5'd31);

  assign pair_read = start | (bank_grant & ~last_pair);
  assign pair_read_address = {active_half, start ? 5'd0 : pair + 5'd1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pair <= '0;
      slot <= '0;
      active_half <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (last_pair) begin
        pending <= 1'b0;
        slot <= slot + 4'd1;
        active_half <= ~active_half;
      end

      if (bank_grant) begin
        pair <= pair + 5'd1;
      end
    end
  end

  assign column_take = start;
  assign column_written = last_pair;

  assign bank_request = pending;
  assign bank = pair[3:2] + pair[1:0];
  assign bank_address = {1'b1, slot, pair[4:2]};
  assign bank_data = pair_data;

endmodule
