// ============================================================================
// twiddle_store.sv - two twiddle banks feeding the multiplier
// ============================================================================
module twiddle_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             macro_off,
  input  logic             bist_mode,

  input  logic             twd_we,
  input  logic             twd_bank,
  input  logic [7:0]       twd_addr,
  input  logic [63:0]      twd_data,

  input  logic             read_enable,
  input  logic             read_bank,
  input  logic [7:0]       read_address,
  output logic [63:0]      twiddle,

  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_pattern,

  output logic [1:0][63:0] read_data,
  output logic [1:0]       macro_enable,
  output logic             write_pending
);

  logic             write_q;
  logic             bank_q;
  logic [7:0]       address_q;
  logic [63:0]      data_q;
  logic             read_select;

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_data;

  // Boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= twd_we;
    end
  end

  always_ff @(posedge clk) begin
    if (twd_we) begin
      bank_q <= twd_bank;
      address_q <= twd_addr;
      data_q <= twd_data;
    end
  end

  // A write and a read of one bank in one cycle is never issued by the spine.
  // Should it happen, the write is performed and the read data is undefined.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (bist_mode) begin
        bank_enable[i] = bist_enable;
        bank_write[i] = bist_write;
        bank_address[i] = bist_address;
        bank_data[i] = {64{bist_pattern}};
      end else begin
        bank_write[i] = write_q & (bank_q == 1'(i));
        bank_enable[i] = bank_write[i] | (read_enable & (read_bank == 1'(i)));
        bank_address[i] = bank_write[i] ? address_q : read_address;
        bank_data[i] = data_q;
      end
      macro_enable[i] = bank_enable[i] & ~macro_off;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_bank
    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (macro_enable[i]),
      .write      (bank_write[i]),
      .address    (bank_address[i]),
      .write_data (bank_data[i]),
      .read_data  (read_data[i])
    );
  end

  // Read data goes to the multiplier in the cycle it leaves the macro
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_select <= read_bank;
    end
  end

  assign twiddle = read_select ? read_data[1] : read_data[0];
  assign write_pending = write_q;

endmodule
