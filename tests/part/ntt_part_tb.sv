// ============================================================================
// ntt_part_tb.sv - directed partition testbench
// ============================================================================
module ntt_part_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import ntt_pkg::*;

  localparam int MAX_COLUMNS = 512;
  localparam int MAX_BEATS   = 8192;
  localparam int MAX_EPOCHS  = 64;
  localparam int TIMEOUT     = 20000;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n;
  logic [2:0]   ing_valid;
  logic [2:0]   ing_first;
  logic         ing_bank;
  logic [1:0]   ing_row;
  logic [383:0] ing_data;
  logic [2:0]   egr_req;
  logic [2:0]   egr_valid;
  logic [383:0] egr_data;
  logic         twd_we;
  logic         twd_bank;
  logic [7:0]   twd_addr;
  logic [63:0]  twd_data;
  logic         sts_slot_free;
  logic         sts_col_done;
  logic         sts_idle;
  logic         bist_sel;
  logic         bist_start;
  logic         bist_done;
  logic [9:0]   bist_fail;
  logic [3:0]   scan_out;

  always #357 clk = ~clk;

  ntt_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_first     (ing_first),
    .ing_bank      (ing_bank),
    .ing_row       (ing_row),
    .ing_data      (ing_data),
    .egr_req       (egr_req),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .twd_we        (twd_we),
    .twd_bank      (twd_bank),
    .twd_addr      (twd_addr),
    .twd_data      (twd_data),
    .sts_slot_free (sts_slot_free),
    .sts_col_done  (sts_col_done),
    .sts_idle      (sts_idle),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] mul_mod(input logic [63:0] a, input logic [63:0] b);
    logic [127:0] product;
    product = {64'd0, a} * {64'd0, b};
    return 64'(product % {64'd0, P});
  endfunction

  function automatic logic [63:0] add_mod(input logic [63:0] a, input logic [63:0] b);
    logic [64:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= {1'b0, P}) begin
      sum = sum - {1'b0, P};
    end
    return sum[63:0];
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  logic [63:0] root_power [64];

  // Loop bounds of the reference are variables, so that the simulator does
  // not unroll them
  int          size = 64;
  int          words = 256;

  initial begin
    root_power[0] = 64'd1;
    for (int e = 1; e < size; e++) begin
      root_power[e] = mul_mod(root_power[e-1], 64'd8);
    end
  end

  // ---------------------------------------------------------------------------
  // Columns of this partition and their twiddle epochs
  // ---------------------------------------------------------------------------
  logic [63:0] column_data   [MAX_COLUMNS][64];
  logic [63:0] column_expect [MAX_COLUMNS][64];
  int          column_epoch  [MAX_COLUMNS];
  int          column_row    [MAX_COLUMNS];
  int          column_count;

  logic [63:0] twiddle_table [MAX_EPOCHS][256];
  bit          epoch_used    [MAX_EPOCHS];
  bit          epoch_written [MAX_EPOCHS];
  int          epoch_last    [MAX_EPOCHS];
  int          epoch_limit;

  bit          bad_reference;

  function automatic logic [63:0] test_element(input int n, input int i);
    case ($urandom_range(0, 15))
      0: return 64'd0;
      1: return P - 64'd1;
      2: return P + 64'(i);
      3: return 64'hFFFF_FFFF_FFFF_FFFF;
      default: return random_word();
    endcase
  endfunction

  // X[k] = T[row][k] * sum over i of x[i] * 8^(ik)
  task automatic make_expected(input int n);
    for (int k = 0; k < size; k++) begin
      logic [63:0] sum;
      sum = 64'd0;
      for (int i = 0; i < size; i++) begin
        sum = add_mod(sum, mul_mod(column_data[n][i] % P, root_power[(i * k) % 64]));
      end
      column_expect[n][k] = mul_mod(sum, twiddle_table[column_epoch[n]][column_row[n] * 64 + k]);
    end
    if (bad_reference && n == 0) begin
      column_expect[n][5] = column_expect[n][5] ^ 64'd1;
    end
  endtask

  task automatic make_epoch(input int e);
    for (int a = 0; a < words; a++) begin
      twiddle_table[e][a] = random_word() % P;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Link streams as the spine deals them
  // ---------------------------------------------------------------------------
  // Input and output beats of the dense element stream. Lanes of other
  // partitions' columns carry filler on input and are not requested on output.
  logic [2:0]   in_valid  [MAX_BEATS];
  logic [2:0]   in_first  [MAX_BEATS];
  logic         in_bank   [MAX_BEATS];
  logic [1:0]   in_row    [MAX_BEATS];
  logic [383:0] in_data   [MAX_BEATS];
  int           in_new    [MAX_BEATS];
  int           in_count;

  logic [2:0]   out_lanes [MAX_BEATS];
  int           out_last  [MAX_BEATS];
  int           out_column[MAX_BEATS][3];
  int           out_pair  [MAX_BEATS][3];
  int           out_count;

  int           stream_column;

  // One pass of stream columns dealt over E partitions; this one is first
  task automatic add_pass(input int columns, input int parts, input int repeat_count);
    int beats;
    int first_index;
    int owner_index [];

    owner_index = new[columns];
    first_index = column_count;
    for (int n = 0; n < columns; n++) begin
      int global_row;
      if (n % parts == 0) begin
        owner_index[n] = column_count;
        global_row = (stream_column + n) / repeat_count;
        column_epoch[column_count] = global_row / 4;
        column_row[column_count] = global_row % 4;
        if (!epoch_used[global_row / 4]) begin
          epoch_used[global_row / 4] = 1'b1;
          make_epoch(global_row / 4);
        end
        epoch_limit = global_row / 4;
        epoch_last[global_row / 4] = column_count;
        for (int i = 0; i < size; i++) begin
          column_data[column_count][i] = test_element(column_count, i);
        end
        make_expected(column_count);
        column_count++;
      end else begin
        owner_index[n] = -1;
      end
    end
    stream_column += columns;

    beats = (64 * columns + 5) / 6;
    for (int b = 0; b < beats; b++) begin
      in_valid[in_count] = '0;
      in_first[in_count] = '0;
      in_bank[in_count] = 1'b0;
      in_row[in_count] = '0;
      in_new[in_count] = -1;
      out_lanes[out_count] = '0;
      out_last[out_count] = -1;
      for (int j = 0; j < 3; j++) begin
        int element;
        int n;
        int pair;
        element = 6 * b + 2 * j;
        n = element / 64;
        pair = (element % 64) / 2;
        in_data[in_count][128*j +: 128] = {random_word(), random_word()};
        if (element < 64 * columns && owner_index[n] >= 0) begin
          in_valid[in_count][j] = 1'b1;
          in_data[in_count][128*j +: 128] = {column_data[owner_index[n]][2*pair+1], column_data[owner_index[n]][2*pair]};
          if (pair == 0) begin
            in_first[in_count][j] = 1'b1;
            in_bank[in_count] = 1'(column_epoch[owner_index[n]] % 2);
            in_row[in_count] = 2'(column_row[owner_index[n]]);
            in_new[in_count] = owner_index[n];
          end
          out_lanes[out_count][j] = 1'b1;
          out_column[out_count][j] = owner_index[n];
          out_pair[out_count][j] = pair;
          out_last[out_count] = owner_index[n];
        end
      end
      in_count++;
      out_count++;
    end
    if (first_index == column_count) begin
      $display("note: pass without a column for this partition");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cycle driver
  // ---------------------------------------------------------------------------
  int  cycle;
  int  in_pointer;
  int  out_pointer;
  int  started;
  int  slots_freed;
  int  columns_done;
  int  columns_received;
  int  epoch_pointer;
  int  twiddle_word;
  bit  ingress_enable;
  bit  egress_enable;
  bit  egress_first;
  int  gap_percent;
  int  errors;
  int  progress_cycle;

  int  last_beat_cycle [MAX_COLUMNS];
  int  done_cycle      [MAX_COLUMNS];

  typedef struct {
    int          due;
    logic [2:0]  lanes;
    int          column [3];
    int          pair   [3];
  } request_t;

  request_t pending [$];

  // Ingress bursts held back to a fixed offset from stage-one starts
  localparam int SWEEP_LEAD = 3;

  bit  sweep_enable;
  int  start_count;
  int  start_cycle [MAX_COLUMNS];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && dut.u_stage_one.column_start === 1'b1) begin
      start_cycle[start_count] = cycle;
      start_count++;
    end
  end

  function automatic bit burst_released(input int n);
    if (!sweep_enable || n < SWEEP_LEAD) begin
      return 1'b1;
    end
    if (start_count <= n - SWEEP_LEAD) begin
      return 1'b0;
    end
    return cycle >= start_cycle[n - SWEEP_LEAD] + n % 64;
  endfunction

  // Stage-one and stage-two waits while work is at hand, and stage-one
  // pauses inside a column
  int  stage_one_waits;
  int  stage_one_pauses;
  int  stage_two_waits;
  bit  count_waits;

  always @(posedge clk) begin
    if (count_waits) begin
      if (!dut.u_stage_one.issue_valid && !dut.u_stage_one.transfer && (dut.u_stage_one.next_full || dut.u_stage_one.column_open)) begin
        stage_one_waits++;
      end
      if (!dut.u_stage_two.issue_valid && !dut.u_stage_two.transfer && dut.u_stage_two.next_full) begin
        stage_two_waits++;
      end
      if (dut.u_stage_one.column_open && !dut.u_stage_one.issue_valid) begin
        stage_one_pauses++;
      end
    end
  end

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(negedge clk) begin
    cycle++;

    // Status pulses
    if (rst_n === 1'b1) begin
      if (sts_slot_free === 1'b1) begin
        slots_freed++;
        progress_cycle = cycle;
      end else if (sts_slot_free !== 1'b0) begin
        fail("sts_slot_free unknown");
      end
      if (sts_col_done === 1'b1) begin
        done_cycle[columns_done] = cycle;
        columns_done++;
        progress_cycle = cycle;
      end else if (sts_col_done !== 1'b0) begin
        fail("sts_col_done unknown");
      end
    end

    // Egress check, three cycles after the request
    if (pending.size() > 0 && pending[0].due == cycle) begin
      request_t request;
      request = pending.pop_front();
      if (egr_valid !== request.lanes) begin
        fail($sformatf("egr_valid %b, expected %b", egr_valid, request.lanes));
      end
      for (int j = 0; j < 3; j++) begin
        logic [127:0] lane;
        lane = egr_data[128*j +: 128];
        if (request.lanes[j]) begin
          int n;
          int p;
          n = request.column[j];
          p = request.pair[j];
          if (lane !== {column_expect[n][2*p+1], column_expect[n][2*p]}) begin
            fail($sformatf("column %0d pair %0d: %h, expected %h", n, p, lane, {column_expect[n][2*p+1], column_expect[n][2*p]}));
          end
          if (p == 31) begin
            columns_received++;
          end
        end else if (lane !== '0) begin
          fail($sformatf("lane %0d not requested but %h", j, lane));
        end
      end
      progress_cycle = cycle;
    end else if (rst_n === 1'b1 && egr_valid !== 3'b000) begin
      fail($sformatf("egr_valid %b without a request", egr_valid));
    end

    // Twiddle writer: an epoch goes into its bank once every column of the
    // bank's previous epoch is done
    twd_we <= 1'b0;
    while (epoch_pointer < MAX_EPOCHS - 1 && !epoch_used[epoch_pointer] && epoch_pointer < epoch_limit) begin
      epoch_pointer++;
    end
    if (rst_n === 1'b1 && epoch_pointer < MAX_EPOCHS && epoch_used[epoch_pointer]) begin
      int previous;
      previous = -1;
      for (int e = epoch_pointer - 2; e >= 0; e -= 2) begin
        if (epoch_used[e] && previous < 0) begin
          previous = e;
        end
      end
      if (previous < 0 || columns_done > epoch_last[previous]) begin
        twd_we <= 1'b1;
        twd_bank <= 1'(epoch_pointer % 2);
        twd_addr <= 8'(twiddle_word);
        twd_data <= twiddle_table[epoch_pointer][twiddle_word];
        twiddle_word++;
        if (twiddle_word == 256) begin
          twiddle_word = 0;
          epoch_written[epoch_pointer] = 1'b1;
          epoch_pointer++;
        end
      end
    end

    // Ingress and egress beats; the two never meet in one cycle
    begin
      bit in_ready;
      bit out_ready;
      bit in_ours;
      bit out_ours;
      bit take_in;
      bit take_out;

      in_ready = 1'b0;
      in_ours = 1'b0;
      if (ingress_enable && in_pointer < in_count && $urandom_range(0, 99) >= gap_percent) begin
        in_ours = (in_valid[in_pointer] != 3'b000);
        in_ready = 1'b1;
        if (in_new[in_pointer] >= 0) begin
          in_ready = (started - slots_freed < 16) && epoch_written[column_epoch[in_new[in_pointer]]] && burst_released(in_new[in_pointer]);
        end
      end

      out_ready = 1'b0;
      out_ours = 1'b0;
      if (egress_enable && out_pointer < out_count && out_pointer < in_pointer) begin
        out_ours = (out_lanes[out_pointer] != 3'b000);
        out_ready = (out_last[out_pointer] < columns_done);
      end

      take_in = in_ready;
      take_out = out_ready;
      if (in_ready && out_ready && in_ours && out_ours) begin
        take_in = !egress_first;
        take_out = egress_first;
        egress_first = !egress_first;
      end

      ing_valid <= '0;
      ing_first <= '0;
      ing_data <= {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
      egr_req <= '0;

      if (take_in) begin
        ing_valid <= in_valid[in_pointer];
        ing_first <= in_first[in_pointer];
        ing_bank <= in_bank[in_pointer];
        ing_row <= in_row[in_pointer];
        ing_data <= in_data[in_pointer];
        if (in_new[in_pointer] >= 0) begin
          started++;
        end
        for (int j = 0; j < 3; j++) begin
          if (in_valid[in_pointer][j]) begin
            last_beat_cycle[out_column[in_pointer][j]] = cycle;
          end
        end
        in_pointer++;
      end

      if (take_out) begin
        request_t request;
        egr_req <= out_lanes[out_pointer];
        request.due = cycle + 3;
        request.lanes = out_lanes[out_pointer];
        for (int j = 0; j < 3; j++) begin
          request.column[j] = out_column[out_pointer][j];
          request.pair[j] = out_pair[out_pointer][j];
        end
        if (out_lanes[out_pointer] != 3'b000) begin
          pending.push_back(request);
        end
        out_pointer++;
      end
    end

    if (cycle - progress_cycle > TIMEOUT) begin
      fail("no progress");
      finish_test();
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequences
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_partition();
    rst_n = 1'b0;
    ing_valid = '0;
    ing_first = '0;
    ing_bank = 1'b0;
    ing_row = '0;
    ing_data = '0;
    egr_req = '0;
    twd_we = 1'b0;
    twd_bank = 1'b0;
    twd_addr = '0;
    twd_data = '0;
    bist_sel = 1'b0;
    bist_start = 1'b0;
    wait_cycles(32);
    rst_n = 1'b1;
    wait_cycles(LINK_START);
    progress_cycle = cycle;
  endtask

  task automatic drain();
    while (in_pointer < in_count || out_pointer < out_count || pending.size() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(8);
    if (sts_idle !== 1'b1) begin
      fail("partition not idle after the last result");
    end
    if (columns_received != column_count) begin
      fail($sformatf("%0d columns received of %0d", columns_received, column_count));
    end
    if (slots_freed != column_count || columns_done != column_count) begin
      fail($sformatf("%0d slots freed, %0d columns done, %0d sent", slots_freed, columns_done, column_count));
    end
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      $display("PASS %0d columns, %0d cycles", column_count, cycle);
      $finish;
    end else begin
      $fatal(1, "FAIL %0d errors", errors);
    end
  endtask

  // A partition finishes a column every 64 cycles a product slot
  task automatic check_period(input int first, input int last, input string label);
    real period;
    period = real'(done_cycle[last - 1] - done_cycle[first - 1]) / real'(last - first);
    $display("%s: %0d columns done in %0d cycles, %0.2f cycles a column", label, last - first, done_cycle[last - 1] - done_cycle[first - 1], period);
    if (period > 64.5 * MUL_CYCLES) begin
      fail($sformatf("%0.2f cycles a column, over %0d", period, 64 * MUL_CYCLES));
    end
  endtask

  task automatic run_bist(input int expect_fail);
    bist_sel = 1'b1;
    wait_cycles(3);
    bist_start = 1'b1;
    wait_cycles(1);
    bist_start = 1'b0;
    wait_cycles(2);
    if (sts_idle !== 1'b0) begin
      fail("idle while the March test runs");
    end
    while (bist_done !== 1'b1) begin
      wait_cycles(1);
      progress_cycle = cycle;
    end
    $display("BIST done, fail flags %b", bist_fail);
    if (bist_fail !== 10'(expect_fail)) begin
      fail($sformatf("BIST fail flags %b, expected %b", bist_fail, 10'(expect_fail)));
    end
    bist_sel = 1'b0;
    wait_cycles(4);
    if (bist_done !== 1'b1) begin
      fail("bist_done not held after the select fell");
    end
  endtask

  initial begin
    string test;
    int    seed;
    int    fault;

    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bad_reference = $test$plusargs("bad");
    void'($urandom(seed));

    cycle = 0;
    ingress_enable = 1'b1;
    egress_enable = 1'b1;
    gap_percent = 0;
    reset_partition();

    case (test)

      // Single columns at each start lane, then a pass ending on a part beat
      "basic": begin
        add_pass(1, 1, 1);
        drain();
        $display("latency: last pair offered in cycle %0d, sts_col_done in cycle %0d, %0d cycles", last_beat_cycle[0], done_cycle[0], done_cycle[0] - last_beat_cycle[0]);
        add_pass(2, 1, 1);
        add_pass(3, 1, 2);
        add_pass(5, 1, 1);
        drain();
      end

      // Six partitions sharing the link, twiddle epochs turning over
      "stream": begin
        add_pass(240, 6, 16);
        add_pass(124, 6, 16);
        count_waits = 1'b1;
        drain();
        count_waits = 1'b0;
        check_period(8, column_count, "steady state");
        $display("stage-one waits %0d, stage-two waits %0d", stage_one_waits, stage_two_waits);
        if (MUL_CYCLES == 1 && stage_one_waits != 0) begin
          fail("stage one waited with work at hand");
        end
      end

      // One partition alone: output stalled with 16 results held, then both
      // streams back to back
      "single": begin
        int restart;
        egress_enable = 1'b0;
        add_pass(48, 1, 16);
        add_pass(40, 1, 16);
        while (columns_done < 16 || started - slots_freed < 16) begin
          wait_cycles(1);
        end
        wait_cycles(400);
        if (columns_done != 16) begin
          fail($sformatf("%0d columns done with the output stalled", columns_done));
        end
        restart = columns_done;
        egress_enable = 1'b1;
        count_waits = 1'b1;
        drain();
        check_period(restart + 8, column_count, "back to back");
        $display("stage-one waits %0d, stage-two waits %0d", stage_one_waits, stage_two_waits);
      end

      // One partition. Column n's ingress burst waits n mod 64 cycles after
      // the stage-one start of column n - 3, and a quarter of the beat slots
      // stay empty, so mixed ingress and egress beats meet every load phase.
      "sweep": begin
        int worst;
        sweep_enable = 1'b1;
        gap_percent = 25;
        void'($value$plusargs("gap=%d", gap_percent));
        add_pass(144, 1, 16);
        while (start_count < 16) begin
          wait_cycles(1);
        end
        count_waits = 1'b1;
        drain();
        count_waits = 1'b0;
        worst = 0;
        for (int n = 24; n < column_count; n++) begin
          if (start_cycle[n] - start_cycle[n - 8] > worst) begin
            worst = start_cycle[n] - start_cycle[n - 8];
          end
        end
        $display("sweep: stage-one starts at most %0d cycles apart over 8 columns, %0d pauses inside a column", worst, stage_one_pauses);
        if (worst > 8 * 64 * MUL_CYCLES) begin
          fail($sformatf("stage one took %0d cycles for 8 columns", worst));
        end
        if (MUL_CYCLES == 1 && stage_one_pauses != 0) begin
          fail("stage one paused inside a column");
        end
        check_period(16, column_count, "sweep");
      end

      // March test on every macro, then traffic again
      "bist": begin
        add_pass(4, 1, 1);
        drain();
        run_bist(0);
        for (int e = 0; e < MAX_EPOCHS; e++) begin
          epoch_written[e] = 1'b0;
        end
        epoch_pointer = 0;
        add_pass(6, 1, 2);
        drain();
      end

      // A stuck read bit in one macro must set its fail flag only
      "bist_fault": begin
        if (!$value$plusargs("fault=%d", fault)) begin
          fault = 0;
        end
        case (fault)
          0: force dut.u_tile_store.g_bank[0].u_bank.read_data[17] = 1'b1;
          1: force dut.u_tile_store.g_bank[1].u_bank.read_data[100] = 1'b0;
          2: force dut.u_tile_store.g_bank[2].u_bank.read_data[64] = 1'b1;
          3: force dut.u_tile_store.g_bank[3].u_bank.read_data[127] = 1'b0;
          4: force dut.u_mid_transpose.g_half[0].u_half.read_data[3] = 1'b1;
          5: force dut.u_mid_transpose.g_half[1].u_half.read_data[63] = 1'b0;
          6: force dut.u_out_transpose.g_parity[0].u_parity.read_data[9] = 1'b1;
          7: force dut.u_out_transpose.g_parity[1].u_parity.read_data[40] = 1'b0;
          8: force dut.u_twiddle_store.g_bank[0].u_bank.read_data[0] = 1'b1;
          default: force dut.u_twiddle_store.g_bank[1].u_bank.read_data[33] = 1'b0;
        endcase
        run_bist(1 << fault);
      end

      // Checks that must fire: the idle flag forced high during traffic, and
      // an unknown tile address on an enabled access
      "idle_forced": begin
        add_pass(2, 1, 1);
        wait_cycles(300);
        force dut.sts_idle = 1'b1;
        drain();
      end

      "unknown_address": begin
        add_pass(2, 1, 1);
        wait_cycles(300);
        force dut.u_tile_store.g_bank[1].u_bank.address = 8'bx;
        drain();
      end

      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    finish_test();
  end

endmodule
