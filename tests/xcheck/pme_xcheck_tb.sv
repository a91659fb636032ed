// Unknown control outputs after reset

`timescale 1ns/1ps

module pme_xcheck_tb;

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

  int unsigned cycle;
  bit          checking;
  int          unknown_count;

  // clock and configuration phase
  // cfg_phase changes at the falling edge and stands still during a configuration reset.
  initial begin
    clk = 0;
    cfg_phase = 0;
    cycle = 0;
    forever begin
      #0.5 clk = 1;
      cycle++;
      #0.5 clk = 0;
      if (s_axil_aresetn) begin
        cfg_phase = ~cfg_phase;
      end
    end
  end

  // check the control outputs at every falling edge
  always @(negedge clk) begin
    if (checking) begin
      check_known("s_axis_tready", s_axis_tready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("m_axis_tuser", m_axis_tuser);
      check_known("m_axis_tlast", m_axis_tlast);
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_bresp", ^s_axil_bresp);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_rvalid", s_axil_rvalid);
      check_known("s_axil_rresp", ^s_axil_rresp);
      check_known("mbist_done", mbist_done);
      check_known("mbist_fail", mbist_fail);
      check_known("scan_out", ^scan_out);
    end
  end

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("xcheck: cycle %0d: %s is unknown", cycle, name);
      end
    end
  endfunction

  task automatic ticks(int count);
    repeat (count) @(negedge clk);
  endtask

  // write one register, acting only before a configuration edge
  task automatic axil_write(logic [15:0] address, logic [31:0] data);
    int guard;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    guard = 0;
    while ((s_axil_awvalid || s_axil_wvalid || !s_axil_bvalid) && guard < 200) begin
      @(posedge clk);
      if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1) s_axil_wvalid <= 1'b0;
      @(negedge clk);
      guard++;
    end
    @(posedge clk);
    @(negedge clk);
    $display("xcheck: write %h = %h, response %b", address, data, s_axil_bresp);
  endtask

  task automatic axil_read(logic [15:0] address);
    int guard;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    guard = 0;
    while ((s_axil_arvalid || !s_axil_rvalid) && guard < 200) begin
      @(posedge clk);
      if (s_axil_arready === 1'b1) s_axil_arvalid <= 1'b0;
      @(negedge clk);
      guard++;
    end
    $display("xcheck: read %h = %h, response %b", address, s_axil_rdata, s_axil_rresp);
    @(posedge clk);
    @(negedge clk);
  endtask

  initial begin
    // hold every input at a known value
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    mbist_start    = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tkeep   = '0;
    s_axis_tlast   = 1'b0;
    s_axis_tuser   = '0;
    s_axis_tvalid  = 1'b0;
    m_axis_tready  = 1'b1;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    checking       = 1'b0;
    unknown_count  = 0;

    $display("xcheck: both resets asserted");
    ticks(20);
    #0.25 s_axil_aresetn = 1'b1;
    ticks(6);
    #0.25 rst_n = 1'b1;
    ticks(16);
    $display("xcheck: both domains out of reset at cycle %0d, checking from here", cycle);
    checking = 1'b1;

    ticks(100);
    axil_read(16'h0004);
    axil_write(16'h0008, 32'd4);
    axil_write(16'h1000, 32'd3);
    axil_read(16'h1000);
    axil_write(16'h000C, 32'd1);
    axil_write(16'h0000, 32'd1);
    ticks(50);

    $display("xcheck: core reset alone");
    #0.25 rst_n = 1'b0;
    ticks(8);
    #0.25 rst_n = 1'b1;
    ticks(20);
    axil_read(16'h0004);

    $display("xcheck: configuration reset alone");
    #0.25 s_axil_aresetn = 1'b0;
    ticks(8);
    #0.25 s_axil_aresetn = 1'b1;
    ticks(20);
    axil_read(16'h0000);

    $display("xcheck: memory test");
    axil_write(16'h0000, 32'h10);
    ticks(2800);
    $display("xcheck: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail);
    axil_read(16'h0004);
    ticks(50);

    if (unknown_count == 0) begin
      $display("XCHECK PASS: no unknown control output in %0d checked cycles", cycle);
    end else begin
      $display("XCHECK FAIL: %0d unknown control output samples", unknown_count);
      $error("unknown control outputs");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #20000;
    $display("XCHECK FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
