// ============================================================================
// link_source.sv - input link source model
// ============================================================================
module link_source
  import ntt_tb_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  in_credit,
  output logic  in_valid,
  output beat_t in_data
);

  // ==========================================================================
  // Settings from the test
  // ==========================================================================
  int unsigned delay         = 1;
  int unsigned send_percent  = 100;
  bit          hold          = 1'b0;
  bit          scramble_idle = 1'b0;

  // ==========================================================================
  // State
  // ==========================================================================
  beat_t           pending [$];
  longint unsigned usable_from [$];
  longint unsigned allowance     = 0;
  longint unsigned cycle         = 0;
  longint unsigned clock_count   = 0;
  longint unsigned credits_taken = 0;
  longint unsigned beats_sent    = 0;
  longint unsigned last_credit   = 0;
  int unsigned     reset_edges   = 0;
  int unsigned     reset_lag     = 0;

  task automatic push(input beat_t beat);
    pending.push_back(beat);
  endtask

  task automatic allow(input longint unsigned beats);
    allowance += beats;
  endtask

  // Drops beats and credits of an aborted job
  task automatic clear();
    pending.delete();
    usable_from.delete();
    allowance = 0;
  endtask

  function automatic int unsigned outstanding();
    return usable_from.size();
  endfunction

  // ==========================================================================
  // Credits in, beats out
  // ==========================================================================
  // Counting the first clk edge that samples rst_n low as edge 1, either side
  // may still send at edges 1 and 2, and nothing from edge 3 on. The source
  // reacts to rst_n at edge 1 or, at random, one edge later, so the engine
  // also sees the latest beat that a partner may send.
  logic valid_q;

  assign in_valid = valid_q;

  always @(posedge clk) begin
    clock_count++;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) reset_lag = $urandom_range(QUIET_EDGE - 2);
      if (reset_edges >= QUIET_EDGE && in_credit !== 1'b0)
        fail($sformatf("in_credit is %b at clk edge %0d of rst_n low", in_credit, reset_edges));
      if (reset_edges > reset_lag) begin
        valid_q <= 1'b0;
        usable_from.delete();
        cycle = 0;
      end else if (usable_from.size() > 0 && pending.size() > 0) begin
        valid_q <= 1'b1;
        in_data <= pending.pop_front();
        void'(usable_from.pop_front());
      end else begin
        valid_q <= 1'b0;
      end
    end else begin
      reset_edges = 0;

      if (in_credit === 1'b1) begin
        if (cycle <= LINK_START) fail($sformatf("in_credit %0d cycles after reset release", cycle - 1));
        if (allowance == 0) begin
          fail("in_credit beyond the beats of the job");
        end else begin
          allowance--;
          usable_from.push_back(cycle + delay);
          credits_taken++;
          last_credit = clock_count;
        end
        if (usable_from.size() > CREDIT_LIMIT) fail($sformatf("%0d input credits outstanding", usable_from.size()));
      end else if (in_credit !== 1'b0) begin
        fail("in_credit unknown");
      end

      if (!hold && usable_from.size() > 0 && usable_from[0] <= cycle && pending.size() > 0
          && $urandom_range(99) < send_percent) begin
        valid_q <= 1'b1;
        in_data <= pending.pop_front();
        void'(usable_from.pop_front());
        beats_sent++;
      end else begin
        valid_q <= 1'b0;
        if (scramble_idle) in_data <= stimulus::beat();
      end

      cycle++;
    end
  end

endmodule
