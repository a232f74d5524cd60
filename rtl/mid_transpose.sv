// ============================================================================
// mid_transpose.sv - ping-pong transpose between the radix-8 stages
// ============================================================================
module mid_transpose (
  input  logic             clk,
  input  logic             macro_off,
  input  logic             bist_mode,

  input  logic             write_enable,
  input  logic             write_half,
  input  logic [5:0]       write_address,
  input  logic [63:0]      write_data,

  input  logic             read_enable,
  input  logic             read_half,
  input  logic [5:0]       read_address,
  output logic [63:0]      read_word,

  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [5:0]       bist_address,
  input  logic             bist_pattern,

  output logic [1:0][63:0] read_data,
  output logic [1:0]       macro_enable
);

  logic [1:0]       port_read;
  logic [1:0]       port_write;
  logic [1:0][5:0]  port_read_address;
  logic [1:0][5:0]  port_write_address;
  logic [1:0][63:0] port_write_data;
  logic             word_select;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (bist_mode) begin
        port_read[i] = bist_read & ~macro_off;
        port_write[i] = bist_write & ~macro_off;
        port_read_address[i] = bist_address;
        port_write_address[i] = bist_address;
        port_write_data[i] = {64{bist_pattern}};
      end else begin
        port_read[i] = read_enable & (read_half == 1'(i)) & ~macro_off;
        port_write[i] = write_enable & (write_half == 1'(i)) & ~macro_off;
        port_read_address[i] = read_address;
        port_write_address[i] = write_address;
        port_write_data[i] = write_data;
      end
      macro_enable[i] = port_read[i] | port_write[i];
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    rf_64x64 u_half (
      .clk           (clk),
      .read_enable   (port_read[i]),
      .read_address  (port_read_address[i]),
      .read_data     (read_data[i]),
      .write_enable  (port_write[i]),
      .write_address (port_write_address[i]),
      .write_data    (port_write_data[i])
    );
  end

  // The selected half's read port holds its word until the next read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      word_select <= read_half;
    end
  end

  assign read_word = word_select ? read_data[1] : read_data[0];

endmodule
