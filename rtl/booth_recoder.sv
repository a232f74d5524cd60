// ============================================================================
// booth_recoder.sv - radix-4 Booth digits of an unsigned operand
// ============================================================================
module booth_recoder (
  input  logic [63:0] value,
  output logic [32:0] one,
  output logic [32:0] two,
  output logic [32:0] negative
);

  // Two zero bits above and one below the operand
  logic [66:0] padded;

  assign padded = {2'b00, value, 1'b0};

  for (genvar d = 0; d < 33; d++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*d+2];
    assign middle = padded[2*d+1];
    assign low = padded[2*d];
    assign one[d] = middle ^ low;
    assign two[d] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[d] = high;
  end

endmodule
