// Memory BIST fault testbench

`timescale 1ns/1ps

module bist_fault_tb;
  import bist_fault_pkg::*;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_MBIST_RESULT = 16'h0010;
  localparam int STATUS_MBIST_BUSY = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;
  localparam int STATUS_CORE_RESET = 5;
  localparam int MACROS = 10;
  localparam int TEST_CYCLES = 4000;

  logic        clk;
  logic        rst_n;
  logic        cfg_phase;
  logic        test_mode;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic [16:0] s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        s_axil_aresetn;
  logic [15:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;

  pme dut (.*);

  longint cycle;
  int     errors;
  int     tests;
  int     clean_passes;
  int     flagged [string];
  real    period_ns;

  task automatic fail(input string message);
    errors++;
    $display("[%0d] bist fault: ERROR %s", cycle, message);
  endtask

  // Clock and configuration phase, changed at the falling edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk = 0;
    cfg_phase = 0;
    cycle = 0;
    forever begin
      #(period_ns / 2);
      clk = 1;
      cycle++;
      #(period_ns / 2);
      clk = 0;
      cfg_phase = cycle[0];
    end
  end

  task automatic ticks(input int count);
    repeat (count) @(negedge clk);
  endtask

  // wait for a falling edge that precedes a configuration clock edge
  task automatic cfg_tick();
    do @(negedge clk); while (cycle[0] != 1'b0);
  endtask

  // One register write, one handshake at a time
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit aw_now;
    bit w_now;
    bit b_now;
    bit done;
    logic [1:0] response;
    int waited;

    cfg_tick();
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    done = 0;
    waited = 0;
    while (!done) begin
      aw_now = s_axil_awvalid && s_axil_awready;
      w_now = s_axil_wvalid && s_axil_wready;
      b_now = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      cfg_tick();
      if (aw_now) s_axil_awvalid = 0;
      if (w_now) s_axil_wvalid = 0;
      if (b_now) done = 1;
      if (++waited > 100) begin
        fail($sformatf("write to %04h got no response", address));
        break;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    if (done && response !== 2'b00) fail($sformatf("write to %04h got response %b", address, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit ar_now;
    bit r_now;
    bit done;
    logic [1:0] response;
    int waited;

    cfg_tick();
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    data = 'x;
    done = 0;
    waited = 0;
    while (!done) begin
      ar_now = s_axil_arvalid && s_axil_arready;
      r_now = s_axil_rvalid && s_axil_rready;
      response = s_axil_rresp;
      if (r_now) data = s_axil_rdata;
      cfg_tick();
      if (ar_now) s_axil_arvalid = 0;
      if (r_now) done = 1;
      if (++waited > 100) begin
        fail($sformatf("read of %04h got no response", address));
        break;
      end
    end
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    if (done && response !== 2'b00) fail($sformatf("read of %04h got response %b", address, response));
  endtask

  // Select the fault for the next test
  task automatic set_fault(input int macro, input fault_kind_t kind);
    fault_macro = macro;
    fault_kind = kind;
    fault_address = (37 * macro + 11) % 256;
    fault_bit = (13 * macro + 5) % 64;
  endtask

  function automatic string fault_text(input int macro);
    if (macro < 0) return "no fault";
    if (fault_kind == FAULT_ALIAS) return $sformatf("address line %0d stuck at 0 in macro %0d", fault_bit % 8, macro);
    return $sformatf("%s in macro %0d (address %0d, bit %0d)", kind_name(fault_kind), macro,
                     fault_address, fault_bit);
  endfunction

  // Check the register and pin results against the fault
  task automatic check_result(input int macro, input string start);
    logic [31:0] status;
    logic [31:0] result;
    logic [9:0]  expected;

    expected = macro < 0 ? 10'd0 : 10'd1 << macro;
    reg_read(REG_STATUS, status);
    reg_read(REG_MBIST_RESULT, result);
    tests++;
    if (result !== {22'd0, expected}) begin
      fail($sformatf("%s start, %s: MBIST_RESULT %h, expected %h", start, fault_text(macro), result, expected));
    end else if (status[STATUS_MBIST_FAIL] !== (macro >= 0) || status[STATUS_MBIST_DONE] !== 1'b1) begin
      fail($sformatf("%s start, %s: STATUS %h", start, fault_text(macro), status));
    end else if (mbist_fail !== (macro >= 0) || mbist_done !== 1'b1) begin
      fail($sformatf("%s start, %s: mbist_done %b, mbist_fail %b", start, fault_text(macro),
                     mbist_done, mbist_fail));
    end else begin
      $display("[%0d] bist fault: %s start, %s: MBIST_RESULT %h, mbist_fail %b, as expected",
               cycle, start, fault_text(macro), result[9:0], mbist_fail);
      if (macro < 0) clean_passes++;
      else flagged[start]++;
    end
  endtask

  // Start by register and wait for MBIST_DONE
  task automatic run_by_register(input int macro);
    logic [31:0] status;
    int waited;

    reg_write(REG_CTRL, 32'h10);
    waited = 0;
    do begin
      ticks(64);
      waited += 64;
      reg_read(REG_STATUS, status);
    end while (status[STATUS_MBIST_DONE] !== 1'b1 && waited < TEST_CYCLES);
    if (status[STATUS_MBIST_DONE] !== 1'b1) fail($sformatf("register start, %s: no MBIST_DONE", fault_text(macro)));
    check_result(macro, "register");
  endtask

  // Start by the pin in test mode and wait for mbist_done
  task automatic run_by_pin(input int macro);
    int waited;

    test_mode = 1;
    ticks(4);
    mbist_start = 1;
    ticks(4);
    mbist_start = 0;
    waited = 0;
    while (mbist_done !== 1'b0 && waited < 16) begin
      ticks(1);
      waited++;
    end
    if (mbist_done !== 1'b0) fail($sformatf("pin start, %s: mbist_done did not fall", fault_text(macro)));
    while (mbist_done !== 1'b1 && waited < TEST_CYCLES) begin
      ticks(1);
      waited++;
    end
    if (mbist_done !== 1'b1) fail($sformatf("pin start, %s: no mbist_done", fault_text(macro)));

    // read the result in functional mode
    ticks(4);
    test_mode = 0;
    ticks(4);
    check_result(macro, "pin");
  endtask

  initial begin
    int only;
    logic [31:0] status;

    errors = 0;
    tests = 0;
    clean_passes = 0;
    flagged["register"] = 0;
    flagged["pin"] = 0;
    if (!$value$plusargs("only=%d", only)) only = -1;
    rst_n = 0;
    s_axil_aresetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    mbist_start = 0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 0;
    s_axis_tuser = '0;
    s_axis_tvalid = 0;
    m_axis_tready = 1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    set_fault(-1, FAULT_NONE);

    // Reset both domains
    $display("bist fault: reset");
    ticks(20);
    rst_n = 1;
    s_axil_aresetn = 1;
    ticks(20);
    reg_read(REG_STATUS, status);
    if (status[STATUS_CORE_RESET] !== 1'b0) fail($sformatf("core still in reset, STATUS %h", status));

    // Check that each macro has exactly one memory model
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_models[macro] != 1) fail($sformatf("macro %0d has %0d memory models", macro, macro_models[macro]));
    end

    // Check that the pin is ignored outside test mode
    mbist_start = 1;
    ticks(8);
    mbist_start = 0;
    reg_read(REG_STATUS, status);
    if (status[STATUS_MBIST_BUSY] !== 1'b0 || mbist_done !== 1'b0) begin
      fail($sformatf("mbist_start started a test outside test mode, STATUS %h", status));
    end

    // Start by register, once clean and once for each faulty macro
    $display("bist fault: register start");
    set_fault(-1, FAULT_NONE);
    run_by_register(-1);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (only >= 0 && macro != only) continue;
      set_fault(macro, fault_kind_t'(FAULT_STUCK0 + macro % 3));
      run_by_register(macro);
    end

    // Start by the pin in test mode, with another fault in each macro
    $display("bist fault: pin start in test mode");
    set_fault(-1, FAULT_NONE);
    run_by_pin(-1);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (only >= 0 && macro != only) continue;
      set_fault(macro, fault_kind_t'(FAULT_STUCK0 + (macro + 1) % 3));
      run_by_pin(macro);
    end

    // Leave it clean again
    set_fault(-1, FAULT_NONE);
    run_by_register(-1);

    $display("bist fault: macros flagged %0d of %0d by register start, %0d of %0d by pin start, %0d clean runs passed",
             flagged["register"], MACROS, flagged["pin"], MACROS, clean_passes);
    if (errors == 0) $display("BIST FAULT PASS, %0d tests", tests);
    else $display("BIST FAULT FAIL, %0d errors in %0d tests", errors, tests);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(period_ns * 400000);
    $display("bist fault: watchdog at cycle %0d", cycle);
    $display("BIST FAULT FAIL, watchdog");
    $finish;
  end

endmodule
