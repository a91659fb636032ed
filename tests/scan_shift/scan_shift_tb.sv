// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WALK_BITS = 32;
  localparam int RANDOM_BITS = 512;
  localparam int PATTERN_BITS = 2 * WALK_BITS + RANDOM_BITS;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 5.0;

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

  // Hold every functional input still
  initial begin
    rst_n = 1;
    cfg_phase = 0;
    test_mode = 1;
    scan_en = 1;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 0;
    s_axis_tuser = '0;
    s_axis_tvalid = 0;
    m_axis_tready = 0;
    s_axil_aresetn = 1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    mbist_start = 0;
  end

  // Shift clock
  initial begin
    clk = 0;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
    end
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int edges;

  // Bit that enters each chain at a rising edge, counted from 1
  function automatic bit pattern_bit(input int chain, input int edge_number);
    int position;
    logic [31:0] state;
    position = edge_number - 1;
    if (position < WALK_BITS) return position == chain % WALK_BITS;
    position -= WALK_BITS;
    if (position < WALK_BITS) return position != chain % WALK_BITS;
    position -= WALK_BITS;
    if (position >= RANDOM_BITS) return 0;

    // xorshift stream, seeded per chain and position
    state = 32'h9E37_79B9 ^ (chain * 32'h85EB_CA6B) ^ (position * 32'hC2B2_AE35);
    repeat (3) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state[7];
  endfunction

  int checked  [CHAINS];
  int wrong    [CHAINS];
  int first_wrong [CHAINS];
  int first_known [CHAINS];

  initial begin
    int failed;
    int edge_number;
    logic expected;

    // Read the chains' lengths and polarities from the netlist trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan shift: no +length%0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) invert[chain] = 0;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan shift: chain %0d length %0d is out of range", chain, length[chain]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      first_known[chain] = -1;
    end
    edges = longest + PATTERN_BITS;
    $display("scan shift: %0d chains of up to %0d flops, %0d edges at %0.1f ns",
             CHAINS, longest, edges, PERIOD_NS);

    // Shift: sample scan_out and drive scan_in at each falling edge
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, 1);
    for (edge_number = 1; edge_number <= edges; edge_number++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = edge_number;

        // compare once the first bit has reached the output
        if (edge_number >= length[chain]) begin
          expected = pattern_bit(chain, edge_number - length[chain] + 1) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = edge_number;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_number + 1);
      end
      if (edge_number % 256 == 0) $display("scan shift: edge %0d of %0d", edge_number, edges);
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] > PATTERN_BITS) begin
        $display("scan shift: chain %2d PASS, %0d flops, %s, %0d bits out, first known at edge %0d",
                 chain, length[chain], invert[chain] ? "inverting" : "true", checked[chain],
                 first_known[chain]);
      end else begin
        failed++;
        $display("scan shift: chain %2d FAIL, %0d flops, %0d of %0d bits wrong, first at edge %0d, first known at edge %0d",
                 chain, length[chain], wrong[chain], checked[chain], first_wrong[chain],
                 first_known[chain]);
      end
    end
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
