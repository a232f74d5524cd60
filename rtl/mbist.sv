// ============================================================================
// mbist.sv - March C- test of the partition macros
// ============================================================================
module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             bist_sel,
  input  logic             bist_start,
  output logic             bist_done,
  output logic [9:0]       bist_fail,

  output logic             mode,
  output logic             hold,
  output logic             active,

  output logic             sram_enable,
  output logic             sram_write,
  output logic [7:0]       sram_address,
  output logic             rf_read,
  output logic             rf_write,
  output logic [5:0]       rf_address,
  output logic             pattern,

  input  logic [3:0][127:0] tile_data,
  input  logic [1:0][63:0] mid_data,
  input  logic [127:0]     out_data,
  input  logic [1:0][63:0] twiddle_data
);

  // ---------------------------------------------------------------------------
  // Select and start registers
  // ---------------------------------------------------------------------------
  logic select_q;
  logic select_d1;
  logic select_d2;
  logic start_q;
  logic start_go;
  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      select_d1 <= 1'b0;
      select_d2 <= 1'b0;
      start_q <= 1'b0;
    end else begin
      select_q <= bist_sel;
      select_d1 <= select_q;
      select_d2 <= select_d1;
      start_q <= bist_start;
    end
  end

  // Macros are switched on select_d1 and stay disabled one cycle either side
  assign mode = select_d1;
  assign hold = (select_q ^ select_d1) | (select_d1 ^ select_d2);
  assign start_go = start_q & select_q & select_d1 & select_d2 & ~running;
  assign active = running | start_go;

  // ---------------------------------------------------------------------------
  // March engine, clocked only while selected or running
  // ---------------------------------------------------------------------------
  logic       engine_clk;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;
  logic       compare;
  logic       compare_rf;
  logic       expect_ones;

  logic       descending;
  logic       two_ops;
  logic       do_write;
  logic       last_address;
  logic       in_rf;
  logic       read_value;
  logic       write_value;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (select_q | running | compare | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign descending = (element >= 3'd3);
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign do_write = (element == 3'd0) | write_phase;
  assign last_address = descending ? (address == 8'd0) : (address == 8'hFF);
  assign in_rf = (address[7:6] == 2'b00);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
      compare <= 1'b0;
    end else if (start_go) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
      compare <= 1'b0;
    end else if (running && !select_q) begin
      running <= 1'b0;
      compare <= 1'b0;
    end else if (running) begin
      compare <= ~do_write;
      if (two_ops && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'd5) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= (element >= 3'd2) ? 8'hFF : 8'd0;
        end
      end
    end else if (compare) begin
      compare <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (running) begin
      compare_rf <= in_rf;
      expect_ones <= read_value;
    end
  end

  // Read data is checked in the cycle after the read
  logic [9:0] mismatch;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mismatch[i] = |(tile_data[i] ^ {128{expect_ones}});
    end
    mismatch[4] = compare_rf & (|(mid_data[0] ^ {64{expect_ones}}));
    mismatch[5] = compare_rf & (|(mid_data[1] ^ {64{expect_ones}}));
    mismatch[6] = compare_rf & (|(out_data[63:0] ^ {64{expect_ones}}));
    mismatch[7] = compare_rf & (|(out_data[127:64] ^ {64{expect_ones}}));
    mismatch[8] = |(twiddle_data[0] ^ {64{expect_ones}});
    mismatch[9] = |(twiddle_data[1] ^ {64{expect_ones}});
  end

  // Results leave on the ungated clock, so the ports see no gate delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else if (start_go) begin
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else if (compare) begin
      bist_fail <= bist_fail | mismatch;
      bist_done <= ~running;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro controls
  // ---------------------------------------------------------------------------
  assign sram_enable = running;
  assign sram_write = do_write;
  assign sram_address = address;
  assign rf_read = running & in_rf & ~do_write;
  assign rf_write = running & in_rf & do_write;
  assign rf_address = address[5:0];
  assign pattern = write_value;

endmodule
