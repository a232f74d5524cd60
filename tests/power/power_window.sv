// ============================================================================
// power_window.sv - ends a power run with its measurement window
// ============================================================================
`timescale 1ns/1ps

module power_window;

  longint stop_ps;

  initial begin
    if ($value$plusargs("stop_ps=%d", stop_ps)) begin
      #(stop_ps * 1ps);
      $finish;
    end
  end

endmodule
