diff -ruN a/model/deflate.py b/model/deflate.py
--- a/model/deflate.py	2026-12-23 03:59:23.435421739 +0000
+++ b/model/deflate.py	2026-12-23 03:59:23.466211784 +0000
@@ -232,8 +232,11 @@
 
 
 def gzip_header(name=None, comment=None, extra=None, header_crc=False,
-                magic=b"\x1f\x8b", method=8, mtime=0, os_code=3):
-    flags = 0
+                magic=b"\x1f\x8b", method=8, mtime=0, os_code=3,
+                reserved=0):
+    if reserved & ~0xE0:
+        raise ValueError(f"FLG bits {reserved:02X} are not reserved")
+    flags = reserved
     if header_crc:
         flags |= 0x02
     if extra is not None:
diff -ruN a/model/inflate.py b/model/inflate.py
--- a/model/inflate.py	2026-12-23 03:59:23.435472073 +0000
+++ b/model/inflate.py	2026-12-23 03:59:23.466342910 +0000
@@ -17,6 +17,9 @@
 BAD_TRAILER = 7
 BAD_KEEP = 8
 
+# FLG bits 7:5, which RFC 1952 reserves
+RESERVED_FLAGS = 0xE0
+
 STATUS_NAMES = ("OK", "BAD_HEADER", "BAD_BLOCK", "BAD_STORED", "BAD_CODE",
                 "BAD_DISTANCE", "TRUNCATED", "BAD_TRAILER", "BAD_KEEP")
 
@@ -224,6 +227,8 @@
     if reader.byte() != 8:
         raise StreamError(BAD_HEADER)
     flags = reader.byte()
+    if flags & RESERVED_FLAGS:
+        raise StreamError(BAD_HEADER)
     for _ in range(6):
         reader.byte()
     if flags & 0x04:
diff -ruN a/model/malformed.py b/model/malformed.py
--- a/model/malformed.py	2026-12-23 03:59:23.435527637 +0000
+++ b/model/malformed.py	2026-12-23 03:59:23.466474677 +0000
@@ -37,6 +37,13 @@
     return Malformed("gzip method 7", member, True, BAD_HEADER, 0)
 
 
+def reserved_flag(tokens, flag):
+    data = expand(tokens)
+    stream = deflate([("fixed", tokens)])
+    member = gzip_header(reserved=flag) + stream + gzip_trailer(data)
+    return Malformed(f"gzip FLG {flag:02X}", member, True, BAD_HEADER, 0)
+
+
 def bad_block_type(prefix):
     writer = BitWriter()
     _prefix_block(writer, prefix)
diff -ruN a/rtl/pme.sv b/rtl/pme.sv
--- a/rtl/pme.sv	2026-12-23 03:59:23.434393671 +0000
+++ b/rtl/pme.sv	2026-12-23 03:59:23.456350733 +0000
@@ -138,6 +138,7 @@
   logic [9:0]   bist_fail;
   logic         bist_start;
   logic         bist_busy;
+  logic         bist_starting;
   logic         bist_done;
 
   // activity and counters
@@ -194,7 +195,7 @@
     .clk                 (clk),
     .rst_n               (core_rst_n),
     .test_enable         (scan_en),
-    .accept_enable       (cfg_enable & ~bist_busy),
+    .accept_enable       (cfg_enable & ~bist_busy & ~bist_starting),
     .cfg_match_limit     (cfg_match_limit),
     .s_axis_tdata        (s_axis_tdata),
     .s_axis_tkeep        (s_axis_tkeep),
@@ -539,6 +540,7 @@
     .core_rst_n           (core_rst_n),
     .cfg_clk              (cfg_clk),
     .cfg_rst_n            (cfg_rst_n),
+    .cfg_rst_first_n      (cfg_rst_stage_n[0]),
     .test_enable          (scan_en),
     .s_axil_awaddr        (s_axil_awaddr),
     .s_axil_awvalid       (s_axil_awvalid),
@@ -592,6 +594,7 @@
     .bist           (bist_ctrl),
     .macro_fail     (bist_fail),
     .busy           (bist_busy),
+    .starting       (bist_starting),
     .done           (bist_done),
     .mbist_done     (mbist_done),
     .mbist_fail     (mbist_fail)
diff -ruN a/rtl/pme_axil_slave.sv b/rtl/pme_axil_slave.sv
--- a/rtl/pme_axil_slave.sv	2026-12-23 03:59:23.433944499 +0000
+++ b/rtl/pme_axil_slave.sv	2026-12-23 03:59:23.456789225 +0000
@@ -7,6 +7,7 @@
   input  logic         core_rst_n,
   input  logic         cfg_clk,
   input  logic         cfg_rst_n,
+  input  logic         cfg_rst_first_n,
   input  logic         test_enable,
 
   // AXI4-Lite, on cfg_clk
@@ -258,6 +259,8 @@
   logic         serve_write;
   logic         serve_read;
   logic         serve_start;
+  logic         serve_enable;
+  logic         ctrl_disable;
   logic         table_bad;
   logic         staged_word;
   logic [2:0]   word_number;
@@ -268,11 +271,17 @@
   logic [31:0]  register_rdata;
   logic [9:0]   mbist_result;
 
+  // Serve nothing once the reset has reached the first plain stage. The ports
+  // gate the readies off at once, while the holds below take the registered
+  // readies until the delayed reset, and the read data and staging registers
+  // have no reset term.
+  assign serve_enable  = cfg_rst_first_n & cfg_rst_n;
+
   // take writes first when both halves are held
   assign serve_write   = aw_hold_q & w_hold_q;
   assign serve_read    = ar_hold_q & ~serve_write;
   assign serve_start   = (serve_state_q == SERVE_IDLE) & ~bvalid_q & ~rvalid_q
-                       & (core_state_q == CORE_IDLE) & (serve_write | serve_read);
+                       & (core_state_q == CORE_IDLE) & (serve_write | serve_read) & serve_enable;
   assign serve_address = serve_write ? awaddr_q[13:2] : araddr_q[13:2];
   assign serve_region  = serve_write ? aw_region : ar_region;
   assign serve_register = serve_address[5:2];
@@ -492,7 +501,7 @@
   always_ff @(posedge cfg_clk) begin
     if (serve_start && !serve_write) begin
       rdata_q <= (serve_region == REGION_REGISTER) ? register_rdata : 32'd0;
-    end else if (serve_state_q == SERVE_TABLE && !table_write_q) begin
+    end else if (serve_state_q == SERVE_TABLE && !table_write_q && serve_enable) begin
       rdata_q <= (core_state_q == CORE_ACK) ? table_rdata_q : 32'd0;
     end
   end
@@ -539,8 +548,14 @@
   assign s_axil_rresp   = rresp_q;
   assign s_axil_rdata   = rdata_q;
 
-  // block ENABLE while the tables are invalid, as after a memory test from the pin
-  assign cfg_enable     = enable_q & tables_valid_q;
+  // CTRL write that clears ENABLE at this edge
+  assign ctrl_disable = serve_start & serve_write & (serve_region == REGION_REGISTER)
+                      & (serve_register == REG_CTRL) & (wstrb_q == 4'hF) & ~ctrl_bad & ~wdata_q[0];
+
+  // Block ENABLE while the tables are invalid, as after a memory test from the pin.
+  // Lower it one configuration cycle before a reset or a CTRL write clears it,
+  // because the aligner registers its first-beat ready from this enable.
+  assign cfg_enable     = enable_q & tables_valid_q & cfg_rst_n & ~ctrl_disable;
   assign cfg_no_skip    = no_skip_q;
   assign cfg_mark_depth = mark_depth_q;
   assign cfg_match_limit = match_limit_q;
diff -ruN a/rtl/pme_input_aligner.sv b/rtl/pme_input_aligner.sv
--- a/rtl/pme_input_aligner.sv	2026-12-23 03:59:23.434592684 +0000
+++ b/rtl/pme_input_aligner.sv	2026-12-23 03:59:23.457479530 +0000
@@ -231,6 +231,8 @@
 
   // Lower ready at once after a last beat is taken; a registered decision
   // alone would let the next body's first beat through ahead of its enable.
+  // The enable falls a cycle before ENABLE clears or a memory test starts, so
+  // that no first beat is taken in a cycle with ENABLE clear.
   always_comb begin
     logic credit;
     logic open_next;
@@ -299,6 +301,7 @@
 
   always_comb begin
     logic bad_magic;
+    logic bad_flags;
     mode_next            = mode;
     own_consume          = 7'd0;
     header_flags_next    = header_flags;
@@ -310,6 +313,7 @@
     bad_magic = (bytes_available >= 5'd1 && buffer[7:0] != 8'h1f) ||
                 (bytes_available >= 5'd2 && buffer[15:8] != 8'h8b) ||
                 (bytes_available >= 5'd3 && buffer[23:16] != 8'h08);
+    bad_flags = (bytes_available >= 5'd4 && buffer[31:29] != 3'd0);
 
     case (mode)
       MODE_IDLE: begin
@@ -326,7 +330,7 @@
 
       // ID1, ID2, CM and FLG
       MODE_HEADER_FIXED: begin
-        if (bad_magic) begin
+        if (bad_magic || bad_flags) begin
           header_done_next   = 1'b1;
           header_status_next = STATUS_BAD_HEADER;
           mode_next          = MODE_DRAIN;
diff -ruN a/rtl/pme_mbist.sv b/rtl/pme_mbist.sv
--- a/rtl/pme_mbist.sv	2026-12-23 03:59:23.434066798 +0000
+++ b/rtl/pme_mbist.sv	2026-12-23 03:59:23.457977824 +0000
@@ -11,6 +11,7 @@
   output bist_ctrl_t  bist,
   input  logic [9:0]  macro_fail,
   output logic        busy,
+  output logic        starting,
   output logic        done,
   output logic        mbist_done,
   output logic        mbist_fail
@@ -161,6 +162,7 @@
 
   assign bist       = bist_q;
   assign busy       = busy_q;
+  assign starting   = start;
   assign done       = done_q;
   assign mbist_done = mbist_done_q;
   assign mbist_fail = fail_q;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 03:59:23.434749949 +0000
+++ b/tb/README.rst	2026-12-23 03:59:23.462613757 +0000
@@ -109,7 +109,11 @@
    * - ``+test=malformed``
      - Case ``malformed``, one body at a time: every status code, each
        followed by a good body, and literal/length sets without the
-       end-of-block code or with that code alone.
+       end-of-block code or with that code alone. Then the first gzip body
+       of the case with FLG 0, full first beat, matches and status OK is sent
+       again three times, with FLG 0x20, 0x40 and 0x80 and flow tags F220,
+       F240 and F280. Each must end with BAD_HEADER after 0 bytes and without
+       a match record, and ``BYTES_INFLATED`` must not rise.
      -
    * - ``+test=stalls +seed=1``
      - Case ``formats`` back to back with random input gaps and output stalls,
@@ -126,6 +130,11 @@
        back while a held body leaves the engine, with the release swept over
        96 cycles: the first write answered OKAY must reach the row.
 
+       ENABLE clears at the configuration edge at which the response of a
+       CTRL write that clears it rises. A first beat offered in the core cycle
+       that begins at that edge must not be accepted until ENABLE is set
+       again.
+
        The match limit: ``MATCH_LIMIT`` keeps bits 15:0 and refuses partial
        strobes, and ``MATCHES_DROPPED`` ignores writes. Every body at limit 1,
        a limit that falls among three matches of one offset, and limits equal
@@ -167,8 +176,9 @@
      - Memory test from the register with a body waiting at the input, starts
        refused during traffic and while enabled, table access refused during
        the test, ``mbist_start`` ignored in functional mode and obeyed in test
-       mode with ``ENABLE`` set and valid tables. ``s_axis_tready`` must be
-       low from the cycle after ``mbist_done`` falls until the test ends.
+       mode with ``ENABLE`` set and valid tables. The test starts at the edge
+       at which ``mbist_done`` falls, so ``s_axis_tready`` must be low from
+       that cycle until the test ends.
        Then a reload and every body.
      - DR-11
    * - ``+test=core_reset``
@@ -203,6 +213,28 @@
        and the next body runs without a limit. ``LIMIT_HIT`` reads 0 before
        the drops and 1 from the first counted drop on, through the reset, the
        rest of the body and the next body.
+
+       Before the long lists, accesses are cut by a configuration reset before
+       their handshakes: a CTRL write of ENABLE and ``CLEAR_COUNTERS``, a
+       STATUS read, word 7 of an automaton row with ENABLE clear, and a
+       ``MATCH_LIMIT`` write of 1 at limit 0. Each write is offered with
+       address and data together, with the data handshaked first and with the
+       address handshaked first, and the read alone. ``s_axil_aresetn`` falls
+       0.75 or 1.75 core cycles after the first or the second configuration
+       edge that sees the valids, before any offered ready has been high at an
+       edge, and the master lowers its valids at its next edge. None of the 40
+       accesses may be carried out. ``BYTES_INFLATED`` keeps its value,
+       ``s_axil_rdata`` holds the last read's data, the row reads its old
+       words, and a body whose first beat is offered in the core cycle that
+       begins at the second configuration edge after the fall counts no drop
+       and sends every record.
+
+       Then, with ENABLE set and ``MATCH_LIMIT`` 1, ``s_axil_aresetn`` falls
+       1.25 or 0.25 core cycles before a configuration edge F1 and stays low,
+       and a body is offered in each core cycle from F1 to F1 + 5. A first
+       beat accepted at the third configuration edge after the fall (F3) or
+       before must take limit 1. After F3 none may be accepted until ENABLE is
+       set again, and the body then runs without a limit.
      - DR-7
    * - ``+test=random +seed=2``
      - Cases ``small``, ``malformed`` and ``formats`` back to back with gaps,
diff -ruN a/tb/pme_tb.sv b/tb/pme_tb.sv
--- a/tb/pme_tb.sv	2026-12-23 03:59:23.434845889 +0000
+++ b/tb/pme_tb.sv	2026-12-23 03:59:23.462403503 +0000
@@ -789,12 +789,18 @@
   longint      body_start_edge [0:MAX_BODIES];
   bit          forbid_accept;
   bit          sink_quiet;
+  longint      source_not_before;
+  bit          source_on_response;
+  longint      source_offer_edge;
 
   // The source stands in for the flow manager, which shares rst_n with the
   // engine: it drops its body at a core reset and waits to be repositioned.
+  // A first beat waits for the core cycle that begins at edge
+  // source_not_before, and with source_on_response set also for bvalid.
   always @(negedge clk) begin
     logic [95:0] word;
     logic [7:0]  keep;
+    bit          first_open;
 
     // commit the beat taken at the last edge
     if (source_seen) begin
@@ -820,9 +826,12 @@
     end else if (!source_holding) begin
       s_axis_tvalid = 0;
       source_random = xorshift(source_random);
+      first_open = cycle >= source_not_before && (!source_on_response || s_axil_bvalid);
       if (source_body < source_end_body && source_body < source_release && source_beat < source_beat_stop
+          && (source_beat != body_first_beat[source_body] || first_open)
           && (source_gap_pct == 0 || int'(source_random % 100) >= source_gap_pct)) begin
         word = beat_word(source_beat);
+        if (source_beat == body_first_beat[source_body]) source_offer_edge = cycle + 1;
         keep = word[71:64];
         s_axis_tdata = word[63:0];
         s_axis_tkeep = keep;
@@ -2131,6 +2140,374 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Configuration reset against waiting accesses and bodies
+  // ---------------------------------------------------------------------------
+
+  // channels offered to the configuration reset
+  localparam int OFFER_WRITE = 0;
+  localparam int OFFER_AW    = 1;
+  localparam int OFFER_W     = 2;
+  localparam int OFFER_AR    = 3;
+
+  // accesses offered to the configuration reset
+  localparam int CUT_CLEAR  = 0;
+  localparam int CUT_STATUS = 1;
+  localparam int CUT_ROW    = 2;
+  localparam int CUT_LIMIT  = 3;
+
+  localparam logic [15:0] CUT_ROW_ADDRESS = AUTOMATON_BASE + 16'(32 * 400);
+
+  function automatic string offer_name(input int offer);
+    case (offer)
+      OFFER_WRITE: return "address and data offered";
+      OFFER_AW:    return "data handshaked, address offered";
+      OFFER_W:     return "address handshaked, data offered";
+      default:     return "read address offered";
+    endcase
+  endfunction
+
+  // Handshake one write channel alone, at the master's edges.
+  task automatic axil_channel_alone(input bit address_channel, input logic [15:0] address,
+                                    input logic [31:0] data);
+    cfg_tick();
+    s_axil_awaddr = address;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+    s_axil_awvalid = address_channel;
+    s_axil_wvalid = !address_channel;
+    for (int edges = 0; !(address_channel ? s_axil_awready : s_axil_wready); edges++) begin
+      if (edges > 20) fail("a write channel offered alone was never handshaked");
+      cfg_tick();
+    end
+    cfg_tick();
+    axil_idle();
+  endtask
+
+  // Hold s_axil_aresetn low for 12 core cycles from the last falling edge,
+  // then release it and wait until the domain has left reset.
+  task automatic cfg_reset_hold(input longint fall_cycle);
+    int cfg_edges;
+    while (cycle < fall_cycle + 12) @(negedge clk);
+    cfg_reset_release();
+    cfg_edges = 0;
+    while (cfg_edges < 4) begin
+      @(negedge clk);
+      if (cycle[0]) cfg_edges++;
+    end
+  endtask
+
+  // Raise the valids of an access, and let s_axil_aresetn fall after the
+  // first or second configuration edge that sees them, a quarter cycle after
+  // the first falling edge behind it, or after the second one when late is
+  // set. No ready of an offered channel has been high at an edge by then. The
+  // master lowers its valids at its next edge. With body set, that body's
+  // first beat is offered in the core cycle that begins at the second
+  // configuration edge after the fall.
+  task automatic offer_cut(input int offer, input logic [15:0] address, input logic [31:0] data,
+                           input int fall_edge, input bit late, input int body);
+    longint fall_after;
+    longint fall_cycle;
+
+    axil_active = 1;
+    if (offer == OFFER_AW) axil_channel_alone(0, address, data);
+    if (offer == OFFER_W) axil_channel_alone(1, address, data);
+
+    // raise the valids
+    cfg_tick();
+    s_axil_awaddr = address;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+    s_axil_araddr = address;
+    s_axil_awvalid = offer == OFFER_WRITE || offer == OFFER_AW;
+    s_axil_wvalid = offer == OFFER_WRITE || offer == OFFER_W;
+    s_axil_arvalid = offer == OFFER_AR;
+    fall_after = cycle + 1 + 2 * (fall_edge - 1);
+    if (body >= 0) begin
+      source_not_before = fall_after + 4;
+      source_start(body, body + 1, body + 1);
+    end
+
+    // drop the reset with no handshake on the way
+    forever begin
+      if (!cycle[0] && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)
+                        || (s_axil_arvalid && s_axil_arready))) begin
+        fail($sformatf("%s: handshaked before the configuration reset", offer_name(offer)));
+      end
+      if (cycle + 1 >= fall_after + longint'(late)) break;
+      @(negedge clk);
+    end
+    cfg_reset_assert();
+    fall_cycle = cycle;
+    cfg_tick();
+    axil_idle();
+    cfg_reset_hold(fall_cycle);
+    axil_active = 0;
+  endtask
+
+  // Offer one access of the given kind and cut it with a configuration
+  // reset, then check that it was not carried out and restore the settings.
+  task automatic cut_access(input int kind, input int offer, input int fall_edge, input bit late, input int index);
+    logic [31:0] expected;
+    logic [31:0] value;
+    logic [31:0] row [8];
+    logic [31:0] staged [8];
+    string       what;
+    int          body;
+    bit          started;
+
+    what = $sformatf("%s, reset %0d.75 cycles after configuration edge %0d", offer_name(offer), late, fall_edge);
+    case (kind)
+      CUT_CLEAR: begin
+        read_okay(REG_BYTES_INFLATED, expected, "BYTES_INFLATED before a cut CLEAR_COUNTERS");
+        if (expected == 0) fail("no bytes counted before a cut CLEAR_COUNTERS");
+        offer_cut(offer, REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_COUNTERS, fall_edge, late, -1);
+        read_okay(REG_BYTES_INFLATED, value, "BYTES_INFLATED after a cut CLEAR_COUNTERS");
+        if (value != expected) begin
+          fail($sformatf("CLEAR_COUNTERS, %s: BYTES_INFLATED reads %0d, expected %0d", what, value, expected));
+        end
+      end
+
+      CUT_STATUS: begin
+        read_okay(REG_BYTES_INFLATED, expected, "read before a cut STATUS read");
+        if (expected < 32'h80) fail("BYTES_INFLATED before a cut STATUS read could equal a STATUS value");
+        offer_cut(offer, REG_STATUS, 32'h0, fall_edge, late, -1);
+        if (s_axil_rdata !== expected) begin
+          fail($sformatf("STATUS read, %s: s_axil_rdata reads %08h, the last read returned %08h", what,
+                         s_axil_rdata, expected));
+        end
+      end
+
+      CUT_ROW: begin
+        for (int w = 0; w < 8; w++) begin
+          row[w] = table_pattern(100 + 16 * index + w);
+          staged[w] = table_pattern(108 + 16 * index + w);
+        end
+        row[7] = row[7] & 32'h7F;
+        staged[7] = staged[7] & 32'h7F;
+        write_expect(REG_CTRL, 32'h0, RESP_OKAY, "ENABLE cleared before a cut row write");
+        for (int w = 0; w < 8; w++) write_expect(CUT_ROW_ADDRESS + 16'(4 * w), row[w], RESP_OKAY, "row write");
+        for (int w = 0; w < 7; w++) write_expect(CUT_ROW_ADDRESS + 16'(4 * w), staged[w], RESP_OKAY, "staged word");
+        offer_cut(offer, CUT_ROW_ADDRESS + 16'd28, staged[7], fall_edge, late, -1);
+        for (int w = 0; w < 8; w++) begin
+          read_okay(CUT_ROW_ADDRESS + 16'(4 * w), value, "row after a cut commit");
+          if (value != row[w]) begin
+            fail($sformatf("automaton word 7, %s: row word %0d reads %08h, expected %08h", what, w, value, row[w]));
+          end
+        end
+      end
+
+      default: begin
+        body = busiest_body();
+        write_expect(REG_MATCH_LIMIT, 32'h0, RESP_OKAY, "MATCH_LIMIT 0 before a cut write");
+        limit_bodies(0, body_total, 0);
+        read_dropped(expected);
+        sink_hold = 1;
+        sink_expect(body, body + 1);
+        offer_cut(offer, REG_MATCH_LIMIT, 32'h1, fall_edge, late, body);
+        started = source_beat != body_first_beat[body];
+
+        // count the drops with the output held
+        ticks(400);
+        read_dropped(value);
+        if (value != expected) begin
+          fail($sformatf("MATCH_LIMIT 1, %s: body %0d accepted at edge %0d dropped %0d records", what, body,
+                         body_start_edge[body], value - expected));
+        end
+        sink_hold = 0;
+        if (started) begin
+          wait_records(body_first_record[body + 1], "body after a cut MATCH_LIMIT write");
+          wait_idle("body after a cut MATCH_LIMIT write");
+        end
+      end
+    endcase
+
+    // restore the settings, and take a waiting body
+    load_settings();
+    if (kind == CUT_LIMIT) begin
+      if (!started) begin
+        wait_records(body_first_record[body + 1], "body after a cut MATCH_LIMIT write");
+        wait_source("body after a cut MATCH_LIMIT write");
+        wait_idle("body after a cut MATCH_LIMIT write");
+      end
+      read_dropped(value);
+      if (value != expected) fail($sformatf("MATCH_LIMIT 1, %s: %0d records dropped", what, value - expected));
+      source_not_before = 0;
+    end
+  endtask
+
+  // Every access kind with each way of offering it, cut after the first and
+  // the second configuration edge.
+  task automatic cut_accesses();
+    int index;
+    index = 0;
+    load_settings();
+    for (int kind = CUT_CLEAR; kind <= CUT_LIMIT; kind++) begin
+      case (kind)
+        CUT_CLEAR:  note("CLEAR_COUNTERS cut by a configuration reset before its handshakes");
+        CUT_STATUS: note("STATUS read cut by a configuration reset before its handshake");
+        CUT_ROW:    note("automaton word 7 cut by a configuration reset before its handshakes");
+        default:    note("MATCH_LIMIT write cut by a configuration reset before its handshakes");
+      endcase
+      for (int offer = OFFER_WRITE; offer <= OFFER_AR; offer++) begin
+        if ((kind == CUT_STATUS) != (offer == OFFER_AR)) continue;
+        for (int fall = 0; fall < 4; fall++) begin
+          cut_access(kind, offer, 1 + fall / 2, fall % 2, index);
+          index++;
+        end
+      end
+    end
+    note($sformatf("%0d accesses cut by a configuration reset, none carried out", index));
+  endtask
+
+  // Let s_axil_aresetn fall with ENABLE set and MATCH_LIMIT 1, and offer a
+  // body in each core cycle from the first configuration edge after the fall
+  // (F1) to past the third (F3). A first beat accepted at F3 or before takes
+  // limit 1. After F3 none may be accepted until ENABLE is set again, and the
+  // body then runs without a limit.
+  task automatic cfg_reset_enable_lag();
+    logic [31:0] dropped_start;
+    logic [31:0] dropped_end;
+    longint      first_edge;
+    int          body;
+    int          offset;
+    bit          late;
+    bit          started;
+
+    note("first beats offered around the configuration reset edge of ENABLE");
+    body = busiest_body();
+    for (int trial = 0; trial < 12; trial++) begin
+      offset = trial / 2;
+      late = trial % 2;
+      write_expect(REG_MATCH_LIMIT, 32'h1, RESP_OKAY, "MATCH_LIMIT 1 before a configuration reset");
+      load_settings();
+      read_dropped(dropped_start);
+      sink_hold = 1;
+
+      // offer the body, then drop the reset
+      cfg_tick();
+      first_edge = cycle + 3;
+      source_not_before = first_edge + offset;
+      source_start(body, body + 1, body + 1);
+      if (late) ticks(1);
+      cfg_reset_assert();
+      cfg_reset_hold(cycle);
+
+      // pick the limit by the accepting edge
+      started = source_beat != body_first_beat[body];
+      if (started && body_start_edge[body] > first_edge + 4) begin
+        fail($sformatf("first beat offered at F1 + %0d accepted at F3 + %0d, after the reset cleared ENABLE", offset,
+                       body_start_edge[body] - first_edge - 4));
+      end
+      limit_bodies(0, body_total, started ? 1 : 0);
+      sink_expect(body, body + 1);
+      sink_hold = 0;
+      if (started) begin
+        wait_records(body_first_record[body + 1], "body accepted before the reset edge");
+        wait_idle("body accepted before the reset edge");
+      end
+      load_settings();
+      if (!started) begin
+        wait_records(body_first_record[body + 1], "body after ENABLE set again");
+        wait_source("body after ENABLE set again");
+        wait_idle("body after ENABLE set again");
+      end
+      read_dropped(dropped_end);
+      if (dropped_end - dropped_start != 32'(body_dropped[body])) begin
+        fail($sformatf("first beat offered at F1 + %0d: %0d records dropped, expected %0d", offset,
+                       dropped_end - dropped_start, body_dropped[body]));
+      end
+      if (started) begin
+        note($sformatf("first beat offered at F1 + %0d, reset %0d.25 cycles before F1: accepted at F3 - %0d",
+                       offset, 1 - late, first_edge + 4 - body_start_edge[body]));
+      end else begin
+        note($sformatf("first beat offered at F1 + %0d, reset %0d.25 cycles before F1: accepted after ENABLE",
+                       offset, 1 - late));
+      end
+      source_not_before = 0;
+    end
+  endtask
+
+  // Offer a first beat in the core cycle in which the response of a CTRL
+  // write that clears ENABLE rises. ENABLE is clear from that edge, so the
+  // beat must wait until ENABLE is set again.
+  task automatic enable_clear_lag();
+    int body;
+
+    body = quiet_body();
+    note($sformatf("first beat of body %0d offered as the write that clears ENABLE is answered", body));
+    write_expect(REG_CTRL, CTRL_ENABLE, RESP_OKAY, "ENABLE before a first beat at the response");
+    wait_idle("idle before a first beat at the response");
+    sink_expect(body, body + 1);
+    source_offer_edge = -1;
+    source_on_response = 1;
+    source_start(body, body + 1, body + 1);
+    write_expect(REG_CTRL, 32'h0, RESP_OKAY, "ENABLE cleared with a first beat at the response");
+    ticks(8);
+    if (source_offer_edge < 0) fail("no first beat was offered at the response of the CTRL write");
+    if (source_beat != body_first_beat[body]) begin
+      fail($sformatf("first beat accepted at edge %0d, after the CTRL write's response cleared ENABLE at edge %0d",
+                     body_start_edge[body], source_offer_edge - 1));
+    end
+    source_on_response = 0;
+
+    // set ENABLE again and take the body
+    write_expect(REG_CTRL, CTRL_ENABLE, RESP_OKAY, "ENABLE set again");
+    wait_records(body_first_record[body + 1], "body after ENABLE set again");
+    wait_source("body after ENABLE set again");
+    wait_idle("body after ENABLE set again");
+  endtask
+
+  // Send a gzip body of the case again with FLG 20, 40 and 80 alone, each
+  // under its own flow tag. The reserved bit must end the body with
+  // BAD_HEADER after 0 bytes and without a match record.
+  task automatic reserved_flags();
+    logic [95:0] word;
+    logic [7:0]  flags [3];
+    logic [15:0] tag;
+    int          body;
+    int          first;
+    int          beats;
+    int          records;
+    counters_t   total;
+
+    // find a gzip body with FLG 0, matches and status OK
+    body = -1;
+    for (int b = 0; b < body_total && body < 0; b++) begin
+      word = beat_word(body_first_beat[b]);
+      if (word[89] && word[71:64] == 8'hFF && word[31:24] == 8'h00 && body_matches(b) > 0
+          && full_memory[body_first_full[b + 1]][39:32] == 8'h00) begin
+        body = b;
+      end
+    end
+    if (body < 0) fail("no gzip body with FLG 0, matches and status OK");
+    note($sformatf("gzip body %0d of %0d matches sent with FLG 20, 40 and 80", body, body_matches(body)));
+
+    // append the bodies and their end-of-body records
+    flags = '{8'h20, 8'h40, 8'h80};
+    first = body_total;
+    beats = beat_total;
+    records = record_total;
+    foreach (flags[k]) begin
+      tag = 16'hF200 | 16'(flags[k]);
+      for (int i = body_first_beat[body]; i < body_first_beat[body + 1]; i++) begin
+        word = beat_word(i);
+        if (i == body_first_beat[body]) word[31:24] = flags[k];
+        word[88:73] = tag;
+        beats++;
+        in_memory[beats] = word;
+      end
+      records++;
+      full_memory[records] = {4'h1, tag, 16'h0001, 32'h0};
+      count_memory[first + k + 1] = 32'h0;
+    end
+    in_memory[0] = 96'(beats);
+    full_memory[0] = 68'(records);
+    count_memory[0] = 32'(first + 3);
+    index_case(case_name);
+    run_bodies(first, first + 3, 1, total);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Tests
   // ---------------------------------------------------------------------------
 
@@ -2248,6 +2625,11 @@
     run_case(1);
   endtask
 
+  task automatic test_malformed();
+    test_directed();
+    reserved_flags();
+  endtask
+
   // Stall the output early in the longest body, so that the scanner stops
   // while the rest of the body streams into the window.
   task automatic test_window();
@@ -2560,6 +2942,7 @@
     wait_idle("MARK_DEPTH body");
     write_expect(REG_MARK_DEPTH, 32'(case_mark_depth), RESP_OKAY, "MARK_DEPTH restored");
     run_case(1);
+    enable_clear_lag();
 
     // match limit
     limit_hit_first();
@@ -2670,8 +3053,11 @@
         if (!mbist_done) low_cycles++;
         if (low_cycles == 0 && cycle - start > 16) fail("mbist_done did not fall when the test started");
 
-        // Both outputs leave a register, so s_axis_tready may trail mbist_done by one cycle.
-        if (low_cycles > 1 && s_axis_tready) fail("s_axis_tready high during BIST");
+        // The test runs from the edge at which mbist_done falls, and so does
+        // the refusal of bodies.
+        if (low_cycles > 0 && s_axis_tready) begin
+          fail($sformatf("s_axis_tready high in cycle %0d of BIST from the pin", low_cycles));
+        end
         progress_cycle = cycle;
         if (cycle - start > 20000) fail("BIST from the pin did not finish in 20000 cycles");
       end
@@ -2938,6 +3324,8 @@
                      test_edges, functional_edges - 2));
     end
     read_expect(REG_MARK_DEPTH, 32'h2A, 32'hFFFF_FFFF, RESP_OKAY, "MARK_DEPTH written in test mode");
+    cut_accesses();
+    cfg_reset_enable_lag();
     limit_cfg_reset();
   endtask
 
@@ -3034,6 +3422,9 @@
     source_gap_pct = 0;
     source_garble = 0;
     forbid_accept = 0;
+    source_not_before = 0;
+    source_on_response = 0;
+    source_offer_edge = -1;
     first_accept_edge = -1;
     sink_seen = 0;
     sink_next = 0;
@@ -3085,7 +3476,7 @@
       "unmarked":   test_unmarked();
       "formats":    test_directed();
       "window":     test_window();
-      "malformed":  test_directed();
+      "malformed":  test_malformed();
       "stalls":     test_stalls();
       "random":     test_random();
       "registers":  test_registers();
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-23 03:59:23.436831302 +0000
+++ b/tests/cases/README.rst	2026-12-23 04:00:12.513858708 +0000
@@ -230,6 +230,11 @@
        each body, clears and both resets, kept when the counter wraps, and
        the counts and flag values that ``CLEAR_COUNTERS`` may leave when
        records are dropped between its write and its response or after it.
+   * - ``python3 tests/model/test_header.py``
+     - Reserved FLG bits. Each of bits 7:5, alone and with each defined
+       flag, gives BAD_HEADER after 0 bytes, and zlib refuses the member. A
+       member cut after FLG gives BAD_HEADER, and one cut before it
+       TRUNCATED.
    * - ``python3 tests/model/test_offsets.py``
      - Match offsets and the inflated length of a body moved to just below
        2\ :sup:`32` read modulo 2\ :sup:`32`, in the order of the unwrapped
diff -ruN a/tests/model/test_header.py b/tests/model/test_header.py
--- a/tests/model/test_header.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/model/test_header.py	2026-12-23 03:59:23.644248968 +0000
@@ -0,0 +1,114 @@
+#!/usr/bin/env python3
+# Reserved gzip FLG bits against zlib
+
+import sys
+import zlib
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
+
+from model import malformed  # noqa: E402
+from model.deflate import (deflate, expand, gzip_header,  # noqa: E402
+                           gzip_trailer)
+from model.inflate import (BAD_HEADER, OK, STATUS_NAMES,  # noqa: E402
+                           TRUNCATED, inflate)
+from test_limit import Checks  # noqa: E402
+
+RESERVED = (0x20, 0x40, 0x80)
+FIELDS = {
+    "FTEXT": {},
+    "FHCRC": {"header_crc": True},
+    "FEXTRA": {"extra": b"ab"},
+    "FNAME": {"name": b"flags.bin"},
+    "FCOMMENT": {"comment": b"flags"},
+}
+TOKENS = list(b"evil attack on the root, kill the vile root ") + [(30, 24)]
+
+
+def member_with(flag, field):
+    """A member with one defined flag and the reserved bits of flag."""
+    header = bytearray(gzip_header(reserved=flag, **FIELDS[field]))
+    if field == "FTEXT":
+        header[3] |= 0x01
+    data = expand(TOKENS)
+    return bytes(header) + deflate([("fixed", TOKENS)]) + gzip_trailer(data)
+
+
+def zlib_refuses(stream):
+    try:
+        zlib.decompress(stream, 31)
+    except zlib.error:
+        return True
+    return False
+
+
+def outcome(result):
+    return f"{STATUS_NAMES[result.status]} after {len(result.data)} bytes"
+
+
+def check_members(checks):
+    data = expand(TOKENS)
+
+    # each defined flag alone, then with each reserved bit
+    for field in FIELDS:
+        stream = member_with(0, field)
+        result = inflate(stream, True)
+        checks.expect(f"FLG {field}: OK, as zlib",
+                      result.status == OK and result.data == data
+                      and zlib.decompress(stream, 31) == data,
+                      outcome(result))
+        for flag in RESERVED:
+            stream = member_with(flag, field)
+            result = inflate(stream, True)
+            checks.expect(f"FLG {field} and {flag:02X}: BAD_HEADER after 0 "
+                          f"bytes, refused by zlib",
+                          result.status == BAD_HEADER and not result.data
+                          and zlib_refuses(stream), outcome(result))
+
+    # cut the member before and after FLG
+    for flag in RESERVED:
+        stream = member_with(flag, "FTEXT")
+        for cut, status in ((3, TRUNCATED), (4, BAD_HEADER), (9, BAD_HEADER)):
+            result = inflate(stream[:cut], True)
+            checks.expect(f"FLG {flag:02X} cut after {cut} bytes: "
+                          f"{STATUS_NAMES[status]}", result.status == status,
+                          outcome(result))
+
+    # refuse a defined flag as a reserved one
+    try:
+        gzip_header(reserved=0x10)
+        refused = False
+    except ValueError:
+        refused = True
+    checks.expect("writer refuses FLG 10 as a reserved bit", refused)
+
+
+def check_builder(checks):
+    for flag in RESERVED:
+        item = malformed.reserved_flag(TOKENS, flag)
+        result = inflate(item.stream, item.gzip)
+        cleared = bytearray(item.stream)
+        cleared[3] &= ~flag
+        plain = inflate(bytes(cleared), True)
+        checks.expect(f"{item.name}: BAD_HEADER after 0 bytes, OK with the "
+                      f"bit cleared",
+                      item.status == result.status == BAD_HEADER
+                      and item.length == len(result.data) == 0
+                      and zlib_refuses(item.stream)
+                      and plain.status == OK
+                      and plain.data == expand(TOKENS), outcome(result))
+
+
+def main():
+    checks = Checks()
+    check_members(checks)
+    check_builder(checks)
+    if checks.failures:
+        print(f"FAIL: {checks.failures} checks")
+        return 1
+    print("PASS: reserved FLG bits give BAD_HEADER")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
