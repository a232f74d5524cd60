// ============================================================================
// apb_driver.sv - APB4 requester model
// ============================================================================
module apb_driver
  import ntt_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int unsigned timeout_cycles = 200;

  // ==========================================================================
  // Transfers
  // ==========================================================================
  // Requests come from the register access class of the bench package.
  // Outputs change DRIVE_NS after a pclk edge and inputs are read at the edge.
  // Like a requester on the same reset, the model drives no transfer while
  // presetn is low: it drops one in progress when presetn falls and flags it
  // as aborted.
  always @(negedge presetn) begin
    psel    = 1'b0;
    penable = 1'b0;
  end

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    pstrb   = '0;
    pprot   = '0;

    forever begin
      @(apb_posted);
      apb_aborted   = 1'b0;
      apb_error     = 1'b0;
      apb_read_data = '0;
      apb_waited    = 0;

      if (!apb_now) begin
        @(posedge pclk);
        #(DRIVE_NS);
      end
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = apb_write;
      paddr   = apb_address;
      pwdata  = apb_write ? apb_data : 32'($urandom);
      pstrb   = apb_write ? apb_strobe : 4'h0;
      pprot   = 3'($urandom);

      @(posedge pclk);
      if (!psel) apb_aborted = 1'b1;
      #(DRIVE_NS);
      if (!apb_aborted && presetn) penable = 1'b1;

      while (!apb_aborted) begin
        @(posedge pclk);
        if (!psel) begin
          apb_aborted = 1'b1;
        end else if (pready === 1'b1) begin
          if (pslverr !== 1'b0 && pslverr !== 1'b1) fail($sformatf("pslverr unknown at address %h", paddr));
          if (!pwrite && ^prdata === 1'bx) fail($sformatf("prdata unknown at address %h", paddr));
          apb_read_data = prdata;
          apb_error     = (pslverr === 1'b1);
          break;
        end else begin
          if (pready !== 1'b0) fail($sformatf("pready is %b at address %h", pready, paddr));
          apb_waited++;
          if (apb_waited > timeout_cycles) begin
            fail($sformatf("APB transfer at address %h not completed after %0d cycles", paddr, apb_waited));
            apb_aborted = 1'b1;
          end
        end
      end

      #(DRIVE_NS);
      psel    = 1'b0;
      penable = 1'b0;
      -> apb_ready;
    end
  end

endmodule
