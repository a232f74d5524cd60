// ============================================================================
// ntt_tb.sv - self-checking engine testbench
// ============================================================================
module ntt_tb;
  import ntt_tb_pkg::*;

  // 7^(5(p-1)/4096), the stated root of 4,096 points. Its 64th power is 8.
  localparam element_t ROOT_4096 = 64'h984E_C519_4D00_5735;

  localparam logic [11:0] UNMAPPED [5] = '{12'h01C, 12'h068, 12'h070, 12'h400, 12'hFFC};

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  real clk_period_ns = 0.714;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic tclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  beat_t       in_data;
  logic        in_valid;
  logic        in_credit;
  beat_t       out_data;
  logic        out_valid;
  logic        out_credit;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic [7:0]  scan_out;

  ntt_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .tclk        (tclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_credit   (in_credit),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_credit  (out_credit),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  link_source u_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_credit (in_credit),
    .in_valid  (in_valid),
    .in_data   (in_data)
  );

  link_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_credit (out_credit)
  );

  apb_driver u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  longint unsigned clk_count    = 0;
  realtime         clk_edge_ns  = 0.0;
  realtime         pclk_edge_ns = 0.0;

  always @(posedge clk) begin
    clk_count++;
    clk_edge_ns = $realtime;
  end

  always @(posedge pclk) pclk_edge_ns = $realtime;

  // ==========================================================================
  // Run control
  // ==========================================================================
  string test_name = "workload";

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    report::abandon($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, limit_ns));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Resets change DRIVE_NS after a clock edge, so each is sampled low at
  // exactly the given number of edges.
  task automatic power_up(input int clk_cycles, input int pclk_cycles);
    fork
      begin
        repeat (pclk_cycles) @(posedge pclk);
        #(DRIVE_NS);
        presetn = 1'b1;
      end
      begin
        repeat (clk_cycles) @(posedge clk);
        #(DRIVE_NS);
        rst_n = 1'b1;
      end
    join
    apb::wait_status(CLK_IN_RESET, 32'h0, 20, "the clk side to leave reset");
  endtask

  task automatic pulse_rst_n(input int cycles);
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
  endtask

  // Asserted at once, released DRIVE_NS after the given number of edges
  task automatic hold_presetn(input int cycles);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(DRIVE_NS);
    presetn = 1'b1;
  endtask

  task automatic pulse_presetn(input int cycles);
    @(posedge pclk);
    #(DRIVE_NS);
    hold_presetn(cycles);
  endtask

  // A reset must not change in the timestep of a clock edge, or the bench and
  // the design may disagree on the first edge that samples it. An edge whose
  // time is not yet recorded shows as one period after the last.
  task automatic leave_edges();
    while ($realtime - clk_edge_ns < 0.005 || clk_edge_ns + clk_period_ns - $realtime < 0.005
           || $realtime - pclk_edge_ns < 0.005 || pclk_edge_ns + PCLK_NS - $realtime < 0.005)
      #0.01;
  endtask

  // Both asserted at one instant, each released after its own minimum. The
  // task returns just after presetn, the later of the two, is released.
  task automatic reset_both_at(input real delay_ns);
    #(delay_ns);
    leave_edges();
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (32) @(posedge clk);
        #(DRIVE_NS);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge pclk);
        #(DRIVE_NS);
        presetn = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Job description and stimulus
  // ==========================================================================
  int unsigned     job_passes;
  logic [5:0]      job_part_en;
  int unsigned     job_rows   [4];
  int unsigned     job_repeat [4];
  element_t        job_root   [4];
  element_t        pass_input [$];
  element_t        pass_output [$];
  bit              job_active       = 1'b0;
  bit              irq_job_enabled  = 1'b0;
  longint unsigned job_credit_base  = 0;
  int unsigned     bound_partitions = 0;

  function automatic int unsigned columns_of(input int pass);
    return job_rows[pass] * job_repeat[pass];
  endfunction

  function automatic int unsigned job_beats();
    int unsigned beats = 0;
    for (int pass = 0; pass < job_passes; pass++) beats += pass_beats(columns_of(pass));
    return beats;
  endfunction

  task automatic new_job(input int passes, input logic [5:0] part_en);
    job_passes  = passes;
    job_part_en = part_en;
    for (int pass = 0; pass < 4; pass++) begin
      job_rows[pass]   = 1;
      job_repeat[pass] = 1;
      job_root[pass]   = 64'd0;
    end
    u_source.clear();
    u_sink.clear();
  endtask

  task automatic set_pass(input int pass, input int unsigned rows, input int unsigned repeat_count,
                          input element_t root);
    job_rows[pass]   = rows;
    job_repeat[pass] = repeat_count;
    job_root[pass]   = root;
  endtask

  task automatic program_job();
    apb::write_ok(PART_EN, 32'(job_part_en));
    apb::write_ok(PASSES, job_passes);
    for (int pass = 0; pass < job_passes; pass++) begin
      apb::write_ok(root_lo(pass), job_root[pass][31:0]);
      apb::write_ok(root_hi(pass), job_root[pass][63:32]);
      apb::write_ok(rows_reg(pass), job_rows[pass]);
      apb::write_ok(repeat_reg(pass), job_repeat[pass]);
    end
  endtask

  // Computes the expected pass from pass_input, then queues the input beats
  // at the source and the output beats at the receiver. Input pad lanes carry
  // noise, output pad lanes must be zero.
  task automatic load_pass(input int pass);
    element_t    column_in  [$];
    element_t    column_out [$];
    int unsigned columns;
    int unsigned elements;
    beat_t       beat_in;
    beat_t       beat_out;

    columns  = columns_of(pass);
    elements = COLUMN * columns;
    if (pass_input.size() != elements)
      report::abandon($sformatf("pass %0d has %0d input elements", pass, pass_input.size()));

    pass_output.delete();
    for (int column = 0; column < columns; column++) begin
      column_in = pass_input[COLUMN * column : COLUMN * column + COLUMN - 1];
      golden::transform_column(column_in, job_root[pass], column / job_repeat[pass], column_out);
      foreach (column_out[k]) pass_output.push_back(column_out[k]);
    end

    for (int beat = 0; beat < pass_beats(columns); beat++) begin
      beat_in  = stimulus::beat();
      beat_out = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (LANES * beat + lane < elements) begin
          beat_in[64*lane +: 64]  = pass_input[LANES * beat + lane];
          beat_out[64*lane +: 64] = pass_output[LANES * beat + lane];
        end
      end
      u_source.push(beat_in);
      u_sink.expect_beat(beat_out, pass, LANES * beat);
    end
  endtask

  task automatic load_random_passes();
    for (int pass = 0; pass < job_passes; pass++) begin
      pass_input.delete();
      repeat (COLUMN * columns_of(pass)) pass_input.push_back(stimulus::element());
      load_pass(pass);
    end
  endtask

  task automatic start_job();
    bit error;
    job_credit_base = u_source.credits_taken;
    u_source.allow(job_beats());
    job_active = 1'b1;
    expect_job_work();
    apb::write(CTRL, JOB_START, error);
    if (error) report::abandon("JOB_START rejected");
  endtask

  task automatic wait_received(input int unsigned beats);
    while (u_sink.received.size() < beats) @(posedge clk);
  endtask

  // Waits for the last output beat, then for JOB_DONE, and clears it
  task automatic wait_job(input longint unsigned limit_cycles);
    longint unsigned start;
    logic [31:0]     data;

    start = clk_count;
    while (u_sink.expected.size() > 0) begin
      @(posedge clk);
      if (clk_count - start > limit_cycles)
        report::abandon($sformatf("job stalled: %0d output beats missing, %0d input beats waiting, %0d input credits held",
                                  u_sink.expected.size(), u_source.pending.size(), u_source.outstanding()));
    end

    apb::wait_irq_status(JOB_DONE, 20, "JOB_DONE");
    repeat (2) @(posedge pclk);
    if (irq_job_enabled && irq !== 1'b1) fail("irq low with JOB_DONE set and enabled");
    apb::read_ok(STATUS, data);
    if (data & JOB_BUSY) fail("JOB_BUSY still set after JOB_DONE");
    apb::write_ok(IRQ_STATUS, JOB_DONE);
    apb::check(IRQ_STATUS, 32'h0, JOB_DONE);
    job_active = 1'b0;
  endtask

  task automatic run_job(input longint unsigned limit_cycles);
    load_random_passes();
    program_job();
    start_job();
    wait_job(limit_cycles);
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  // No transfer completes from the third pclk edge that samples presetn low
  int unsigned presetn_edges = 0;

  always @(posedge pclk) begin
    if (presetn) begin
      presetn_edges = 0;
    end else begin
      presetn_edges++;
      if (presetn_edges >= QUIET_EDGE && apb_pready !== 1'b0)
        fail($sformatf("pready is %b at pclk edge %0d of presetn low", apb_pready, presetn_edges));
    end
  end

  // JOB_DONE must follow the last output beat
  always @(posedge pclk) begin
    if (presetn && irq !== 1'b0 && irq !== 1'b1) fail("irq unknown");
    if (job_active && irq_job_enabled && irq === 1'b1 && u_sink.expected.size() > 0)
      fail($sformatf("irq with %0d output beats still missing", u_sink.expected.size()));
  end

  // A partition holds at most 16 input and 16 result columns, so credited
  // elements can lead received ones by at most 32 columns a partition.
  always @(posedge clk) begin
    if (bound_partitions != 0 && rst_n) begin
      if (LANES * (u_source.credits_taken - job_credit_base)
          > LANES * u_sink.received.size() + SLOT_COLUMNS * COLUMN * bound_partitions + LANES)
        fail($sformatf("%0d beats credited against %0d received, beyond the slots of %0d partitions",
                       u_source.credits_taken - job_credit_base, u_sink.received.size(), bound_partitions));
    end
  end

  // ==========================================================================
  // Macro activity
  // ==========================================================================
  // A partition has work from a start that deals it a column until the output
  // beat that ends its last column, and from a BIST start until BIST_DONE.
  // Outside its work no macro of the partition may be enabled, and its clock
  // stops within CLOCK_STOP cycles. A clk reset counts as work until
  // RESET_SETTLE cycles after its release. A whole BIST reads and writes
  // every word of every macro exactly as often as March C- does.
  localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;

  bit              macros_armed = 1'b0;
  bit              clk_reset    = 1'b1;
  longint unsigned quiet_from [PARTITIONS];
  bit              owed       [PARTITIONS];
  longint unsigned final_beat [PARTITIONS];
  longint unsigned seen_edges [$];
  bit              flagged    [$];

  // Only a run with +macro_pins has the probes bound, because the sign-off
  // bench sees the design at its ports alone.
  task automatic arm_macro_checks();
    if (!$test$plusargs("macro_pins")) return;
    if (macros::name.size() != PARTITIONS * PART_MACROS)
      fail($sformatf("%0d macro probes bound, expected %0d", macros::name.size(), PARTITIONS * PART_MACROS));
    foreach (macros::name[m]) begin
      seen_edges.push_back(macros::edges[m]);
      flagged.push_back(1'b0);
    end
    macros_armed = 1'b1;
  endtask

  // Columns go to the enabled partitions in turn, from the first one at every
  // pass, so the last column of each follows from the job's shape.
  task automatic expect_job_work();
    int unsigned     enabled [$];
    longint unsigned base;
    longint unsigned columns;
    longint unsigned column;
    int unsigned     part;

    for (int p = 0; p < PARTITIONS; p++) if (job_part_en[p]) enabled.push_back(p);
    base = 0;
    for (int pass = 0; pass < job_passes; pass++) begin
      columns = columns_of(pass);
      for (int rank = 0; rank < enabled.size() && rank < columns; rank++) begin
        part             = enabled[rank];
        column           = rank + (columns - 1 - rank) / enabled.size() * enabled.size();
        owed[part]       = 1'b1;
        final_beat[part] = base + (COLUMN * column + COLUMN - 1) / LANES;
        quiet_from[part] = NEVER;
      end
      base += pass_beats(columns);
    end
  endtask

  task automatic expect_bist_work();
    foreach (quiet_from[p]) begin
      owed[p]       = 1'b0;
      quiet_from[p] = NEVER;
    end
    macros::clear_accesses();
  endtask

  task automatic end_bist_work();
    if (macros_armed) begin
      foreach (macros::name[m]) begin
        if (macros::reads[m] != MARCH_READS * macros::words[m] || macros::writes[m] != MARCH_WRITES * macros::words[m])
          fail($sformatf("%s made %0d reads and %0d writes in a BIST, expected %0d and %0d", macros::name[m],
                         macros::reads[m], macros::writes[m], MARCH_READS * macros::words[m],
                         MARCH_WRITES * macros::words[m]));
      end
    end
    foreach (quiet_from[p]) quiet_from[p] = clk_count;
  endtask

  // Pins are judged at the falling edge, clear of every rising edge
  always @(negedge clk) begin
    int unsigned part;

    if (rst_n !== 1'b1) begin
      clk_reset = 1'b1;
      foreach (quiet_from[p]) begin
        owed[p]       = 1'b0;
        quiet_from[p] = NEVER;
      end
    end else begin
      if (clk_reset) begin
        foreach (quiet_from[p]) quiet_from[p] = clk_count + RESET_SETTLE;
      end
      clk_reset = 1'b0;
      foreach (owed[p]) begin
        if (owed[p] && u_sink.received.size() > final_beat[p]) begin
          owed[p]       = 1'b0;
          quiet_from[p] = clk_count;
        end
      end
    end

    if (macros_armed) begin
      foreach (macros::name[m]) begin
        part = macros::partition[m];
        if (!flagged[m] && part < PARTITIONS && quiet_from[part] != NEVER && clk_count >= quiet_from[part]) begin
          if (macros::enabled[m] !== 1'b0) begin
            fail($sformatf("%s enabled in partition %0d without work", macros::name[m], part));
            flagged[m] = 1'b1;
          end else if (macros::edges[m] != seen_edges[m] && clk_count >= quiet_from[part] + CLOCK_STOP) begin
            fail($sformatf("%s clocked %0d cycles into a stretch without work of partition %0d", macros::name[m],
                           clk_count - quiet_from[part], part));
            flagged[m] = 1'b1;
          end
        end
        seen_edges[m] = macros::edges[m];
      end
    end
  end

  // ==========================================================================
  // Measurement
  // ==========================================================================
  // Column 3m starts on lane 0 of beat 32m, so the window runs between whole
  // beats. The rate is scaled to four passes of 2^18 columns.
  task automatic measure_rate(input int unsigned first_column, input int unsigned last_column, input bit headline);
    int unsigned     first_beat;
    int unsigned     last_beat;
    longint unsigned cycles;
    longint unsigned figure;

    first_beat = first_column * COLUMN / LANES;
    last_beat  = last_column * COLUMN / LANES;
    if (u_sink.arrival_cycle.size() <= last_beat) begin
      fail($sformatf("only %0d output beats logged for the rate window", u_sink.arrival_cycle.size()));
      return;
    end

    cycles = u_sink.arrival_cycle[last_beat] - u_sink.arrival_cycle[first_beat];
    figure = (cycles * (longint'(1) << 20) + (last_column - first_column) - 1) / (last_column - first_column);
    $display("columns %0d to %0d: %0d cycles, %0.3f cycles a column", first_column, last_column, cycles,
             real'(cycles) / real'(last_column - first_column));
    if (headline) $display("FIGURE ntt24_cycles %0d", figure);
    $display("FIGURE window_start_ns %0d", longint'($ceil(u_sink.arrival_time[first_beat])));
    $display("FIGURE window_end_ns %0d", longint'($floor(u_sink.arrival_time[last_beat])));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic test_workload();
    stimulus::wide = 1'b0;
    new_job(1, 6'h3F);
    set_pass(0, 28, 16, stimulus::root());
    u_source.delay   = 24;
    bound_partitions = 6;
    run_job(20000);
    bound_partitions = 0;
    measure_rate(96, 384, 1'b1);
  endtask

  task automatic test_three();
    logic [5:0] mask;
    stimulus::wide = 1'b0;
    do mask = 6'($urandom); while ($countones(mask) != 3);
    $display("partitions %b", mask);
    new_job(1, mask);
    set_pass(0, 9, 16, stimulus::root());
    u_source.delay   = 24;
    bound_partitions = 3;
    run_job(20000);
    bound_partitions = 0;
    measure_rate(36, 108, 1'b0);
  endtask

  task automatic test_idle();
    realtime start_ns;
    stimulus::wide = 1'b0;
    new_job(1, 6'h3F);
    set_pass(0, 2, 6, stimulus::root());
    run_job(5000);
    apb::wait_status(ENGINE_IDLE | JOB_BUSY | BIST_BUSY, ENGINE_IDLE, 20, "an idle engine");

    @(posedge clk);
    start_ns = $realtime;
    repeat (3000) @(posedge clk);
    $display("FIGURE window_start_ns %0d", longint'($ceil(start_ns)));
    $display("FIGURE window_end_ns %0d", longint'($floor($realtime)));
    if (u_sink.received.size() != pass_beats(12)) fail("output beats while idle");
    apb::check(STATUS, ENGINE_IDLE, ENGINE_IDLE | JOB_BUSY | BIST_BUSY);
  endtask

  // BIST on an idle engine, over all 60 macros. March C- makes ten accesses
  // to each word, and a 256-word single-port macro takes one a cycle, so a
  // whole test can't end sooner than 2,560 cycles after its start. The span
  // is measured across two crossings to pclk, hence the 28-cycle margin.
  task automatic run_bist(input bit try_job_start);
    longint unsigned start;
    expect_bist_work();
    apb::write_ok(CTRL, BIST_START);
    start = clk_count;
    if (try_job_start) begin
      apb::rejected(CTRL, JOB_START, "job start while BIST runs");
      apb::check(STATUS, BIST_BUSY, BIST_BUSY | JOB_BUSY);
    end
    while (irq !== 1'b1) begin
      @(posedge clk);
      if (clk_count - start > 40000) report::abandon("no irq for BIST_DONE");
    end
    end_bist_work();
    $display("BIST done %0d cycles after its start", clk_count - start);
    if (clk_count - start < 10 * 256 - 28) fail($sformatf("BIST done after only %0d cycles", clk_count - start));
    apb::wait_irq_status(BIST_DONE, 2, "BIST_DONE");
    apb::check(STATUS, BIST_PASS, BIST_PASS | BIST_BUSY | JOB_BUSY);
    apb::check(BIST_FAIL_0, 32'h0);
    apb::check(BIST_FAIL_1, 32'h0);
    apb::write_ok(IRQ_STATUS, BIST_DONE);
    apb::check(IRQ_STATUS, 32'h0);
  endtask

  task automatic test_bist();
    apb::write_ok(IRQ_ENABLE, JOB_DONE | BIST_DONE);
    irq_job_enabled = 1'b1;

    // A valid job is configured, so only the running BIST blocks its start
    new_job(1, 6'h3F);
    set_pass(0, 2, 6, stimulus::root());
    program_job();
    run_bist(1'b1);

    // BIST start during a job
    load_random_passes();
    start_job();
    repeat (40) @(posedge clk);
    apb::rejected(CTRL, BIST_START, "BIST start while a job runs");
    wait_job(5000);
    apb::check(STATUS, 32'h0, BIST_BUSY);

    // Second BIST after traffic
    apb::wait_status(ENGINE_IDLE, ENGINE_IDLE, 20, "an idle engine");
    run_bist(1'b0);

    // rst_n aborts a BIST and clears its results, and the next one passes
    expect_bist_work();
    apb::write_ok(CTRL, BIST_START);
    repeat ($urandom_range(200, 2000)) @(posedge clk);
    pulse_rst_n(32);
    apb::wait_status(CLK_IN_RESET | BIST_BUSY, 32'h0, 20, "the aborted BIST to end");
    apb::check(BIST_FAIL_0, 32'h0);
    apb::check(BIST_FAIL_1, 32'h0);
    apb::write_ok(IRQ_STATUS, BIST_DONE);
    run_bist(1'b0);

    // presetn during a BIST, which still ends and reports
    expect_bist_work();
    apb::write_ok(CTRL, BIST_START);
    repeat ($urandom_range(200, 2000)) @(posedge clk);
    pulse_presetn(8);
    apb::check(IRQ_ENABLE, 32'h0);
    apb::wait_irq_status(BIST_DONE, 2000, "BIST_DONE after presetn");
    end_bist_work();
    apb::check(STATUS, BIST_PASS, BIST_PASS | BIST_BUSY | JOB_BUSY);
    apb::check(BIST_FAIL_0, 32'h0);
    apb::check(BIST_FAIL_1, 32'h0);
    apb::write_ok(IRQ_STATUS, BIST_DONE);
    apb::write_ok(IRQ_ENABLE, JOB_DONE | BIST_DONE);

    // A job on the tested macros
    new_job(1, 6'h3F);
    set_pass(0, 5, 3, stimulus::root());
    run_job(5000);
  endtask

  task automatic test_stalls();
    new_job(1, 6'h3F);
    set_pass(0, 30, 10, stimulus::root());
    load_random_passes();
    u_source.delay         = 40;
    u_source.send_percent  = 70;
    u_source.scramble_idle = 1'b1;
    u_sink.grant_percent   = 60;
    bound_partitions       = 6;
    program_job();
    start_job();

    // Long output stall from column 30, across the epoch boundary at column 40.
    // It outlasts the 192 columns that the slots hold at this input rate.
    wait_received(30 * COLUMN / LANES);
    u_sink.stall = 1'b1;
    repeat (4000) @(posedge clk);
    if (u_source.clock_count - u_source.last_credit < 100) fail("input credits still flowing late in a long output stall");
    u_sink.stall = 1'b0;

    // Source holds its credits for a while
    repeat (300) @(posedge clk);
    u_source.hold = 1'b1;
    repeat (400) @(posedge clk);
    u_source.hold = 1'b0;

    wait_job(30000);
    bound_partitions = 0;
  endtask

  // Rate window of the sparse-input job, between whole beats
  localparam int unsigned SPARSE_COLUMNS = 96;
  localparam int unsigned SPARSE_FIRST   = 15;
  localparam int unsigned SPARSE_LAST    = 93;

  task automatic test_single();
    longint unsigned resume;
    longint unsigned piled;
    longint unsigned span;
    int unsigned     part;
    int unsigned     first_beat;
    int unsigned     last_beat;
    part = $urandom_range(5);
    $display("partition %0d", part);
    new_job(1, 6'(1 << part));
    set_pass(0, 5, 12, stimulus::root());
    load_random_passes();
    u_sink.stall     = 1'b1;
    bound_partitions = 1;
    program_job();
    start_job();

    // Results pile up until the partition takes no more input
    while (u_source.credits_taken == job_credit_base) @(posedge clk);
    do @(posedge clk); while (u_source.clock_count - u_source.last_credit < 400 || u_source.outstanding() > 0);
    piled = u_source.credits_taken - job_credit_base;
    $display("%0d beats credited before the engine stopped", piled);
    if (piled < SLOT_COLUMNS * COLUMN / LANES) fail($sformatf("only %0d beats credited with the output stalled", piled));

    // Output and input streams back to back
    resume = clk_count;
    u_sink.stall = 1'b0;
    wait_received(16 * COLUMN / LANES);
    $display("16 result columns sent %0d cycles after the output resumed", clk_count - resume);
    wait_job(10000);
    bound_partitions = 0;

    // Every other partition alone, through half its result slots. Alone, a
    // partition's result beats cross from one column into the next.
    for (int other = 0; other < 6; other++) begin
      if (other == part) continue;
      new_job(1, 6'(1 << other));
      set_pass(0, 3, 3, stimulus::root());
      run_job(5000);
    end

    // The first job's partition alone again, with the output flowing and a third
    // of the source's beat slots left empty. Write-back has the lowest bank
    // priority and falls behind at times, but the partition must still
    // finish a column every 64 cycles on average.
    new_job(1, 6'(1 << part));
    set_pass(0, SPARSE_COLUMNS / 16, 16, stimulus::root());
    u_source.send_percent = 65;
    bound_partitions      = 1;
    run_job(10000);
    bound_partitions      = 0;
    u_source.send_percent = 100;

    first_beat = SPARSE_FIRST * COLUMN / LANES;
    last_beat  = SPARSE_LAST * COLUMN / LANES;
    span       = u_sink.arrival_cycle[last_beat] - u_sink.arrival_cycle[first_beat];
    $display("sparse input: columns %0d to %0d in %0d cycles", SPARSE_FIRST, SPARSE_LAST, span);
    if (span > COLUMN * (SPARSE_LAST - SPARSE_FIRST))
      fail($sformatf("one partition with sparse input took %0d cycles for %0d columns", span,
                     SPARSE_LAST - SPARSE_FIRST));
  endtask

  // The pclk side sees the clk side out of reset from the fourth pclk edge
  // after the start of clk cycle OPEN_CYCLE. A JOB_START is placed on the
  // last pclk edge before that one, where it must complete at once with
  // PSLVERR, or on that edge, where it must wait for the sequencer. Each
  // release puts cycle OPEN_CYCLE at another fourteenth of the pclk period,
  // at least 20 ps from either clock's edge.
  task automatic release_sweep();
    bit          error;
    bit          aborted;
    logic [31:0] data;
    realtime     open_ns;
    realtime     after_pclk;
    realtime     probe_ns;
    int unsigned slot;

    // A start that reaches the sequencer is rejected rather than run
    apb::write_ok(PART_EN, 32'h0);

    for (int step = 0; step < 28; step++) begin
      slot = step % 14;
      @(posedge clk);
      #(DRIVE_NS);
      rst_n = 1'b0;
      repeat (32) @(posedge clk);

      forever begin
        open_ns    = $realtime + (OPEN_CYCLE + 1) * clk_period_ns;
        after_pclk = open_ns - pclk_edge_ns - PCLK_NS * $floor((open_ns - pclk_edge_ns) / PCLK_NS);
        if (after_pclk > slot * clk_period_ns + 0.02 && after_pclk < (slot + 1) * clk_period_ns - 0.02) break;
        @(posedge clk);
      end
      #(DRIVE_NS);
      rst_n = 1'b1;

      probe_ns = open_ns - after_pclk + OPEN_EDGE * PCLK_NS;
      if (step < 14) probe_ns -= PCLK_NS;
      #(probe_ns - 2.0 * PCLK_NS + DRIVE_NS - $realtime);
      apb::access(1'b1, CTRL, JOB_START, 4'hF, 1'b1, data, error, aborted);
      if (step < 14 && (apb_waited != 0 || !error))
        fail($sformatf("JOB_START on the pclk edge before the clk side is seen out of reset: waited %0d, PSLVERR %0d",
                       apb_waited, error));
      if (step >= 14 && apb_waited == 0)
        fail("JOB_START on the pclk edge that sees the clk side out of reset completed at once");
    end

    apb::write_ok(PART_EN, 32'h3F);
  endtask

  task automatic test_reset_clk();
    bit          error;
    bit          aborted;
    logic [31:0] data;
    logic [5:0]  mask;

    // Long clk reset seen from the APB side
    fork
      pulse_rst_n(400);
      begin
        @(negedge rst_n);
        repeat (3) @(posedge pclk);
        apb::check(STATUS, CLK_IN_RESET, CLK_IN_RESET | JOB_BUSY);
        apb::write(CTRL, JOB_START, error);
        if (!error) fail("JOB_START accepted with the clk side in reset");
        if (apb_waited != 0) fail($sformatf("JOB_START in reset waited %0d cycles", apb_waited));
        apb::rejected(CTRL, BIST_START, "BIST start with the clk side in reset");
      end
    join
    repeat (6) @(posedge pclk);
    apb::check(STATUS, 32'h0, CLK_IN_RESET);

    // rst_n while a CTRL write waits for the clk side
    new_job(1, 6'h3F);
    set_pass(0, 2, 2, stimulus::root());
    program_job();
    fork
      apb::access(1'b1, CTRL, JOB_START, 4'hF, 1'b0, data, error, aborted);
      begin
        @(posedge apb_psel);
        #(DRIVE_NS);
        pulse_rst_n(32);
      end
    join
    if (aborted || !error) fail("a CTRL write cut by rst_n did not end with PSLVERR");
    apb::wait_status(CLK_IN_RESET, 32'h0, 20, "the clk side to leave reset");
    apb::check(STATUS, 32'h0, JOB_BUSY);

    release_sweep();

    // Mid-traffic resets of exactly the minimum length, at varied points of
    // jobs on varied partitions. The last one is followed at once by a start.
    apb::write_ok(IRQ_ENABLE, JOB_DONE);
    irq_job_enabled = 1'b1;
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        apb::wait_status(CLK_IN_RESET, 32'h0, 20, "the clk side to leave reset");
        apb::write_ok(IRQ_STATUS, JOB_DONE);
      end
      if (round < 3) begin
        do mask = 6'($urandom); while (mask == 6'h0);
        new_job(1, mask);
        set_pass(0, $urandom_range(2, 8), $urandom_range(1, 16), stimulus::root());
      end else begin
        new_job(1, 6'h3F);
        set_pass(0, 12, 16, stimulus::root());
      end
      load_random_passes();
      program_job();
      start_job();
      repeat ($urandom_range(200, 1500)) @(posedge clk);
      u_sink.stall = ($urandom_range(1) == 1);
      job_active = 1'b0;
      fork
        pulse_rst_n(32);
        if (round == 3) begin
          @(negedge rst_n);
          u_sink.budget = 5;
        end
      join
      u_sink.stall = 1'b0;
    end

    // A start in the first pclk cycle after the release is too early
    apb::write(CTRL, JOB_START, error, 4'hF, 1'b1);
    if (!error) fail("JOB_START in the first cycle after rst_n accepted");
    apb::wait_status(CLK_IN_RESET, 32'h0, 20, "the clk side to leave reset");

    // Configuration survives a clk reset
    apb::check(PART_EN, 32'h3F);
    apb::check(PASSES, 32'h1);
    apb::check(root_lo(0), job_root[0][31:0]);
    apb::check(root_hi(0), job_root[0][63:32]);
    apb::check(rows_reg(0), 32'd12);
    apb::check(repeat_reg(0), 32'd16);
    apb::check(IRQ_ENABLE, JOB_DONE);

    new_job(2, 6'h3F);
    set_pass(0, 4, 7, stimulus::root());
    set_pass(1, 2, 4, stimulus::root());
    load_random_passes();
    program_job();
    start_job();

    // The receiver granted exactly five credits from cycle LINK_START on, so
    // exactly five beats come out until it grants more
    repeat (3000) @(posedge clk);
    if (u_sink.received.size() != 5)
      fail($sformatf("%0d output beats against five credits granted from cycle LINK_START", u_sink.received.size()));
    u_sink.budget = -1;
    wait_job(10000);
    if (u_sink.first_grant != LINK_START) fail($sformatf("first out_credit in cycle %0d", u_sink.first_grant));
  endtask

  task automatic test_reset_apb();
    bit          error;
    bit          aborted;
    logic [31:0] data;

    apb::write_ok(IRQ_ENABLE, JOB_DONE | BIST_DONE);
    new_job(2, 6'h1E);
    set_pass(0, 8, 12, stimulus::root());
    set_pass(1, 4, 5, stimulus::root());
    load_random_passes();
    program_job();
    start_job();

    // Mid-job pclk reset, then a write in the first cycle after it
    wait_received(100);
    pulse_presetn(8);
    apb::write(IRQ_ENABLE, JOB_DONE, error, 4'hF, 1'b1);
    if (error) fail("write in the first cycle after presetn: PSLVERR");
    $display("write in the first cycle after presetn waited %0d cycles", apb_waited);
    apb::check(STATUS, JOB_BUSY, JOB_BUSY);
    apb::check(IRQ_ENABLE, JOB_DONE);
    irq_job_enabled = 1'b1;
    apb::check_defaults(1'b1);
    wait_job(20000);

    // presetn from the setup phase of a CTRL write on: a start that was
    // accepted still runs
    apb::write_ok(IRQ_ENABLE, 32'h0);
    irq_job_enabled = 1'b0;
    for (int offset = 0; offset < 5; offset++) begin
      new_job(1, 6'h3F);
      load_random_passes();
      job_credit_base = u_source.credits_taken;
      u_source.allow(job_beats());
      expect_job_work();
      fork
        apb::access(1'b1, CTRL, JOB_START, 4'hF, 1'b0, data, error, aborted);
        begin
          @(posedge apb_psel);
          repeat (offset) @(posedge pclk);
          #(DRIVE_NS);
          hold_presetn(8);
        end
      join
      apb::read(STATUS, data, error, 1'b1);
      if (error) fail("read in the first cycle after presetn: PSLVERR");
      repeat (1500) @(posedge clk);
      if (u_source.credits_taken != job_credit_base) begin
        $display("CTRL write cut by presetn after %0d cycles: the start ran", offset);
        if (u_sink.expected.size() > 0) fail("job started before presetn not finished");
        apb::wait_irq_status(JOB_DONE, 20, "JOB_DONE");
        apb::write_ok(IRQ_STATUS, JOB_DONE);
      end else begin
        $display("CTRL write cut by presetn after %0d cycles: no start", offset);
        apb::check(STATUS, 32'h0, JOB_BUSY);
        apb::check(IRQ_STATUS, 32'h0);
      end
      apb::check_defaults();
    end

    // A job from the reset values: one column, root 0
    new_job(1, 6'h3F);
    load_random_passes();
    start_job();
    wait_job(5000);
  endtask

  task automatic one_column_job();
    new_job(1, 6'h3F);
    load_random_passes();
  endtask

  task automatic test_reset_both();
    bit              error;
    bit              aborted;
    logic [31:0]     data;
    longint unsigned handshake;
    longint unsigned start;

    // Mid-traffic, at a random instant
    new_job(2, 6'h3F);
    set_pass(0, 5, 9, stimulus::root());
    set_pass(1, 1, 4, stimulus::root());
    load_random_passes();
    program_job();
    start_job();
    wait_received(50);
    job_active = 1'b0;
    reset_both_at(real'($urandom_range(20000)) / 1000.0);
    u_source.clear();
    u_sink.clear();
    apb::read(ID, data, error, 1'b1);
    if (error || data !== ID_VALUE) fail($sformatf("ID %h (PSLVERR %0d) in the first cycle after both resets", data, error));
    apb::wait_status(CLK_IN_RESET | JOB_BUSY, 32'h0, 20, "the clk side to leave reset");
    apb::check_defaults();

    // Length of the start handshake, from a one-column job
    one_column_job();
    start = clk_count;
    start_job();
    handshake = clk_count - start;
    wait_job(3000);
    $display("JOB_START transfer takes %0d clk cycles", handshake);

    // Both resets in each clk cycle of the handshake and a few beyond it
    for (longint unsigned offset = 0; offset < handshake + 16; offset++) begin
      one_column_job();
      u_source.allow(job_beats());
      expect_job_work();
      fork
        apb::access(1'b1, CTRL, JOB_START, 4'hF, 1'b0, data, error, aborted);
        begin
          @(posedge apb_psel);
          repeat (offset) @(posedge clk);
          reset_both_at(DRIVE_NS);
        end
      join
      u_source.clear();
      u_sink.clear();

      if (offset % 2 == 0) begin
        apb::read(ID, data, error, 1'b1);
        if (error || data !== ID_VALUE) fail($sformatf("ID %h in the first cycle after both resets", data));
      end else begin
        apb::write(PASSES, 32'h1, error, 4'hF, 1'b1);
        if (error) fail("write in the first cycle after both resets: PSLVERR");
      end
      apb::wait_status(CLK_IN_RESET | JOB_BUSY, 32'h0, 20, "the clk side to leave reset");
      apb::check(IRQ_STATUS, 32'h0);
      apb::check(PART_EN, 32'h3F);

      one_column_job();
      start_job();
      wait_job(3000);
    end
  endtask

  // Passes of fewer columns than partitions, ending on partial beats
  task automatic test_small();
    logic [5:0] mask;
    apb::write_ok(IRQ_ENABLE, JOB_DONE);
    irq_job_enabled = 1'b1;

    new_job(4, 6'h3F);
    set_pass(0, 1, 1, stimulus::root());
    set_pass(1, 2, 1, stimulus::root());
    set_pass(2, 1, 4, stimulus::root());
    set_pass(3, 5, 1, stimulus::root());
    run_job(8000);

    do mask = 6'($urandom); while ($countones(mask) != 4);
    $display("partitions %b", mask);
    new_job(3, mask);
    set_pass(0, 1, 2, stimulus::root());
    set_pass(1, 7, 1, stimulus::root());
    set_pass(2, 1, 1, stimulus::root());
    run_job(8000);
  endtask

  // Two passes of a 4,096-point transform through the bench as scratchpad.
  // Pass 0 column c holds x[c + 64i], and its result k becomes element c of
  // pass 1 column k. Pass 1 column k, element i, is then X[k + 64i].
  task automatic test_multipass();
    element_t    signal [$];
    element_t    first [$];
    element_t    result [$];
    element_t    expected;
    int unsigned first_beats;
    int unsigned element;
    int unsigned points;

    apb::write_ok(IRQ_ENABLE, JOB_DONE);
    irq_job_enabled = 1'b1;
    new_job(2, 6'h3F);
    set_pass(0, 64, 1, ROOT_4096);
    set_pass(1, 1, 64, golden::pow_mod(ROOT_4096, 64));
    if (job_root[1] != 64'd8) fail("the 64th power of the 4,096-point root is not 8");
    if (golden::pow_mod(ROOT_4096, 2048) != PRIME - 64'd1) fail("the 4,096-point root is not of order 4,096");

    repeat (4096) signal.push_back(stimulus::element());
    pass_input.delete();
    for (int n = 0; n < 4096; n++) pass_input.push_back(signal[n % 64 * 64 + n / 64]);
    load_pass(0);
    program_job();
    start_job();

    first_beats = pass_beats(64);
    wait_received(first_beats);
    for (int n = 0; n < 4096; n++) first.push_back(u_sink.received[n / LANES][64 * (n % LANES) +: 64]);
    pass_input.delete();
    for (int n = 0; n < 4096; n++) pass_input.push_back(first[n % 64 * 64 + n / 64]);
    load_pass(1);
    wait_job(40000);

    for (int n = 0; n < 4096; n++) result.push_back(64'd0);
    for (int n = 0; n < 4096; n++) begin
      element = n + first_beats * LANES;
      result[n % 64 * 64 + n / 64] = u_sink.received[element / LANES][64 * (element % LANES) +: 64];
    end

    // Every point would cost 16 M products, so a spread of points is checked
    points = 0;
    for (int k = 0; k < 4096; k++) begin
      if (k >= 64 && k < 4032 && k % 61 != 0) continue;
      golden::direct_point(signal, ROOT_4096, k, expected);
      if (result[k] !== expected) fail($sformatf("4096-point transform X[%0d]: got %h, expected %h", k, result[k], expected));
      points++;
    end
    $display("%0d points of the 4096-point transform checked directly", points);
  endtask

  task automatic test_apb();
    bit          error;
    logic [31:0] data;
    logic [11:0] address;

    // Reset values and read-only registers
    apb::check_defaults();
    apb::check(STATUS, ENGINE_IDLE, JOB_BUSY | BIST_BUSY | CLK_IN_RESET | ENGINE_IDLE);
    apb::check(BIST_FAIL_0, 32'h0);
    apb::check(BIST_FAIL_1, 32'h0);
    apb::rejected(ID, 32'h0, "read-only ID");
    apb::rejected(STATUS, 32'hFFFF_FFFF, "read-only STATUS");
    apb::rejected(BIST_FAIL_0, 32'hFFFF_FFFF, "read-only BIST_FAIL_0");
    apb::rejected(BIST_FAIL_1, 32'hFFFF_FFFF, "read-only BIST_FAIL_1");
    apb::check(ID, ID_VALUE);
    apb::check(BIST_FAIL_0, 32'h0);
    apb::check(BIST_FAIL_1, 32'h0);

    // Unmapped addresses
    foreach (UNMAPPED[index]) begin
      address = UNMAPPED[index];
      apb::read(address, data, error);
      if (!error) fail($sformatf("read of unmapped %h: no PSLVERR", address));
      apb::rejected(address, 32'hFFFF_FFFF, "unmapped address");
    end
    apb::check_defaults();

    // Field widths
    apb::write_ok(PART_EN, 32'hFFFF_FFFF);
    apb::check(PART_EN, 32'h3F);
    apb::write_ok(PASSES, 32'hFFFF_FFFF);
    apb::check(PASSES, 32'h7);
    apb::write_ok(rows_reg(2), 32'hFFFF_FFFF);
    apb::check(rows_reg(2), 32'h7_FFFF);
    apb::write_ok(repeat_reg(3), 32'hFFFF_FFFF);
    apb::check(repeat_reg(3), 32'h7F_FFFF);
    apb::write_ok(IRQ_ENABLE, 32'hFFFF_FFFF);
    apb::check(IRQ_ENABLE, 32'h3);

    // Byte strobes
    apb::write_ok(root_lo(1), 32'hA5A5_A5A5);
    apb::write_ok(root_lo(1), 32'h1234_5678, 4'b0101);
    apb::check(root_lo(1), 32'hA534_A578);
    apb::write_ok(root_hi(1), 32'hFFFF_FFFF, 4'b0000);
    apb::check(root_hi(1), 32'h0);
    apb::write_ok(rows_reg(1), 32'h00FF_0000, 4'b0100);
    apb::check(rows_reg(1), 32'h7_0001);
    apb::write_ok(PART_EN, 32'h0000_FF00, 4'b1110);
    apb::check(PART_EN, 32'h3F);
    apb::write_ok(PART_EN, 32'h0000_0015, 4'b0001);
    apb::check(PART_EN, 32'h15);

    // Starts that are rejected
    new_job(2, 6'h3F);
    set_pass(0, 8, 6, stimulus::root());
    set_pass(1, 1, 2, stimulus::root());
    program_job();
    apb::write_ok(repeat_reg(2), 32'h0);
    apb::write_ok(rows_reg(3), 32'h0);
    apb::rejected(CTRL, JOB_START | BIST_START, "both starts in one write");
    apb::write_ok(PASSES, 32'h0);
    apb::rejected(CTRL, JOB_START, "PASSES 0");
    apb::write_ok(PASSES, 32'h5);
    apb::rejected(CTRL, JOB_START, "PASSES 5");
    apb::write_ok(PASSES, 32'h2);
    apb::write_ok(PART_EN, 32'h0);
    apb::rejected(CTRL, JOB_START, "PART_EN 0");
    apb::write_ok(PART_EN, 32'h3F);
    apb::write_ok(repeat_reg(1), 32'h0);
    apb::rejected(CTRL, JOB_START, "REPEAT_1 0");
    apb::write_ok(repeat_reg(1), 32'h2);
    apb::write_ok(rows_reg(0), 32'h0);
    apb::rejected(CTRL, JOB_START, "ROWS_0 0");
    apb::write_ok(rows_reg(0), 32'h8);
    apb::check(STATUS, 32'h0, JOB_BUSY | BIST_BUSY);
    repeat (100) @(posedge clk);

    // An accepted job, with zero counts left in the inactive passes
    load_random_passes();
    apb::write_ok(IRQ_ENABLE, 32'h0);
    start_job();
    apb::check(STATUS, JOB_BUSY, JOB_BUSY);
    apb::rejected(CTRL, JOB_START, "job start while busy");
    apb::rejected(PART_EN, 32'h01, "configuration while busy");
    apb::rejected(PASSES, 32'h1, "configuration while busy");
    apb::rejected(root_lo(0), 32'h0, "configuration while busy");
    apb::rejected(root_hi(1), 32'h0, "configuration while busy");
    apb::rejected(rows_reg(1), 32'h3, "configuration while busy");
    apb::rejected(repeat_reg(0), 32'h9, "configuration while busy");
    apb::check(PART_EN, 32'h3F);
    apb::check(PASSES, 32'h2);
    apb::check(root_lo(0), job_root[0][31:0]);
    apb::check(rows_reg(1), 32'h1);
    apb::check(repeat_reg(0), 32'h6);

    // irq is the level of IRQ_STATUS and IRQ_ENABLE
    apb::write_ok(IRQ_ENABLE, BIST_DONE);
    while (u_sink.expected.size() > 0) @(posedge clk);
    apb::wait_irq_status(JOB_DONE, 20, "JOB_DONE");
    if (irq !== 1'b0) fail("irq high with JOB_DONE masked");
    apb::write_ok(IRQ_STATUS, 32'h0);
    apb::check(IRQ_STATUS, JOB_DONE);
    apb::write_ok(IRQ_ENABLE, JOB_DONE);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b1) fail("irq low with JOB_DONE set and enabled");
    apb::write_ok(IRQ_STATUS, JOB_DONE);
    apb::check(IRQ_STATUS, 32'h0);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high after JOB_DONE was cleared");
    job_active = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int unsigned seed;
    real         pclk_phase_ns;

    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    pclk_phase_ns = real'($urandom_range(9999)) / 1000.0;
    $display("run %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test_name, seed, clk_period_ns, pclk_phase_ns);
    golden::self_check();

    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
      end
      forever #5.0 tclk = ~tclk;
      watchdog(test_name == "reset_both" ? 200000.0 : 60000.0);
    join_none

    if (test_name == "reset_both" || test_name == "reset_clk" || test_name == "reset_apb") power_up(32, 8);
    else power_up(40, 10);
    arm_macro_checks();

    case (test_name)
      "workload":   test_workload();
      "three":      test_three();
      "idle":       test_idle();
      "bist":       test_bist();
      "stalls":     test_stalls();
      "single":     test_single();
      "reset_clk":  test_reset_clk();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "small":      test_small();
      "multipass":  test_multipass();
      "apb":        test_apb();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    report::finish();
  end

endmodule
