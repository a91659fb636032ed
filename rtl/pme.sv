// Corbina-PME top level

module pme
  import pme_pkg::*;
#(
  parameter int COPY_WIDTH = 32
) (
  // clock, resets and modes
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_phase,
  input  logic        test_mode,

  // stream input
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [16:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // match output
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // configuration
  input  logic        s_axil_aresetn,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // test
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       cfg_clk;
  logic       cfg_phase_q;
  logic       core_rst_early_n;
  logic [1:0] core_rst_stage_n;
  logic       core_rst_n;
  logic       core_port_enable;
  logic       cfg_rst_early_n;
  logic [1:0] cfg_rst_stage_n;
  logic       cfg_rst_n;
  logic       cfg_port_enable;

  // register the phase; it has no reset so cfg_clk runs through a core reset
  always_ff @(posedge clk) begin
    cfg_phase_q <= cfg_phase;
  end

  pme_clock_gate u_cfg_clock_gate (
    .clk         (clk),
    .enable      (cfg_phase_q),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  pme_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_early_n)
  );

  // Delay the release by two plain stages. The synchronizer output falls at any
  // point of the cycle, so only these registers drive synchronous resets.
  always_ff @(posedge clk) begin
    core_rst_stage_n <= {core_rst_stage_n[0], core_rst_early_n};
  end

  assign core_rst_n       = core_rst_stage_n[1];
  assign core_port_enable = core_rst_early_n & core_rst_n;

  pme_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (s_axil_aresetn),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_early_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_rst_stage_n <= {cfg_rst_stage_n[0], cfg_rst_early_n};
  end

  assign cfg_rst_n       = cfg_rst_stage_n[1];
  assign cfg_port_enable = cfg_rst_early_n & cfg_rst_n;

  // ---------------------------------------------------------------------------
  // Shared signals
  // ---------------------------------------------------------------------------

  // settings from the configuration registers
  logic         cfg_enable;
  logic         cfg_no_skip;
  logic [5:0]   cfg_mark_depth;

  // table access, one core cycle each way
  logic         tbl_valid;
  logic         tbl_write;
  logic [1:0]   tbl_target;
  logic [8:0]   tbl_index;
  logic [255:0] tbl_wdata;
  logic         scanner_tbl_done;
  logic [255:0] scanner_tbl_rdata;
  logic         reporter_tbl_done;
  logic [255:0] reporter_tbl_rdata;

  // BIST
  bist_ctrl_t   bist_ctrl;
  logic [9:0]   bist_fail;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;

  // activity and counters
  logic         aligner_busy;
  logic         inflate_busy;
  logic         copy_busy;
  logic         scanner_busy;
  logic         reporter_busy;
  logic         engine_busy;
  logic [5:0]   count_produced;
  logic         count_scanned;
  logic [8:0]   count_skipped;
  logic         count_copy_skipped;
  logic         count_scanner_busy;
  logic         unmarked_copy_valid;
  logic [7:0]   unmarked_copy_cycles;

  assign engine_busy = aligner_busy | inflate_busy | copy_busy | scanner_busy | reporter_busy;

  // ---------------------------------------------------------------------------
  // Input aligner and DEFLATE decoder
  // ---------------------------------------------------------------------------

  logic         aligner_tready;

  // bit stream from the aligner
  logic [63:0]  bit_window;
  logic [7:0]   bit_count;
  logic [6:0]   bit_consume;
  logic         stream_last;
  logic         stream_bad_keep;
  logic         body_begin;
  logic [15:0]  body_begin_flow_tag;
  logic         header_done;
  logic [7:0]   header_status;
  logic         deflate_end;
  logic [31:0]  deflate_length;
  logic         trailer_done;
  logic [7:0]   trailer_status;
  logic         decode_done;

  // tokens to the copy engine
  logic         tok_valid;
  logic         tok_ready;
  token_kind_t  tok_kind;
  logic [63:0]  tok_data;
  logic [3:0]   tok_count;
  logic [8:0]   tok_length;
  logic [15:0]  tok_distance;

  pme_input_aligner u_input_aligner (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .accept_enable       (cfg_enable & ~bist_busy),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (aligner_tready),
    .bit_window          (bit_window),
    .bit_count           (bit_count),
    .bit_consume         (bit_consume),
    .stream_last         (stream_last),
    .stream_bad_keep     (stream_bad_keep),
    .body_begin          (body_begin),
    .body_begin_flow_tag (body_begin_flow_tag),
    .header_done         (header_done),
    .header_status       (header_status),
    .deflate_end         (deflate_end),
    .deflate_length      (deflate_length),
    .trailer_done        (trailer_done),
    .trailer_status      (trailer_status),
    .decode_done         (decode_done),
    .busy                (aligner_busy)
  );

  pme_inflate u_inflate (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .bit_window          (bit_window),
    .bit_count           (bit_count),
    .bit_consume         (bit_consume),
    .stream_last         (stream_last),
    .stream_bad_keep     (stream_bad_keep),
    .body_begin          (body_begin),
    .body_begin_flow_tag (body_begin_flow_tag),
    .header_done         (header_done),
    .header_status       (header_status),
    .deflate_end         (deflate_end),
    .deflate_length      (deflate_length),
    .trailer_done        (trailer_done),
    .trailer_status      (trailer_status),
    .decode_done         (decode_done),
    .tok_valid           (tok_valid),
    .tok_ready           (tok_ready),
    .tok_kind            (tok_kind),
    .tok_data            (tok_data),
    .tok_count           (tok_count),
    .tok_length          (tok_length),
    .tok_distance        (tok_distance),
    .bist                (bist_ctrl),
    .bist_fail           (bist_fail[MACRO_HUFFMAN]),
    .busy                (inflate_busy)
  );

  // ---------------------------------------------------------------------------
  // Copy engine and history window
  // ---------------------------------------------------------------------------

  // window ports used by the copy engine
  logic         win_read_valid;
  logic         win_read_ready;
  logic [26:0]  win_read_word;
  logic         win_read_data_valid;
  logic [255:0] win_read_data;
  logic         win_write_valid;
  logic         win_write_ready;
  logic [26:0]  win_write_word;
  logic [255:0] win_write_data;

  // assembly register and write stage, seen by the window for forwarding
  logic [26:0]       assembly_word;
  logic [255:0]      assembly_data;
  logic [2:0]        stage_valid;
  logic [2:0][26:0]  stage_word;
  logic [2:0][255:0] stage_data;

  // scanner fetch and pointers
  logic [31:0]  produced_pos;
  logic [31:0]  scan_pos;
  logic         fetch_valid;
  logic [26:0]  fetch_word;
  logic         fetch_data_valid;
  logic [255:0] fetch_data;

  // copy descriptors and body control
  logic         desc_valid;
  logic         desc_ready;
  logic [31:0]  desc_position;
  logic [8:0]   desc_length;
  logic [15:0]  desc_distance;
  logic         body_active;
  logic [15:0]  body_flow_tag;
  logic         body_done;
  logic [31:0]  body_length;
  logic [7:0]   body_status;
  logic         body_release;

  pme_copy_engine #(
    .COPY_WIDTH (COPY_WIDTH)
  ) u_copy_engine (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .tok_valid           (tok_valid),
    .tok_ready           (tok_ready),
    .tok_kind            (tok_kind),
    .tok_data            (tok_data),
    .tok_count           (tok_count),
    .tok_length          (tok_length),
    .tok_distance        (tok_distance),
    .win_read_valid      (win_read_valid),
    .win_read_ready      (win_read_ready),
    .win_read_word       (win_read_word),
    .win_read_data_valid (win_read_data_valid),
    .win_read_data       (win_read_data),
    .win_write_valid     (win_write_valid),
    .win_write_ready     (win_write_ready),
    .win_write_word      (win_write_word),
    .win_write_data      (win_write_data),
    .assembly_word       (assembly_word),
    .assembly_data       (assembly_data),
    .stage_valid         (stage_valid),
    .stage_word          (stage_word),
    .stage_data          (stage_data),
    .produced_pos        (produced_pos),
    .scan_pos            (scan_pos),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_position       (desc_position),
    .desc_length         (desc_length),
    .desc_distance       (desc_distance),
    .body_active         (body_active),
    .body_flow_tag       (body_flow_tag),
    .body_done           (body_done),
    .body_length         (body_length),
    .body_status         (body_status),
    .body_release        (body_release),
    .count_produced      (count_produced),
    .busy                (copy_busy)
  );

  pme_window u_window (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .win_read_valid      (win_read_valid),
    .win_read_ready      (win_read_ready),
    .win_read_word       (win_read_word),
    .win_read_data_valid (win_read_data_valid),
    .win_read_data       (win_read_data),
    .win_write_valid     (win_write_valid),
    .win_write_ready     (win_write_ready),
    .win_write_word      (win_write_word),
    .win_write_data      (win_write_data),
    .assembly_word       (assembly_word),
    .assembly_data       (assembly_data),
    .stage_valid         (stage_valid),
    .stage_word          (stage_word),
    .stage_data          (stage_data),
    .fetch_valid         (fetch_valid),
    .fetch_word          (fetch_word),
    .fetch_data_valid    (fetch_data_valid),
    .fetch_data          (fetch_data),
    .bist                (bist_ctrl),
    .bist_fail           (bist_fail[MACRO_WINDOW3:MACRO_WINDOW0])
  );

  // ---------------------------------------------------------------------------
  // Scanner and mark bitmap
  // ---------------------------------------------------------------------------

  // match and end-of-body events to the reporter
  logic         event_valid;
  logic         event_ready;
  logic         event_end;
  logic [7:0]   event_pointer;
  logic [31:0]  event_offset;
  logic [15:0]  event_flow_tag;

  // marks and copy decisions between the scanner and the bitmap
  logic         mark_valid;
  logic         mark_ready;
  logic [31:0]  mark_pos;
  logic         mark_bit;
  logic         mark_clear_valid;
  logic [31:0]  mark_clear_from;
  logic [31:0]  mark_clear_to;
  logic         request_valid;
  logic         request_ready;
  logic [31:0]  request_position;
  logic [8:0]   request_length;
  logic [15:0]  request_distance;
  logic         decision_valid;
  logic         decision_ready;
  logic         decision_marked;
  logic         bitmap_idle;

  pme_scanner u_scanner (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .cfg_no_skip          (cfg_no_skip),
    .cfg_mark_depth       (cfg_mark_depth),
    .produced_pos         (produced_pos),
    .scan_pos             (scan_pos),
    .fetch_valid          (fetch_valid),
    .fetch_word           (fetch_word),
    .fetch_data_valid     (fetch_data_valid),
    .fetch_data           (fetch_data),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_position        (desc_position),
    .desc_length          (desc_length),
    .desc_distance        (desc_distance),
    .body_active          (body_active),
    .body_flow_tag        (body_flow_tag),
    .body_done            (body_done),
    .body_length          (body_length),
    .body_status          (body_status),
    .body_release         (body_release),
    .mark_valid           (mark_valid),
    .mark_ready           (mark_ready),
    .mark_pos             (mark_pos),
    .mark_bit             (mark_bit),
    .mark_clear_valid     (mark_clear_valid),
    .mark_clear_from      (mark_clear_from),
    .mark_clear_to        (mark_clear_to),
    .request_valid        (request_valid),
    .request_ready        (request_ready),
    .request_position     (request_position),
    .request_length       (request_length),
    .request_distance     (request_distance),
    .decision_valid       (decision_valid),
    .decision_ready       (decision_ready),
    .decision_marked      (decision_marked),
    .bitmap_idle          (bitmap_idle),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_end            (event_end),
    .event_pointer        (event_pointer),
    .event_offset         (event_offset),
    .event_flow_tag       (event_flow_tag),
    .tbl_valid            (tbl_valid),
    .tbl_write            (tbl_write),
    .tbl_target           (tbl_target),
    .tbl_index            (tbl_index),
    .tbl_wdata            (tbl_wdata),
    .tbl_done             (scanner_tbl_done),
    .tbl_rdata            (scanner_tbl_rdata),
    .count_scanned        (count_scanned),
    .count_skipped        (count_skipped),
    .count_copy_skipped   (count_copy_skipped),
    .count_busy           (count_scanner_busy),
    .unmarked_copy_valid  (unmarked_copy_valid),
    .unmarked_copy_cycles (unmarked_copy_cycles),
    .bist                 (bist_ctrl),
    .bist_fail            (bist_fail[MACRO_AUTOMATON1:MACRO_AUTOMATON0]),
    .busy                 (scanner_busy)
  );

  pme_mark_bitmap u_mark_bitmap (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .body_active      (body_active),
    .scan_pos         (scan_pos),
    .produced_pos     (produced_pos),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_position (request_position),
    .request_length   (request_length),
    .request_distance (request_distance),
    .mark_valid       (mark_valid),
    .mark_ready       (mark_ready),
    .mark_pos         (mark_pos),
    .mark_bit         (mark_bit),
    .mark_clear_valid (mark_clear_valid),
    .mark_clear_from  (mark_clear_from),
    .mark_clear_to    (mark_clear_to),
    .decision_valid   (decision_valid),
    .decision_ready   (decision_ready),
    .decision_marked  (decision_marked),
    .idle             (bitmap_idle),
    .bist             (bist_ctrl),
    .bist_fail        (bist_fail[MACRO_BITMAP_ODD:MACRO_BITMAP_EVEN])
  );

  // ---------------------------------------------------------------------------
  // Match reporter
  // ---------------------------------------------------------------------------

  logic [63:0]  reporter_tdata;
  logic         reporter_tuser;
  logic         reporter_tlast;
  logic         reporter_tvalid;

  pme_match_reporter u_match_reporter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .event_valid    (event_valid),
    .event_ready    (event_ready),
    .event_end      (event_end),
    .event_pointer  (event_pointer),
    .event_offset   (event_offset),
    .event_flow_tag (event_flow_tag),
    .m_axis_tdata   (reporter_tdata),
    .m_axis_tuser   (reporter_tuser),
    .m_axis_tlast   (reporter_tlast),
    .m_axis_tvalid  (reporter_tvalid),
    .m_axis_tready  (m_axis_tready),
    .tbl_valid      (tbl_valid),
    .tbl_write      (tbl_write),
    .tbl_target     (tbl_target),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (reporter_tbl_done),
    .tbl_rdata      (reporter_tbl_rdata),
    .bist           (bist_ctrl),
    .bist_fail      (bist_fail[MACRO_PATTERN]),
    .busy           (reporter_busy)
  );

  // ---------------------------------------------------------------------------
  // Configuration slave and memory BIST
  // ---------------------------------------------------------------------------

  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic         axil_arready;
  logic         axil_rvalid;

  pme_axil_slave u_axil_slave (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .cfg_clk              (cfg_clk),
    .cfg_rst_n            (cfg_rst_n),
    .test_enable          (scan_en),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .cfg_enable           (cfg_enable),
    .cfg_no_skip          (cfg_no_skip),
    .cfg_mark_depth       (cfg_mark_depth),
    .engine_busy          (engine_busy),
    .tbl_valid            (tbl_valid),
    .tbl_write            (tbl_write),
    .tbl_target           (tbl_target),
    .tbl_index            (tbl_index),
    .tbl_wdata            (tbl_wdata),
    .tbl_done             (scanner_tbl_done | reporter_tbl_done),
    .tbl_rdata            (scanner_tbl_rdata | reporter_tbl_rdata),
    .count_produced       (count_produced),
    .count_scanned        (count_scanned),
    .count_skipped        (count_skipped),
    .count_copy_skipped   (count_copy_skipped),
    .count_scanner_busy   (count_scanner_busy),
    .unmarked_copy_valid  (unmarked_copy_valid),
    .unmarked_copy_cycles (unmarked_copy_cycles),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  pme_mbist u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .start_register (bist_start),
    .start_pin      (mbist_start),
    .bist           (bist_ctrl),
    .macro_fail     (bist_fail),
    .busy           (bist_busy),
    .done           (bist_done),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Port gating
  // ---------------------------------------------------------------------------

  // force ready and valid low as soon as a reset asserts
  assign s_axis_tready  = aligner_tready & core_port_enable;
  assign m_axis_tdata   = reporter_tdata;
  assign m_axis_tuser   = reporter_tuser;
  assign m_axis_tlast   = reporter_tlast;
  assign m_axis_tvalid  = reporter_tvalid & core_port_enable;
  assign s_axil_awready = axil_awready & cfg_port_enable;
  assign s_axil_wready  = axil_wready & cfg_port_enable;
  assign s_axil_bvalid  = axil_bvalid & cfg_port_enable;
  assign s_axil_arready = axil_arready & cfg_port_enable;
  assign s_axil_rvalid  = axil_rvalid & cfg_port_enable;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
