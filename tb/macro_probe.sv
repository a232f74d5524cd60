// ============================================================================
// macro_probe.sv - macro pin logger bound into the macro models
// ============================================================================
module macro_probe
  import ntt_tb_pkg::*;
#(
  parameter int WORDS = 256
) (
  input  logic read_clk,
  input  logic read,
  input  logic write_clk,
  input  logic write
);

  int index = -1;

  // Logged under the path of the macro that it is bound into
  initial index = macros::add($sformatf("%m"), WORDS, read | write);

  always @(read or write) begin
    if (index >= 0) macros::enabled[index] = read | write;
  end

  always @(posedge read_clk) begin
    if (index >= 0) begin
      macros::edges[index]++;
      if (read === 1'b1) macros::reads[index]++;
    end
  end

  always @(posedge write_clk) begin
    if (index >= 0 && write === 1'b1) macros::writes[index]++;
  end

endmodule
