// ============================================================================
// tile_store.sv - four-bank column tile store
// ============================================================================
module tile_store (
  input  logic              clk,
  input  logic              macro_off,
  input  logic              bist_mode,

  input  logic [3:0]        ingress_write,
  input  logic [3:0][7:0]   ingress_address,
  input  logic [3:0][127:0] ingress_data,

  input  logic [3:0]        egress_read,
  input  logic [3:0][7:0]   egress_address,

  input  logic [3:0]        load_request,
  input  logic [3:0][7:0]   load_address,
  output logic [3:0]        load_grant,

  input  logic              writeback_request,
  input  logic [1:0]        writeback_bank,
  input  logic [7:0]        writeback_address,
  input  logic [127:0]      writeback_data,
  output logic              writeback_grant,

  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic [7:0]        bist_address,
  input  logic              bist_pattern,

  output logic [3:0][127:0] read_data,
  output logic [3:0]        macro_enable
);

  logic [3:0]        writeback_hit;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_data;

  // Per-bank grant: ingress, egress, stage-one read, write-back
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      load_grant[i] = load_request[i] & ~ingress_write[i] & ~egress_read[i];
      writeback_hit[i] = writeback_request & (writeback_bank == 2'(i)) & ~ingress_write[i] & ~egress_read[i] & ~load_request[i];
    end
    writeback_grant = |writeback_hit;
  end

  // Macro port selection
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (bist_mode) begin
        bank_enable[i] = bist_enable;
        bank_write[i] = bist_write;
        bank_address[i] = bist_address;
        bank_data[i] = {128{bist_pattern}};
      end else begin
        bank_enable[i] = ingress_write[i] | egress_read[i] | load_request[i] | writeback_hit[i];
        bank_write[i] = ingress_write[i] | writeback_hit[i];
        if (ingress_write[i]) begin
          bank_address[i] = ingress_address[i];
        end else if (egress_read[i]) begin
          bank_address[i] = egress_address[i];
        end else if (load_request[i]) begin
          bank_address[i] = load_address[i];
        end else begin
          bank_address[i] = writeback_address;
        end
        bank_data[i] = ingress_write[i] ? ingress_data[i] : writeback_data;
      end
      macro_enable[i] = bank_enable[i] & ~macro_off;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank
    sram_256x128 u_bank (
      .clk        (clk),
      .enable     (macro_enable[i]),
      .write      (bank_write[i]),
      .address    (bank_address[i]),
      .write_data (bank_data[i]),
      .read_data  (read_data[i])
    );
  end

endmodule
