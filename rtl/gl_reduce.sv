// ============================================================================
// gl_reduce.sv - carry-propagate add and final reduction below p
// ============================================================================
module gl_reduce (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [67:0] sum,
  input  logic [67:0] carry,
  output logic        out_valid,
  output logic [63:0] result
);

  // Low word add
  logic [64:0] low_total;
  logic [4:0]  high_total;
  logic        add_valid_q;
  logic [63:0] low_q;
  logic        low_carry_q;
  logic [4:0]  high_q;

  assign low_total = {1'b0, sum[63:0]} + {1'b0, carry[63:0]};
  assign high_total = {1'b0, sum[67:64]} + {1'b0, carry[67:64]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid_q <= 1'b0;
    end else begin
      add_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      low_q <= low_total[63:0];
      low_carry_q <= low_total[64];
      high_q <= high_total;
    end
  end

  // High part times 2^64 = 2^32 - 1
  // The value is low + H * (2^32 - 1) with H at most 8, below 2p, so one
  // subtraction of p is enough. Adding 2^32 - 1 instead of subtracting p
  // lets the carry out of the second adder pick the result.
  logic [4:0]  high;
  logic [4:0]  high_less_one;
  logic        high_nonzero;
  logic [63:0] fold_word;
  logic [63:0] fold_word_next;
  logic [63:0] kept;
  logic [64:0] reduced;
  logic        out_valid_q;
  logic [63:0] result_q;

  // The carry only selects between increments of the registered high part
  assign high = low_carry_q ? high_q + 5'd1 : high_q;
  assign high_less_one = low_carry_q ? high_q : high_q - 5'd1;
  assign high_nonzero = low_carry_q | (|high_q);
  assign fold_word = {27'b0, high_less_one & {5{high_nonzero}}, {27{high_nonzero}}, ~high_less_one & {5{high_nonzero}}};
  assign fold_word_next = {27'b0, high, {27{1'b1}}, ~high};
  assign kept = low_q + fold_word;
  assign reduced = {1'b0, low_q} + {1'b0, fold_word_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= add_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid_q) begin
      if (reduced[64]) begin
        result_q <= reduced[63:0];
      end else begin
        result_q <= kept;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign result = result_q;

endmodule
