// ============================================================================
// ntt_tb_pkg.sv - bench constants, golden model and register access
// ============================================================================
package ntt_tb_pkg;

  // ==========================================================================
  // Link and field constants
  // ==========================================================================
  localparam logic [63:0] PRIME        = 64'hFFFF_FFFF_0000_0001;
  localparam int          LANES        = 6;
  localparam int          BEAT_BITS    = 64 * LANES;
  localparam int          COLUMN       = 64;
  localparam int          CREDIT_LIMIT = 64;
  localparam int          LINK_START   = 32;
  localparam int          SLOT_COLUMNS = 32;
  localparam real         PCLK_NS      = 10.0;

  // Reset edges at the ports. Outputs are quiet from the third edge that
  // samples a reset low. The pclk side sees the clk side out of reset from
  // the fourth pclk edge after the start of clk cycle LINK_START + 3.
  localparam int          QUIET_EDGE   = 3;
  localparam int          OPEN_CYCLE   = LINK_START + 3;
  localparam int          OPEN_EDGE    = 4;

  // Bench outputs driven from tasks change this long after a clock edge
  localparam real         DRIVE_NS     = 0.1;

  // Macros of the partitions. March C- makes five reads and five writes of
  // every word.
  localparam int          PARTITIONS   = 6;
  localparam int          PART_MACROS  = 10;
  localparam int          MARCH_READS  = 5;
  localparam int          MARCH_WRITES = 5;

  // A partition's clock must stop within CLOCK_STOP cycles of the output
  // beat that ends its work. Its gate holds 4 cycles after the last egress
  // request, which is 5 cycles ahead of that beat, so the bound leaves a few
  // cycles for the gate's enable path. After a clk reset the engine is out
  // of reset and idle from cycle LINK_START.
  localparam int          CLOCK_STOP   = 8;
  localparam int          RESET_SETTLE = LINK_START;

  typedef logic [63:0] element_t;
  typedef logic [BEAT_BITS-1:0] beat_t;

  // Expected output beat and where it sits in the job
  typedef struct {
    beat_t       data;
    int unsigned pass;
    int unsigned first_element;
  } tagged_beat_t;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] PART_EN     = 12'h014;
  localparam logic [11:0] PASSES      = 12'h018;
  localparam logic [11:0] BIST_FAIL_0 = 12'h060;
  localparam logic [11:0] BIST_FAIL_1 = 12'h064;

  localparam logic [31:0] ID_VALUE     = 32'h4E54_5401;
  localparam logic [31:0] JOB_START    = 32'h1;
  localparam logic [31:0] BIST_START   = 32'h2;
  localparam logic [31:0] JOB_BUSY     = 32'h01;
  localparam logic [31:0] BIST_BUSY    = 32'h02;
  localparam logic [31:0] BIST_PASS    = 32'h04;
  localparam logic [31:0] CLK_IN_RESET = 32'h08;
  localparam logic [31:0] ENGINE_IDLE  = 32'h10;
  localparam logic [31:0] JOB_DONE     = 32'h1;
  localparam logic [31:0] BIST_DONE    = 32'h2;

  function automatic logic [11:0] root_lo(input int pass);
    return 12'(12'h020 + 16 * pass);
  endfunction

  function automatic logic [11:0] root_hi(input int pass);
    return 12'(12'h024 + 16 * pass);
  endfunction

  function automatic logic [11:0] rows_reg(input int pass);
    return 12'(12'h028 + 16 * pass);
  endfunction

  function automatic logic [11:0] repeat_reg(input int pass);
    return 12'(12'h02C + 16 * pass);
  endfunction

  // ==========================================================================
  // Error log
  // ==========================================================================
  // The bench's shared code sits in static class methods, which are compiled
  // once and called, where package functions and module tasks would be
  // expanded at every call site.
  class report;

    static int unsigned count = 0;
    static string       first = "";

    static function void fail(input string message);
      if (count == 0) first = message;
      count++;
      if (count <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
      if (count == 21) $display("ERROR further errors are counted, not printed");
    endfunction

    // The last line of a run is its verdict
    static function void finish();
      if (count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", count);
        $display("BENCH FAIL %s", first);
      end
      $finish;
    endfunction

    // Ends a run that can't go on, to spare the cascade of time-outs
    static function void abandon(input string message);
      fail(message);
      finish();
    endfunction

  endclass

  function automatic void fail(input string message);
    report::fail(message);
  endfunction

  // ==========================================================================
  // Golden model
  // ==========================================================================
  // Static methods of a class are compiled once and called, where package
  // functions and module tasks would be expanded at every call.
  class golden;

    // Inputs may be any 64-bit value and are taken as their residue
    static function element_t add_mod(input element_t a, input element_t b);
      logic [64:0] sum;
      sum = {1'b0, a % PRIME} + {1'b0, b % PRIME};
      if (sum >= {1'b0, PRIME}) sum = sum - {1'b0, PRIME};
      return sum[63:0];
    endfunction

    static function element_t mul_mod(input element_t a, input element_t b);
      logic [127:0] product;
      product = {64'd0, a} * {64'd0, b};
      product = product % {64'd0, PRIME};
      return product[63:0];
    endfunction

    // Results leave the loops below through output arguments, because a
    // simulator was seen to fold a returned loop variable to its start value.
    static function void power(input element_t base, input logic [63:0] exponent, output element_t result);
      element_t square;
      result = 64'd1;
      square = base;
      while (exponent != 64'd0) begin
        if (exponent[0]) result = mul_mod(result, square);
        square   = mul_mod(square, square);
        exponent = exponent >> 1;
      end
    endfunction

    static function element_t pow_mod(input element_t base, input logic [63:0] exponent);
      element_t result;
      power(base, exponent, result);
      return result;
    endfunction

    // y[k] = w^(row*k) * sum over i of x[i] * 8^(i*k)
    static function void transform_column(input element_t x[$], input element_t root, input int unsigned row,
                                          output element_t y[$]);
      element_t kernel [$];
      element_t step;
      element_t twiddle;
      element_t sum;

      kernel.push_back(64'd1);
      while (kernel.size() < x.size()) kernel.push_back(mul_mod(kernel[kernel.size() - 1], 64'd8));

      y.delete();
      step    = pow_mod(root, 64'(row));
      twiddle = 64'd1;
      foreach (x[k]) begin
        sum = 64'd0;
        foreach (x[i]) sum = add_mod(sum, mul_mod(x[i], kernel[(i * k) % x.size()]));
        y.push_back(mul_mod(sum, twiddle));
        twiddle = mul_mod(twiddle, step);
      end
    endfunction

    // Point k of the transform of x with respect to root, by Horner's rule
    static function void direct_point(input element_t x[$], input element_t root, input int unsigned k,
                                      output element_t sum);
      element_t point_root;
      point_root = pow_mod(root, 64'(k));
      sum        = 64'd0;
      for (int n = x.size() - 1; n >= 0; n--) sum = add_mod(mul_mod(sum, point_root), x[n]);
    endfunction

    // Known answers, worked out with Python's integers
    static function void self_check();
      element_t x [$];
      element_t y [$];
      element_t point;

      if (mul_mod(64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210) != 64'hCFAE_AFD1_36C7_BBAE)
        report::fail("golden model: product");
      if (pow_mod(64'd8, 64'd32) != PRIME - 64'd1) report::fail("golden model: 8^32");
      if (pow_mod(64'h984E_C519_4D00_5735, 64'd4095) != 64'hCCD9_95A1_8959_1249) report::fail("golden model: power");

      // x[i] = i * 0x9E3779B97F4A7C15 mod 2^64, row 5 of the 4,096-point root
      for (int i = 0; i < COLUMN; i++) x.push_back(64'(i) * 64'h9E37_79B9_7F4A_7C15);
      transform_column(x, 64'h984E_C519_4D00_5735, 5, y);
      if (y[0] != 64'hF4DE_94E9_6A91_2541 || y[1] != 64'h8116_DC7D_0A28_24D1 || y[63] != 64'h67EA_E458_3A25_01EE)
        report::fail("golden model: column transform");
      direct_point(x, 64'd8, 33, point);
      if (point != 64'h5759_D00C_D383_2997) report::fail("golden model: direct transform");
    endfunction

  endclass

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  class stimulus;

    // Values of p and above are legal input and taken as their residue
    static bit wide = 1'b1;

    // One element in sixteen is an edge value of the field
    static function element_t element();
      element_t value;
      if ($urandom_range(15) == 0) begin
        case ($urandom_range(wide ? 10 : 7))
          0:       value = 64'd0;
          1:       value = 64'd1;
          2:       value = PRIME - 64'd1;
          3:       value = PRIME - 64'd2;
          4:       value = 64'hFFFF_FFFF;
          5:       value = 64'h1_0000_0000;
          6:       value = 64'h8000_0000_0000_0000;
          7:       value = 64'hFFFF_FFFE_FFFF_FFFF;
          8:       value = PRIME;
          9:       value = PRIME + 64'd1;
          default: value = 64'hFFFF_FFFF_FFFF_FFFF;
        endcase
      end else begin
        value = {$urandom, $urandom};
        if (!wide) while (value >= PRIME) value = {$urandom, $urandom};
      end
      return value;
    endfunction

    static function element_t root();
      element_t value;
      do value = element() % PRIME; while (value == 64'd0);
      return value;
    endfunction

    static function beat_t beat();
      beat_t value;
      for (int word = 0; word < BEAT_BITS / 32; word++) value[32*word +: 32] = $urandom;
      return value;
    endfunction

  endclass

  // ==========================================================================
  // Macro pin log
  // ==========================================================================
  // Each macro model carries a bound probe, which enters the macro here at
  // time 0 and then logs its enable level, clock edges and accesses.
  class macros;

    static string           name [$];
    static int unsigned     partition [$];
    static int unsigned     words [$];
    static logic            enabled [$];
    static longint unsigned edges [$];
    static longint unsigned reads [$];
    static longint unsigned writes [$];

    // The partition is the digit after u_part in the instance path, which
    // RTL, flattened and netlist hierarchies all keep.
    static function int unsigned add(input string probe_path, input int unsigned depth, input logic level);
      string       path;
      int unsigned part;
      byte         digit;

      path = probe_path;
      for (int i = probe_path.len() - 1; i > 0; i--) begin
        if (probe_path[i] == ".") begin
          path = probe_path.substr(0, i - 1);
          break;
        end
      end

      part = PARTITIONS;
      for (int i = 0; i + 6 < path.len(); i++) begin
        digit = path[i + 6];
        if (path.substr(i, i + 5) == "u_part" && digit >= "0" && digit < "0" + PARTITIONS) part = digit - "0";
      end
      if (part == PARTITIONS) report::fail($sformatf("macro %s is in no partition", path));

      name.push_back(path);
      partition.push_back(part);
      words.push_back(depth);
      enabled.push_back(level);
      edges.push_back(0);
      reads.push_back(0);
      writes.push_back(0);
      return name.size() - 1;
    endfunction

    static function void clear_accesses();
      foreach (name[m]) begin
        reads[m]  = 0;
        writes[m] = 0;
      end
    endfunction

  endclass

  function automatic int unsigned pass_beats(input int unsigned columns);
    return (COLUMN * columns + LANES - 1) / LANES;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================
  // Requests reach the requester model through these events and variables
  event        apb_posted;
  event        apb_ready;
  bit          apb_write;
  logic [11:0] apb_address;
  logic [31:0] apb_data;
  logic [3:0]  apb_strobe;
  bit          apb_now;
  logic [31:0] apb_read_data;
  bit          apb_error;
  bit          apb_aborted;
  int unsigned apb_waited;

  class apb;

    // With now set, the setup phase is driven at once instead of after the
    // next pclk edge, so an access can start in the first cycle after a reset.
    static task access(input bit write, input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, input bit now, output logic [31:0] read_data,
                       output bit error, output bit aborted);
      apb_write   = write;
      apb_address = address;
      apb_data    = data;
      apb_strobe  = strobe;
      apb_now     = now;
      -> apb_posted;
      @(apb_ready);
      read_data = apb_read_data;
      error     = apb_error;
      aborted   = apb_aborted;
    endtask

    static task write(input logic [11:0] address, input logic [31:0] data, output bit error,
                      input logic [3:0] strobe = 4'hF, input bit now = 1'b0);
      logic [31:0] unused;
      bit          aborted;
      access(1'b1, address, data, strobe, now, unused, error, aborted);
      if (aborted) fail($sformatf("APB write to %h aborted", address));
    endtask

    static task read(input logic [11:0] address, output logic [31:0] data, output bit error,
                     input bit now = 1'b0);
      bit aborted;
      access(1'b0, address, 32'h0, 4'h0, now, data, error, aborted);
      if (aborted) fail($sformatf("APB read of %h aborted", address));
    endtask

    static task write_ok(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      bit error;
      write(address, data, error, strobe);
      if (error) fail($sformatf("write of %h to %h: PSLVERR", data, address));
    endtask

    static task rejected(input logic [11:0] address, input logic [31:0] data, input string why);
      bit error;
      write(address, data, error);
      if (!error) fail($sformatf("write of %h to %h (%s): no PSLVERR", data, address, why));
    endtask

    static task read_ok(input logic [11:0] address, output logic [31:0] data);
      bit error;
      read(address, data, error);
      if (error) fail($sformatf("read of %h: PSLVERR", address));
    endtask

    static task check(input logic [11:0] address, input logic [31:0] expected,
                      input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      read_ok(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    // Polls STATUS until the masked bits equal value
    static task wait_status(input logic [31:0] mask, input logic [31:0] value, input int unsigned limit,
                            input string what);
      logic [31:0] data;
      for (int poll = 0; poll < limit; poll++) begin
        read_ok(STATUS, data);
        if ((data & mask) == value) return;
      end
      report::abandon($sformatf("STATUS %h after %0d polls, waiting for %s", data, limit, what));
    endtask

    static task wait_irq_status(input logic [31:0] bits, input int unsigned limit, input string what);
      logic [31:0] data;
      for (int poll = 0; poll < limit; poll++) begin
        read_ok(IRQ_STATUS, data);
        if ((data & bits) == bits) return;
      end
      report::abandon($sformatf("IRQ_STATUS %h after %0d polls, waiting for %s", data, limit, what));
    endtask

    static task check_defaults(input bit skip_irq_enable = 1'b0);
      check(ID, ID_VALUE);
      check(CTRL, 32'h0);
      check(IRQ_STATUS, 32'h0);
      if (!skip_irq_enable) check(IRQ_ENABLE, 32'h0);
      check(PART_EN, 32'h3F);
      check(PASSES, 32'h1);
      for (int pass = 0; pass < 4; pass++) begin
        check(root_lo(pass), 32'h0);
        check(root_hi(pass), 32'h0);
        check(rows_reg(pass), 32'h1);
        check(repeat_reg(pass), 32'h1);
      end
    endtask

  endclass

endpackage
