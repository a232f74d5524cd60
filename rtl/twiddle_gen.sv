// ============================================================================
// twiddle_gen.sv - twiddle row generator and twd_ bus
// ============================================================================
module twiddle_gen
  import ntt_pkg::*;
  import spine_pkg::*;
(
  input  logic             clk,
  input  logic             data_clk,
  input  logic             rst_n,

  input  logic             job_active,
  input  logic [2:0]       part_count,
  input  logic [3:0][63:0] roots,
  input  column_t          walk_current,
  output logic             walk_step,

  input  logic             epoch_take,
  output logic             epoch_ready,
  input  logic [5:0]       bank_busy,

  output logic [5:0]       twd_we,
  output logic             twd_bank,
  output logic [7:0]       twd_addr,
  output logic [63:0]      twd_data,
  output logic [5:0]       twd_active
);

  // The eight chains are eight issue slots apart, so every product is used
  // exactly LOOP cycles after its issue. The operands are registered when
  // the multiplier leaves room for it, and the rest of the loop is padded.
  localparam int LOOP          = 8 * MUL_CYCLES;
  localparam int OPERAND_STAGE = (GL_MUL_LATENCY < LOOP) ? 1 : 0;
  localparam int PAD           = LOOP - OPERAND_STAGE - GL_MUL_LATENCY;

  typedef enum logic [1:0] {
    KIND_WRITE,
    KIND_SEED,
    KIND_STEP,
    KIND_POWER
  } kind_t;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic [1:0] row;
    logic [5:0] index;
  } tag_t;

  typedef enum logic [2:0] {
    GEN_IDLE,
    GEN_POWERS,
    GEN_WAIT,
    GEN_OPEN,
    GEN_ROWS
  } state_t;

  // ==========================================================================
  // Issue slots
  // ==========================================================================

  logic tick;

  if (MUL_CYCLES == 1) begin : g_every_cycle
    assign tick = 1'b1;
  end else begin : g_every_other_cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tick <= 1'b1;
      end else begin
        tick <= !tick;
      end
    end
  end

  // ==========================================================================
  // Epoch scan
  // ==========================================================================

  // The walker visits every column once. The first E columns of an epoch
  // name every partition that will receive one of its columns.
  logic       collecting;
  logic       scan_start;
  logic       scan_continue;
  logic       info_complete;
  logic       info_take;
  logic [5:0] info_mask;
  logic [2:0] info_count;
  logic [2:0] info_rows;
  logic [1:0] info_pass;
  logic       info_pass_first;
  logic       info_bank;

  assign scan_start    = walk_current.valid & walk_current.epoch_first & !collecting;
  assign scan_continue = walk_current.valid & !walk_current.epoch_first;
  assign walk_step     = scan_start | scan_continue;

  assign info_complete = collecting
                       & ((info_count >= part_count) | !walk_current.valid | walk_current.epoch_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
    end else if (scan_start) begin
      collecting <= 1'b1;
    end else if (info_take) begin
      collecting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      info_mask       <= walk_current.part;
      info_count      <= 3'd1;
      info_rows       <= walk_current.epoch_rows;
      info_pass       <= walk_current.pass;
      info_pass_first <= walk_current.pass_first;
      info_bank       <= walk_current.bank;
    end else if (collecting && scan_continue) begin
      info_mask <= info_mask | walk_current.part;
      if (info_count != 3'd7) begin
        info_count <= info_count + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  state_t     state;
  logic [6:0] slot;
  logic [1:0] row;
  logic [5:0] epoch_mask;
  logic [2:0] epoch_rows;
  logic       epoch_bank;
  logic       bank_free;
  logic       row_end;
  logic       epoch_end;
  logic       powers_end;

  assign info_take  = tick & (state == GEN_IDLE) & job_active & info_complete;
  assign bank_free  = ((epoch_mask & bank_busy) == 6'd0);
  assign row_end    = tick & (state == GEN_ROWS) & (slot == 7'd64);
  assign epoch_end  = row_end & ({1'b0, row} == epoch_rows - 3'd1);
  assign powers_end = tick & (state == GEN_POWERS) & (slot == 7'd56);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= GEN_IDLE;
      slot        <= 7'd0;
      row         <= 2'd0;
      epoch_ready <= 1'b0;
      twd_active  <= 6'd0;
    end else begin
      if (epoch_take) begin
        epoch_ready <= 1'b0;
      end
      if (tick) begin
        case (state)
          GEN_IDLE: begin
            if (info_take) begin
              state <= info_pass_first ? GEN_POWERS : GEN_WAIT;
              slot  <= 7'd0;
            end
          end
          GEN_POWERS: begin
            slot <= slot + 7'd1;
            if (powers_end) begin
              state <= GEN_WAIT;
            end
          end
          GEN_WAIT: begin
            if (!epoch_ready && bank_free) begin
              state      <= GEN_OPEN;
              twd_active <= epoch_mask;
            end
          end
          GEN_OPEN: begin
            state <= GEN_ROWS;
            slot  <= 7'd0;
            row   <= 2'd0;
          end
          GEN_ROWS: begin
            slot <= slot + 7'd1;
            if (epoch_end) begin
              state       <= GEN_IDLE;
              epoch_ready <= 1'b1;
              twd_active  <= 6'd0;
            end else if (row_end) begin
              slot <= 7'd0;
              row  <= row + 2'd1;
            end
          end
          default: begin
            state <= GEN_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (info_take) begin
      epoch_mask <= info_mask;
      epoch_rows <= info_rows;
      epoch_bank <= info_bank;
    end
  end

  // ==========================================================================
  // Operand select
  // ==========================================================================

  // Row schedule, 65 slots: slots 0-55 run the eight chains
  // T[k+8] = T[k] * w^(8c), slot 56 advances the step w^(8c) and slots
  // 57-64 the seeds w^(cj). Slots 0-7 also write the seeds, the only row
  // entries that are not chain products. A seed advanced in the previous
  // row arrives in the slot that needs it, so it is taken from the
  // multiplier when the rows run back to back.
  logic [7:0][63:0] seed;
  logic [63:0]      seed_now;
  logic [7:0]       seed_fresh;
  logic [63:0]      step;
  logic [8:1][63:0] power;
  logic [63:0]      product;
  logic             product_valid;
  logic [63:0]      product_fb;
  tag_t             result_tag;
  tag_t [LOOP-1:0]  tag_line;
  tag_t             next_tag;

  logic             issue;
  logic [63:0]      operand_a;
  logic [63:0]      operand_b;
  tag_t             issue_tag;
  logic             seed_write;
  logic [2:0]       lane;
  logic [2:0]       advance_lane;

  assign lane         = slot[2:0];
  assign advance_lane = 3'(slot - 7'd57);

  // A seed that arrives from the multiplier in the slot that reads it is
  // taken from there; the arrival is decoded a cycle ahead from the tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_fresh <= 8'd0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        seed_fresh[j] <= next_tag.valid & (next_tag.kind == KIND_SEED) & (next_tag.index[2:0] == 3'(j));
      end
    end
  end

  assign seed_now = seed_fresh[lane] ? product_fb : seed[lane];

  always_comb begin
    issue           = 1'b0;
    operand_a       = product_fb;
    operand_b       = step;
    issue_tag       = '0;
    seed_write      = 1'b0;
    issue_tag.row   = row;
    issue_tag.index = 6'(slot + 7'd8);
    if (tick && state == GEN_POWERS && slot[2:0] == 3'd0 && slot < 7'd56) begin
      issue           = 1'b1;
      operand_a       = (slot == 7'd0) ? power[1] : product_fb;
      operand_b       = power[1];
      issue_tag.valid = 1'b1;
      issue_tag.kind  = KIND_POWER;
      issue_tag.index = {3'd0, slot[5:3]} + 6'd2;
    end else if (tick && state == GEN_ROWS) begin
      issue           = 1'b1;
      issue_tag.valid = 1'b1;
      if (slot < 7'd8) begin
        operand_a      = seed_now;
        seed_write     = 1'b1;
        issue_tag.kind = KIND_WRITE;
      end else if (slot < 7'd56) begin
        issue_tag.kind = KIND_WRITE;
      end else if (slot == 7'd56) begin
        operand_a      = step;
        operand_b      = power[8];
        issue_tag.kind = KIND_STEP;
      end else begin
        operand_a       = seed[advance_lane];
        operand_b       = (advance_lane == 3'd0) ? 64'd1 : power[advance_lane];
        issue_tag.kind  = KIND_SEED;
        issue_tag.index = {3'd0, advance_lane};
      end
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  logic        mul_valid;
  logic [63:0] mul_a;
  logic [63:0] mul_b;

  if (OPERAND_STAGE == 1) begin : g_operand_stage
    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        mul_valid <= 1'b0;
      end else begin
        mul_valid <= issue;
      end
    end

    always_ff @(posedge data_clk) begin
      if (issue) begin
        mul_a <= operand_a;
        mul_b <= operand_b;
      end
    end
  end else begin : g_no_operand_stage
    assign mul_valid = issue;
    assign mul_a     = operand_a;
    assign mul_b     = operand_b;
  end

  gl_mul u_mul (
    .clk       (data_clk),
    .rst_n     (rst_n),
    .in_valid  (mul_valid),
    .a         (mul_a),
    .b         (mul_b),
    .out_valid (product_valid),
    .product   (product)
  );

  if (PAD == 0) begin : g_no_pad
    assign product_fb = product;
  end else begin : g_pad
    logic [PAD-1:0]            pad_valid;
    logic [PAD-1:0][63:0]      pad_data;

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        pad_valid <= '0;
      end else begin
        pad_valid[0] <= product_valid;
        for (int s = 1; s < PAD; s++) begin
          pad_valid[s] <= pad_valid[s-1];
        end
      end
    end

    always_ff @(posedge data_clk) begin
      if (product_valid) begin
        pad_data[0] <= product;
      end
      for (int s = 1; s < PAD; s++) begin
        if (pad_valid[s-1]) begin
          pad_data[s] <= pad_data[s-1];
        end
      end
    end

    assign product_fb = pad_data[PAD-1];
  end

  // ==========================================================================
  // Result routing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_line <= '0;
    end else begin
      tag_line[0] <= issue_tag;
      for (int s = 1; s < LOOP; s++) begin
        tag_line[s] <= tag_line[s-1];
      end
    end
  end

  assign next_tag   = tag_line[LOOP-2];
  assign result_tag = tag_line[LOOP-1];

  always_ff @(posedge data_clk) begin
    if (info_take) begin
      power[1] <= roots[info_pass];
    end
    for (int n = 2; n <= 8; n++) begin
      if (result_tag.valid && result_tag.kind == KIND_POWER && result_tag.index == 6'(n)) begin
        power[n] <= product_fb;
      end
    end
    if (powers_end) begin
      step <= 64'd1;
    end else if (result_tag.valid && result_tag.kind == KIND_STEP) begin
      step <= product_fb;
    end
    for (int j = 0; j < 8; j++) begin
      if (powers_end) begin
        seed[j] <= 64'd1;
      end else if (result_tag.valid && result_tag.kind == KIND_SEED && result_tag.index[2:0] == 3'(j)) begin
        seed[j] <= product_fb;
      end
    end
  end

  // ==========================================================================
  // Twiddle bus
  // ==========================================================================

  logic write_now;

  assign write_now = seed_write | (result_tag.valid & (result_tag.kind == KIND_WRITE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twd_we <= 6'd0;
    end else begin
      twd_we <= write_now ? epoch_mask : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      twd_bank <= epoch_bank;
      twd_addr <= seed_write ? {row, 3'd0, lane} : {result_tag.row, result_tag.index};
    end
  end

  always_ff @(posedge data_clk) begin
    if (write_now) begin
      twd_data <= seed_write ? seed_now : product_fb;
    end
  end

endmodule
