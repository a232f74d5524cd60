// ============================================================================
// link_sink.sv - output link receiver model and beat checker
// ============================================================================
module link_sink
  import ntt_tb_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  out_valid,
  input  beat_t out_data,
  output logic  out_credit
);

  // ==========================================================================
  // Settings from the test
  // ==========================================================================
  int unsigned grant_percent = 100;
  int unsigned limit         = CREDIT_LIMIT;
  bit          stall         = 1'b0;
  int          budget        = -1;    // credits left to grant, -1 for no limit

  // ==========================================================================
  // State
  // ==========================================================================
  tagged_beat_t    expected [$];
  beat_t           received [$];
  longint unsigned arrival_cycle [$];
  realtime         arrival_time [$];
  int unsigned     outstanding   = 0;
  longint unsigned cycle         = 0;
  longint unsigned clock_count   = 0;
  longint unsigned first_grant   = 0;
  longint unsigned last_beat     = 0;
  int unsigned     reset_edges   = 0;
  int unsigned     reset_lag     = 0;
  bit              granted       = 1'b0;

  task automatic expect_beat(input beat_t data, input int unsigned pass, input int unsigned first_element);
    tagged_beat_t beat;
    beat.data          = data;
    beat.pass          = pass;
    beat.first_element = first_element;
    expected.push_back(beat);
  endtask

  // Drops what an aborted job still owed and starts a new log
  task automatic clear();
    expected.delete();
    received.delete();
    arrival_cycle.delete();
    arrival_time.delete();
  endtask

  // ==========================================================================
  // Beat check
  // ==========================================================================
  function automatic void check_beat(input beat_t data);
    tagged_beat_t want;
    int unsigned  element;
    int unsigned  wrong;

    received.push_back(data);
    arrival_cycle.push_back(clock_count);
    arrival_time.push_back($realtime);
    if (expected.size() == 0) begin
      fail("output beat with no beat of a job expected");
      return;
    end

    want  = expected.pop_front();
    wrong = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (data[64*lane +: 64] !== want.data[64*lane +: 64]) begin
        element = want.first_element + lane;
        if (wrong == 0)
          fail($sformatf("pass %0d column %0d element %0d (lane %0d): got %h, expected %h", want.pass,
                         element / COLUMN, element % COLUMN, lane, data[64*lane +: 64], want.data[64*lane +: 64]));
        wrong++;
      end
    end
  endfunction

  // ==========================================================================
  // Beats in, credits out
  // ==========================================================================
  // Same reset rule as the source. A beat at edge 1 or 2 of rst_n low belongs
  // to the aborted job and is not checked.
  logic credit_q;

  assign out_credit = credit_q;

  always @(posedge clk) begin
    clock_count++;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) reset_lag = $urandom_range(QUIET_EDGE - 2);
      if (reset_edges >= QUIET_EDGE && out_valid !== 1'b0)
        fail($sformatf("out_valid is %b at clk edge %0d of rst_n low", out_valid, reset_edges));
      if (reset_edges > reset_lag) begin
        credit_q <= 1'b0;
        outstanding = 0;
        cycle       = 0;
        granted     = 1'b0;
      end else begin
        credit_q <= cycle >= LINK_START && !stall && budget != 0 && outstanding < limit;
      end
    end else begin
      reset_edges = 0;

      if (out_valid === 1'b1) begin
        if (outstanding == 0) fail("output beat without a credit");
        else outstanding--;
        last_beat = cycle;
        check_beat(out_data);
      end else if (out_valid !== 1'b0) begin
        fail("out_valid unknown");
      end

      if (cycle >= LINK_START && !stall && budget != 0 && outstanding < limit && $urandom_range(99) < grant_percent) begin
        credit_q <= 1'b1;
        outstanding++;
        if (budget > 0) budget--;
        if (!granted) first_grant = cycle;
        granted = 1'b1;
      end else begin
        credit_q <= 1'b0;
      end

      cycle++;
    end
  end

endmodule
