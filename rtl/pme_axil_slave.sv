// Configuration slave

module pme_axil_slave
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         test_enable,

  // AXI4-Lite, on cfg_clk
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // settings
  output logic         cfg_enable,
  output logic         cfg_no_skip,
  output logic [5:0]   cfg_mark_depth,
  input  logic         engine_busy,

  // table access, on clk
  output logic         tbl_valid,
  output logic         tbl_write,
  output logic [1:0]   tbl_target,
  output logic [8:0]   tbl_index,
  output logic [255:0] tbl_wdata,
  input  logic         tbl_done,
  input  logic [255:0] tbl_rdata,

  // counter inputs, on clk
  input  logic [5:0]   count_produced,
  input  logic         count_scanned,
  input  logic [8:0]   count_skipped,
  input  logic         count_copy_skipped,
  input  logic         count_scanner_busy,
  input  logic         unmarked_copy_valid,
  input  logic [7:0]   unmarked_copy_cycles,

  // memory test, on clk
  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [9:0]   bist_fail
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // register numbers, address bits 5:2
  localparam logic [3:0] REG_CTRL              = 4'd0;
  localparam logic [3:0] REG_STATUS            = 4'd1;
  localparam logic [3:0] REG_MARK_DEPTH        = 4'd2;
  localparam logic [3:0] REG_TABLES            = 4'd3;
  localparam logic [3:0] REG_MBIST_RESULT      = 4'd4;
  localparam logic [3:0] REG_BYTES_INFLATED    = 4'd8;
  localparam logic [3:0] REG_BYTES_SCANNED     = 4'd9;
  localparam logic [3:0] REG_BYTES_SKIPPED     = 4'd10;
  localparam logic [3:0] REG_COPIES_SKIPPED    = 4'd11;
  localparam logic [3:0] REG_SCANNER_BUSY      = 4'd12;
  localparam logic [3:0] REG_UNMARKED_COPY_MAX = 4'd13;

  typedef enum logic [2:0] {
    REGION_NONE,
    REGION_REGISTER,
    REGION_CLASS,
    REGION_PATTERN,
    REGION_AUTOMATON
  } region_t;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_TABLE
  } serve_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  function automatic region_t decode_region(logic [15:0] address);
    region_t region;
    region = REGION_NONE;
    if (address[1:0] != 2'b00) begin
      region = REGION_NONE;
    end else if (address[15:14] == 2'b01) begin
      region = REGION_AUTOMATON;
    end else if (address[15:11] == 5'b00100) begin
      region = REGION_PATTERN;
    end else if (address[15:10] == 6'b000100) begin
      region = REGION_CLASS;
    end else if (address[15:6] == 10'd0) begin
      case (address[5:2])
        REG_CTRL, REG_STATUS, REG_MARK_DEPTH, REG_TABLES, REG_MBIST_RESULT,
        REG_BYTES_INFLATED, REG_BYTES_SCANNED, REG_BYTES_SKIPPED,
        REG_COPIES_SKIPPED, REG_SCANNER_BUSY, REG_UNMARKED_COPY_MAX: region = REGION_REGISTER;
        default: region = REGION_NONE;
      endcase
    end
    return region;
  endfunction

  function automatic logic is_table(region_t region);
    return (region == REGION_CLASS) || (region == REGION_PATTERN) || (region == REGION_AUTOMATON);
  endfunction

  // =========================================================================
  // Configuration domain
  // =========================================================================

  logic         core_in_reset;

  // channel input registers
  logic         awvalid_q;
  logic [15:0]  awaddr_q;
  logic         awready_q;
  logic         aw_hold_q;
  logic         wvalid_q;
  logic [31:0]  wdata_q;
  logic [3:0]   wstrb_q;
  logic         wready_q;
  logic         w_hold_q;
  logic         arvalid_q;
  logic [15:0]  araddr_q;
  logic         arready_q;
  logic         ar_hold_q;
  logic         aw_gclk;
  logic         w_gclk;
  logic         ar_gclk;

  // responses
  logic         bvalid_q;
  logic [1:0]   bresp_q;
  logic         rvalid_q;
  logic [1:0]   rresp_q;
  logic [31:0]  rdata_q;

  // settings and status
  logic         enable_q;
  logic         no_skip_q;
  logic [5:0]   mark_depth_q;
  logic         tables_valid_q;
  logic         bist_request_q;
  logic         clear_request_q;

  // table access towards the core
  serve_state_t serve_state_q;
  logic         table_request_q;
  logic         table_write_q;
  logic [1:0]   table_target_q;
  logic [8:0]   table_index_q;
  logic [2:0]   table_word_q;
  logic [31:0]  staging [7];

  // core-domain state seen by this domain
  core_state_t  core_state_q;
  logic         engine_busy_q;
  logic [31:0]  table_rdata_q;
  logic [31:0]  bytes_inflated_q;
  logic [31:0]  bytes_scanned_q;
  logic [31:0]  bytes_skipped_q;
  logic [31:0]  copies_skipped_q;
  logic [31:0]  scanner_busy_q;
  logic [7:0]   unmarked_copy_max_q;

  assign core_in_reset = ~core_rst_n;

  // -------------------------------------------------------------------------
  // Address and data handshakes
  // -------------------------------------------------------------------------

  region_t      aw_region;
  region_t      ar_region;
  logic         aw_accept;
  logic         w_accept;
  logic         ar_accept;
  logic         write_waiting;

  assign aw_region = decode_region(awaddr_q);
  assign ar_region = decode_region(araddr_q);

  // Raise a ready only after its valid was seen, for one cycle. The master holds
  // valid until the handshake, so the ready cycle is the transfer and no input
  // reaches the handshake logic unregistered.
  assign aw_accept     = awvalid_q & ~aw_hold_q & ~awready_q & ~(is_table(aw_region) & core_in_reset);
  assign w_accept      = wvalid_q & ~w_hold_q & ~wready_q;
  assign write_waiting = (awvalid_q | aw_hold_q) & (wvalid_q | w_hold_q);
  assign ar_accept     = arvalid_q & ~ar_hold_q & ~arready_q & ~write_waiting
                       & ~(is_table(ar_region) & core_in_reset);

  // hold the address and data of the access being served
  pme_clock_gate u_aw_gate (
    .clk         (cfg_clk),
    .enable      (~aw_hold_q),
    .test_enable (test_enable),
    .gated_clk   (aw_gclk)
  );

  pme_clock_gate u_w_gate (
    .clk         (cfg_clk),
    .enable      (~w_hold_q),
    .test_enable (test_enable),
    .gated_clk   (w_gclk)
  );

  pme_clock_gate u_ar_gate (
    .clk         (cfg_clk),
    .enable      (~ar_hold_q),
    .test_enable (test_enable),
    .gated_clk   (ar_gclk)
  );

  always_ff @(posedge aw_gclk) begin
    awaddr_q <= s_axil_awaddr;
  end

  always_ff @(posedge w_gclk) begin
    wdata_q <= s_axil_wdata;
    wstrb_q <= s_axil_wstrb;
  end

  always_ff @(posedge ar_gclk) begin
    araddr_q <= s_axil_araddr;
  end

  // -------------------------------------------------------------------------
  // Access service
  // -------------------------------------------------------------------------

  region_t      serve_region;
  logic [13:2]  serve_address;
  logic [3:0]   serve_register;
  logic         serve_write;
  logic         serve_read;
  logic         serve_start;
  logic         table_bad;
  logic         staged_word;
  logic [2:0]   word_number;
  logic [1:0]   target;
  logic [8:0]   index;
  logic         ctrl_bad;
  logic         tables_bad;
  logic [31:0]  register_rdata;
  logic [9:0]   mbist_result;

  // take writes first when both halves are held
  assign serve_write   = aw_hold_q & w_hold_q;
  assign serve_read    = ar_hold_q & ~serve_write;
  assign serve_start   = (serve_state_q == SERVE_IDLE) & ~bvalid_q & ~rvalid_q
                       & (core_state_q == CORE_IDLE) & (serve_write | serve_read);
  assign serve_address = serve_write ? awaddr_q[13:2] : araddr_q[13:2];
  assign serve_region  = serve_write ? aw_region : ar_region;
  assign serve_register = serve_address[5:2];

  // table address fields
  always_comb begin
    target      = TABLE_CLASS;
    index       = {1'b0, serve_address[9:2]};
    word_number = 3'd0;
    staged_word = 1'b0;
    case (serve_region)
      REGION_AUTOMATON: begin
        target      = TABLE_AUTOMATON;
        index       = serve_address[13:5];
        word_number = serve_address[4:2];
        staged_word = (serve_address[4:2] != 3'd7);
      end
      REGION_PATTERN: begin
        target      = TABLE_PATTERN;
        index       = {1'b0, serve_address[10:3]};
        word_number = {2'b00, serve_address[2]};
        staged_word = ~serve_address[2];
      end
      default: begin
      end
    endcase
  end

  // check the access rules
  assign table_bad  = engine_busy_q | enable_q | bist_busy;
  assign ctrl_bad   = (wdata_q[0] & ~tables_valid_q)
                    | (wdata_q[4] & (enable_q | wdata_q[0] | engine_busy_q | bist_busy | core_in_reset));
  assign tables_bad = wdata_q[0] & (engine_busy_q | bist_busy);

  // select the register read data
  assign mbist_result = bist_fail & {10{bist_done}};

  always_comb begin
    register_rdata = 32'd0;
    case (serve_register)
      REG_CTRL:              register_rdata = {30'd0, no_skip_q, enable_q};
      REG_STATUS:            register_rdata = {26'd0, core_in_reset, |mbist_result, bist_done, bist_busy,
                                               tables_valid_q, engine_busy_q};
      REG_MARK_DEPTH:        register_rdata = {26'd0, mark_depth_q};
      REG_MBIST_RESULT:      register_rdata = {22'd0, mbist_result};
      REG_BYTES_INFLATED:    register_rdata = bytes_inflated_q;
      REG_BYTES_SCANNED:     register_rdata = bytes_scanned_q;
      REG_BYTES_SKIPPED:     register_rdata = bytes_skipped_q;
      REG_COPIES_SKIPPED:    register_rdata = copies_skipped_q;
      REG_SCANNER_BUSY:      register_rdata = scanner_busy_q;
      REG_UNMARKED_COPY_MAX: register_rdata = {24'd0, unmarked_copy_max_q};
      default:               register_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      awvalid_q       <= 1'b0;
      awready_q       <= 1'b0;
      aw_hold_q       <= 1'b0;
      wvalid_q        <= 1'b0;
      wready_q        <= 1'b0;
      w_hold_q        <= 1'b0;
      arvalid_q       <= 1'b0;
      arready_q       <= 1'b0;
      ar_hold_q       <= 1'b0;
      bvalid_q        <= 1'b0;
      bresp_q         <= RESP_OKAY;
      rvalid_q        <= 1'b0;
      rresp_q         <= RESP_OKAY;
      enable_q        <= 1'b0;
      no_skip_q       <= 1'b0;
      mark_depth_q    <= 6'd1;
      tables_valid_q  <= 1'b0;
      bist_request_q  <= 1'b0;
      clear_request_q <= 1'b0;
      serve_state_q   <= SERVE_IDLE;
      table_request_q <= 1'b0;
      table_write_q   <= 1'b0;
      table_target_q  <= TABLE_CLASS;
      table_index_q   <= 9'd0;
      table_word_q    <= 3'd0;
    end else begin
      awvalid_q       <= s_axil_awvalid;
      wvalid_q        <= s_axil_wvalid;
      arvalid_q       <= s_axil_arvalid;
      bist_request_q  <= 1'b0;
      clear_request_q <= 1'b0;

      // take the address and data handshakes
      awready_q <= aw_accept;
      wready_q  <= w_accept;
      arready_q <= ar_accept;
      if (awready_q) begin
        aw_hold_q <= 1'b1;
      end
      if (wready_q) begin
        w_hold_q <= 1'b1;
      end
      if (arready_q) begin
        ar_hold_q <= 1'b1;
      end

      // retire responses
      if (bvalid_q && s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if (rvalid_q && s_axil_rready) begin
        rvalid_q <= 1'b0;
      end

      // drop the tables when a memory test is seen, from either start
      if (bist_busy) begin
        tables_valid_q <= 1'b0;
      end

      // serve one access
      if (serve_start) begin
        table_write_q  <= serve_write;
        table_target_q <= target;
        table_index_q  <= index;
        table_word_q   <= word_number;

        if (serve_write) begin
          aw_hold_q <= 1'b0;
          w_hold_q  <= 1'b0;
          bvalid_q  <= 1'b1;
          bresp_q   <= RESP_OKAY;
          if (serve_region == REGION_NONE) begin
            bresp_q <= RESP_DECERR;
          end else if (wstrb_q != 4'hF) begin
            bresp_q <= RESP_SLVERR;
          end else if (serve_region == REGION_REGISTER) begin
            case (serve_register)
              REG_CTRL: begin
                if (ctrl_bad) begin
                  bresp_q <= RESP_SLVERR;
                end else begin
                  enable_q        <= wdata_q[0];
                  no_skip_q       <= wdata_q[1];
                  bist_request_q  <= wdata_q[4];
                  clear_request_q <= wdata_q[8];
                  if (wdata_q[4]) begin
                    tables_valid_q <= 1'b0;
                  end
                end
              end
              REG_MARK_DEPTH: begin
                mark_depth_q <= wdata_q[5:0];
              end
              REG_TABLES: begin
                if (tables_bad) begin
                  bresp_q <= RESP_SLVERR;
                end else if (wdata_q[0]) begin
                  tables_valid_q <= 1'b1;
                end
              end
              default: begin
              end
            endcase
          end else if (table_bad || core_in_reset) begin
            bresp_q <= RESP_SLVERR;
          end else if (!staged_word) begin
            // keep the holds until the core answers
            aw_hold_q       <= 1'b1;
            w_hold_q        <= 1'b1;
            bvalid_q        <= 1'b0;
            table_request_q <= 1'b1;
            serve_state_q   <= SERVE_TABLE;
          end
        end else begin
          ar_hold_q <= 1'b0;
          rvalid_q  <= 1'b1;
          rresp_q   <= RESP_OKAY;
          if (serve_region == REGION_NONE) begin
            rresp_q <= RESP_DECERR;
          end else if (serve_region != REGION_REGISTER) begin
            if (table_bad || core_in_reset) begin
              rresp_q <= RESP_SLVERR;
            end else begin
              ar_hold_q       <= 1'b1;
              rvalid_q        <= 1'b0;
              table_request_q <= 1'b1;
              serve_state_q   <= SERVE_TABLE;
            end
          end
        end
      end

      // finish a table access, or end it when the core resets under it
      if (serve_state_q == SERVE_TABLE) begin
        if (core_state_q == CORE_ACK || core_in_reset) begin
          table_request_q <= 1'b0;
          serve_state_q   <= SERVE_IDLE;
          if (table_write_q) begin
            aw_hold_q <= 1'b0;
            w_hold_q  <= 1'b0;
            bvalid_q  <= 1'b1;
            bresp_q   <= (core_state_q == CORE_ACK) ? RESP_OKAY : RESP_SLVERR;
          end else begin
            ar_hold_q <= 1'b0;
            rvalid_q  <= 1'b1;
            rresp_q   <= (core_state_q == CORE_ACK) ? RESP_OKAY : RESP_SLVERR;
          end
        end
      end
    end
  end

  // read data
  always_ff @(posedge cfg_clk) begin
    if (serve_start && !serve_write) begin
      rdata_q <= (serve_region == REGION_REGISTER) ? register_rdata : 32'd0;
    end else if (serve_state_q == SERVE_TABLE && !table_write_q) begin
      rdata_q <= (core_state_q == CORE_ACK) ? table_rdata_q : 32'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Staging register
  // -------------------------------------------------------------------------

  // Words 0 to 6 of an automaton row, and word 0 of a pattern entry, have no
  // reset. Software writes every word of a row before the last one.
  for (genvar w = 0; w < 7; w++) begin : g_staging
    logic        stage_enable;
    logic        stage_gclk;
    logic [31:0] word_q;

    assign stage_enable = serve_start & serve_write & staged_word & (word_number == 3'(w))
                        & (serve_region == REGION_AUTOMATON || serve_region == REGION_PATTERN)
                        & (wstrb_q == 4'hF) & ~table_bad & ~core_in_reset;

    pme_clock_gate u_stage_gate (
      .clk         (cfg_clk),
      .enable      (stage_enable),
      .test_enable (test_enable),
      .gated_clk   (stage_gclk)
    );

    always_ff @(posedge stage_gclk) begin
      word_q <= wdata_q;
    end

    assign staging[w] = word_q;
  end

  // -------------------------------------------------------------------------
  // Outputs of this domain
  // -------------------------------------------------------------------------

  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = bresp_q;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rresp   = rresp_q;
  assign s_axil_rdata   = rdata_q;

  // block ENABLE while the tables are invalid, as after a memory test from the pin
  assign cfg_enable     = enable_q & tables_valid_q;
  assign cfg_no_skip    = no_skip_q;
  assign cfg_mark_depth = mark_depth_q;

  assign tbl_write  = table_write_q;
  assign tbl_target = table_target_q;
  assign tbl_index  = table_index_q;

  // place the last word by table
  always_comb begin
    for (int w = 0; w < 7; w++) begin
      tbl_wdata[32*w +: 32] = staging[w];
    end
    tbl_wdata[255:224] = wdata_q;
    if (table_target_q == TABLE_CLASS) begin
      tbl_wdata[31:0] = wdata_q;
    end
    if (table_target_q == TABLE_PATTERN) begin
      tbl_wdata[63:32] = wdata_q;
    end
  end

  // =========================================================================
  // Core domain
  // =========================================================================

  logic         bist_request_seen_q;
  logic         clear_request_seen_q;
  logic         bist_start_q;
  logic         counter_clear_q;
  logic         tbl_valid_q;
  logic         table_rdata_enable;
  logic         table_rdata_gclk;
  logic [31:0]  table_word;

  // Follow the requests through a core reset too, so that a request which was
  // already high when the reset ended gives no pulse.
  always_ff @(posedge clk) begin
    bist_request_seen_q  <= bist_request_q;
    clear_request_seen_q <= clear_request_q;
  end

  // make one-cycle pulses and sample the busy flag
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_start_q    <= 1'b0;
      counter_clear_q <= 1'b0;
      engine_busy_q   <= 1'b0;
    end else begin
      bist_start_q    <= bist_request_q & ~bist_request_seen_q;
      counter_clear_q <= clear_request_q & ~clear_request_seen_q;
      engine_busy_q   <= engine_busy;
    end
  end

  assign bist_start = bist_start_q;

  // -------------------------------------------------------------------------
  // Table access handshake
  // -------------------------------------------------------------------------

  // Hold the answer as a level until the configuration side drops its request,
  // because a one-cycle done can fall between two configuration edges.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state_q <= CORE_IDLE;
      tbl_valid_q  <= 1'b0;
    end else begin
      tbl_valid_q <= 1'b0;
      case (core_state_q)
        CORE_IDLE: begin
          if (table_request_q) begin
            tbl_valid_q  <= 1'b1;
            core_state_q <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (tbl_done) begin
            core_state_q <= CORE_ACK;
          end
        end
        default: begin
          if (!table_request_q) begin
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign tbl_valid = tbl_valid_q;

  // pick the addressed word of the answer
  always_comb begin
    table_word = tbl_rdata[32*table_word_q +: 32];
    if (table_target_q == TABLE_CLASS) begin
      table_word = {27'd0, tbl_rdata[4:0]};
    end
  end

  assign table_rdata_enable = (core_state_q == CORE_WAIT) & tbl_done;

  pme_clock_gate u_table_rdata_gate (
    .clk         (clk),
    .enable      (table_rdata_enable),
    .test_enable (test_enable),
    .gated_clk   (table_rdata_gclk)
  );

  always_ff @(posedge table_rdata_gclk) begin
    table_rdata_q <= table_word;
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  logic [5:0]   produced_q;
  logic         scanned_q;
  logic [8:0]   skipped_q;
  logic         copy_skipped_q;
  logic         scanner_busy_count_q;
  logic         unmarked_valid_q;
  logic [7:0]   unmarked_cycles_q;
  logic         counter_load;
  logic [5:0]   counter_enable;
  logic [5:0]   counter_gclk;
  logic [8:0]   counter_amount [5];
  logic [31:0]  counter_value [5];

  // register the count inputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      produced_q           <= 6'd0;
      scanned_q            <= 1'b0;
      skipped_q            <= 9'd0;
      copy_skipped_q       <= 1'b0;
      scanner_busy_count_q <= 1'b0;
      unmarked_valid_q     <= 1'b0;
      unmarked_cycles_q    <= 8'd0;
    end else begin
      produced_q           <= count_produced;
      scanned_q            <= count_scanned;
      skipped_q            <= count_skipped;
      copy_skipped_q       <= count_copy_skipped;
      scanner_busy_count_q <= count_scanner_busy;
      unmarked_valid_q     <= unmarked_copy_valid;
      unmarked_cycles_q    <= unmarked_copy_cycles;
    end
  end

  // open a counter's gate only when it changes
  assign counter_load      = ~core_rst_n | counter_clear_q;
  assign counter_enable[0] = counter_load | (produced_q != 6'd0);
  assign counter_enable[1] = counter_load | scanned_q;
  assign counter_enable[2] = counter_load | (skipped_q != 9'd0);
  assign counter_enable[3] = counter_load | copy_skipped_q;
  assign counter_enable[4] = counter_load | scanner_busy_count_q;
  assign counter_enable[5] = counter_load | (unmarked_valid_q & (unmarked_cycles_q > unmarked_copy_max_q));

  for (genvar c = 0; c < 6; c++) begin : g_counter_gate
    pme_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_enable[c]),
      .test_enable (test_enable),
      .gated_clk   (counter_gclk[c])
    );
  end

  assign counter_amount[0] = {3'd0, produced_q};
  assign counter_amount[1] = {8'd0, scanned_q};
  assign counter_amount[2] = skipped_q;
  assign counter_amount[3] = {8'd0, copy_skipped_q};
  assign counter_amount[4] = {8'd0, scanner_busy_count_q};

  for (genvar c = 0; c < 5; c++) begin : g_counter
    logic [16:0] low_sum;
    logic [15:0] high_sum;
    logic [31:0] count_q;

    // Add in two halves, because synthesis builds a slow 32-bit carry chain.
    assign low_sum  = {1'b0, count_q[15:0]} + {8'd0, counter_amount[c]};
    assign high_sum = count_q[31:16] + {15'd0, low_sum[16]};

    always_ff @(posedge counter_gclk[c]) begin
      if (!core_rst_n || counter_clear_q) begin
        count_q <= 32'd0;
      end else begin
        count_q <= {high_sum, low_sum[15:0]};
      end
    end

    assign counter_value[c] = count_q;
  end

  assign bytes_inflated_q = counter_value[0];
  assign bytes_scanned_q  = counter_value[1];
  assign bytes_skipped_q  = counter_value[2];
  assign copies_skipped_q = counter_value[3];
  assign scanner_busy_q   = counter_value[4];

  always_ff @(posedge counter_gclk[5]) begin
    if (!core_rst_n || counter_clear_q) begin
      unmarked_copy_max_q <= 8'd0;
    end else begin
      unmarked_copy_max_q <= unmarked_cycles_q;
    end
  end

endmodule
