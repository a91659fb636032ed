// Match reporter

module pme_match_reporter
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // events from the scanner
  input  logic         event_valid,
  output logic         event_ready,
  input  logic         event_end,
  input  logic [7:0]   event_pointer,
  input  logic [31:0]  event_offset,
  input  logic [15:0]  event_flow_tag,

  // records
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // table access
  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_target,
  input  logic [8:0]   tbl_index,
  input  logic [255:0] tbl_wdata,
  output logic         tbl_done,
  output logic [255:0] tbl_rdata,

  // memory test
  input  bist_ctrl_t   bist,
  output logic         bist_fail,

  output logic         busy
);

  localparam int FIFO_DEPTH = 16;

  typedef struct packed {
    logic        end_of_body;
    logic [7:0]  pointer;
    logic [31:0] offset;
    logic [15:0] flow_tag;
  } event_t;

  // one pattern list entry, or the end-of-body record as a list of one
  typedef struct packed {
    logic        end_of_body;
    logic [1:0]  count;
    logic [47:0] ids;
    logic [31:0] offset;
    logic [15:0] flow_tag;
  } entry_t;

  typedef struct packed {
    logic        end_of_body;
    logic [63:0] data;
  } record_t;

  // pattern table port
  logic         table_ce;
  logic         table_we;
  logic [7:0]   table_addr;
  logic [63:0]  table_rdata;

  // issue stage
  logic         issue_read;
  logic [7:0]   issue_addr;
  logic         table_hit;
  logic         table_request_q;

  // -------------------------------------------------------------------------
  // Event queue
  // -------------------------------------------------------------------------

  event_t       event_slot [2];
  logic [1:0]   event_count_q;
  logic         event_write_q;
  logic         event_read_q;
  logic         event_ready_q;
  logic         event_push;
  logic         event_pop;
  logic [1:0]   event_count_next;
  event_t       event_head;
  logic         event_head_valid;

  assign event_push       = event_valid & event_ready_q;
  assign event_head       = event_slot[event_read_q];
  assign event_head_valid = (event_count_q != 2'd0);
  assign event_count_next = event_count_q + {1'b0, event_push} - {1'b0, event_pop};

  for (genvar s = 0; s < 2; s++) begin : g_event_slot
    logic   slot_gclk;
    event_t slot_q;

    pme_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (event_push & (event_write_q == 1'(s))),
      .test_enable (test_enable),
      .gated_clk   (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      slot_q <= '{end_of_body: event_end, pointer: event_pointer,
                  offset: event_offset, flow_tag: event_flow_tag};
    end

    assign event_slot[s] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count_q <= 2'd0;
      event_write_q <= 1'b0;
      event_read_q  <= 1'b0;
      event_ready_q <= 1'b0;
    end else begin
      event_count_q <= event_count_next;
      event_write_q <= event_write_q ^ event_push;
      event_read_q  <= event_read_q ^ event_pop;
      event_ready_q <= (event_count_next != 2'd2);
    end
  end

  assign event_ready = event_ready_q;

  // -------------------------------------------------------------------------
  // List walk
  // -------------------------------------------------------------------------

  logic         stage_valid_q;
  logic         stage_end_q;
  logic         pending_q;
  logic [7:0]   stage_pointer_q;
  logic [31:0]  stage_offset_q;
  logic [15:0]  stage_tag_q;
  logic [7:0]   stage_visited_q;
  logic         stage_gclk;
  logic         stage_load;
  logic         context_gclk;

  logic [1:0]   entry_count_q;
  logic         entry_pop;
  logic         entry_write;
  logic         read_back;
  logic         continue_list;
  logic         continue_request;
  logic         room;
  logic [7:0]   continue_pointer;

  // the entry read in the previous cycle is on the macro output now
  assign read_back = stage_valid_q & ~stage_end_q;

  // Stop a list after 256 entries, so a table whose every entry has bit 63 set
  // cannot hang the reporter.
  assign continue_list    = read_back & table_rdata[63] & (stage_visited_q != 8'd255);
  assign continue_request = continue_list | pending_q;
  assign continue_pointer = pending_q ? stage_pointer_q : stage_pointer_q + 8'd1;

  // an entry with no IDs and the end of the list adds nothing to the queue
  assign entry_write = stage_valid_q & (stage_end_q | (table_rdata[49:48] != 2'd0));

  // Count the op in the stage as an entry already, so every issued read has a
  // queue slot when its data comes back.
  assign room = ({1'b0, entry_count_q} + {2'b00, stage_valid_q}) <= {2'b00, entry_pop} + 3'd1;

  // choose the next op
  always_comb begin
    issue_read = 1'b0;
    issue_addr = continue_pointer;
    event_pop  = 1'b0;
    if (continue_request) begin
      issue_read = room;
    end else if (event_head_valid && room) begin
      event_pop  = 1'b1;
      issue_read = ~event_head.end_of_body;
      issue_addr = event_head.pointer;
    end
  end

  assign stage_load = continue_request | event_pop;

  pme_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (test_enable),
    .gated_clk   (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    if (continue_request) begin
      stage_pointer_q <= continue_pointer;
      stage_visited_q <= stage_visited_q + {7'd0, continue_list};
    end else begin
      stage_pointer_q <= event_head.pointer;
      stage_visited_q <= 8'd0;
    end
  end

  // keep the event's offset and tag apart, so the late continue decision drives
  // only the pointer mux
  pme_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (event_pop),
    .test_enable (test_enable),
    .gated_clk   (context_gclk)
  );

  always_ff @(posedge context_gclk) begin
    stage_offset_q <= event_head.offset;
    stage_tag_q    <= event_head.flow_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_end_q   <= 1'b0;
      pending_q     <= 1'b0;
    end else begin
      stage_valid_q <= event_pop | (continue_request & room);
      stage_end_q   <= event_pop & event_head.end_of_body;
      pending_q     <= continue_request & ~room;
    end
  end

  // -------------------------------------------------------------------------
  // Entry queue
  // -------------------------------------------------------------------------

  entry_t       entry_slot [2];
  logic [1:0]   entry_slot_last;
  entry_t       entry_new;
  logic         head_end;
  logic [47:0]  head_ids;
  logic [31:0]  head_offset;
  logic [15:0]  head_tag;
  logic         entry_write_q;
  logic         entry_read_q;
  logic [1:0]   entry_index_q;
  logic         entry_head_valid;
  logic         entry_last;
  logic         record_push;
  record_t      record_new;
  logic [4:0]   fifo_count_q;

  always_comb begin
    entry_new.end_of_body = stage_end_q;
    entry_new.count       = table_rdata[49:48];
    entry_new.ids         = table_rdata[47:0];
    entry_new.offset      = stage_offset_q;
    entry_new.flow_tag    = stage_tag_q;
    if (stage_end_q) begin
      entry_new.count = 2'd1;
      entry_new.ids   = {40'd0, stage_pointer_q};
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_entry_slot
    logic   slot_gclk;
    entry_t slot_q;

    pme_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (entry_write & (entry_write_q == 1'(s))),
      .test_enable (test_enable),
      .gated_clk   (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      slot_q <= entry_new;
    end

    assign entry_slot[s]      = slot_q;
    assign entry_slot_last[s] = (entry_index_q + 2'd1 == slot_q.count);
  end

  // expand the head entry, one record a cycle
  assign head_end         = entry_slot[entry_read_q].end_of_body;
  assign head_ids         = entry_slot[entry_read_q].ids;
  assign head_offset      = entry_slot[entry_read_q].offset;
  assign head_tag         = entry_slot[entry_read_q].flow_tag;
  assign entry_head_valid = (entry_count_q != 2'd0);
  assign entry_last       = entry_slot_last[entry_read_q];
  assign record_push      = entry_head_valid & ~fifo_count_q[4];
  assign entry_pop        = record_push & entry_last;

  always_comb begin
    record_new.end_of_body = head_end;
    record_new.data        = {head_tag, 16'd0, head_offset};
    case (entry_index_q)
      2'd0:    record_new.data[47:32] = head_ids[15:0];
      2'd1:    record_new.data[47:32] = head_ids[31:16];
      default: record_new.data[47:32] = head_ids[47:32];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count_q <= 2'd0;
      entry_write_q <= 1'b0;
      entry_read_q  <= 1'b0;
      entry_index_q <= 2'd0;
    end else begin
      entry_count_q <= entry_count_q + {1'b0, entry_write} - {1'b0, entry_pop};
      entry_write_q <= entry_write_q ^ entry_write;
      entry_read_q  <= entry_read_q ^ entry_pop;
      if (entry_pop) begin
        entry_index_q <= 2'd0;
      end else if (record_push) begin
        entry_index_q <= entry_index_q + 2'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output FIFO
  // -------------------------------------------------------------------------

  record_t      fifo_slot [FIFO_DEPTH];
  record_t      fifo_head;
  logic [3:0]   fifo_write_q;
  logic [3:0]   fifo_read_q;
  logic         fifo_pop;
  logic         output_open;
  logic         output_load;
  logic         output_gclk;
  logic         output_valid_q;
  logic         output_end_q;
  logic [63:0]  output_data_q;
  logic         skid_load;
  logic         skid_gclk;
  logic         skid_valid_q;
  record_t      skid_q;

  for (genvar s = 0; s < FIFO_DEPTH; s++) begin : g_fifo_slot
    logic    slot_gclk;
    record_t slot_q;

    pme_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (record_push & (fifo_write_q == 4'(s))),
      .test_enable (test_enable),
      .gated_clk   (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      slot_q <= record_new;
    end

    assign fifo_slot[s] = slot_q;
  end

  // Pop the FIFO whenever the skid register is empty, so m_axis_tready, which
  // arrives late from across the die, steers only the two output registers.
  assign fifo_head   = fifo_slot[fifo_read_q];
  assign fifo_pop    = (fifo_count_q != 5'd0) & ~skid_valid_q;
  assign output_open = ~output_valid_q | m_axis_tready;
  assign output_load = (skid_valid_q | fifo_pop) & output_open;
  assign skid_load   = fifo_pop & ~output_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count_q   <= 5'd0;
      fifo_write_q   <= 4'd0;
      fifo_read_q    <= 4'd0;
      output_valid_q <= 1'b0;
      output_end_q   <= 1'b0;
      skid_valid_q   <= 1'b0;
    end else begin
      fifo_count_q <= fifo_count_q + {4'd0, record_push} - {4'd0, fifo_pop};
      fifo_write_q <= fifo_write_q + {3'd0, record_push};
      fifo_read_q  <= fifo_read_q + {3'd0, fifo_pop};

      // move the output stage
      if (output_load) begin
        output_valid_q <= 1'b1;
        output_end_q   <= skid_valid_q ? skid_q.end_of_body : fifo_head.end_of_body;
      end else if (m_axis_tready) begin
        output_valid_q <= 1'b0;
      end
      if (skid_load) begin
        skid_valid_q <= 1'b1;
      end else if (output_open) begin
        skid_valid_q <= 1'b0;
      end
    end
  end

  // output and skid data
  pme_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    output_data_q <= skid_valid_q ? skid_q.data : fifo_head.data;
  end

  pme_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_q <= fifo_head;
  end

  assign m_axis_tdata  = output_data_q;
  assign m_axis_tuser  = output_end_q;
  assign m_axis_tlast  = output_end_q;
  assign m_axis_tvalid = output_valid_q;

  // -------------------------------------------------------------------------
  // Pattern table
  // -------------------------------------------------------------------------

  logic         table_write_q;
  logic [7:0]   table_index_q;
  logic [63:0]  table_wdata_q;
  logic         table_request_gclk;
  logic         table_access_q;
  logic         table_done_q;
  logic         table_rdata_gclk;
  logic [63:0]  table_word_q;

  // Register the request first, because it comes from the configuration slave
  // on the far side of the die.
  assign table_hit = tbl_valid & (tbl_target == TABLE_PATTERN);

  pme_clock_gate u_table_request_gate (
    .clk         (clk),
    .enable      (table_hit),
    .test_enable (test_enable),
    .gated_clk   (table_request_gclk)
  );

  always_ff @(posedge table_request_gclk) begin
    table_write_q <= tbl_write;
    table_index_q <= tbl_index[7:0];
    table_wdata_q <= tbl_wdata[63:0];
  end

  assign table_ce   = table_request_q | issue_read;
  assign table_we   = table_request_q & table_write_q;
  assign table_addr = table_request_q ? table_index_q : issue_addr;

  pme_sram_256x64 u_pattern_table (
    .clk       (clk),
    .ce        (table_ce),
    .we        (table_we),
    .addr      (table_addr),
    .wdata     (table_wdata_q),
    .rdata     (table_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // answer three cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request_q <= 1'b0;
      table_access_q  <= 1'b0;
      table_done_q    <= 1'b0;
    end else begin
      table_request_q <= table_hit;
      table_access_q  <= table_request_q;
      table_done_q    <= table_access_q;
    end
  end

  pme_clock_gate u_table_rdata_gate (
    .clk         (clk),
    .enable      (table_access_q),
    .test_enable (test_enable),
    .gated_clk   (table_rdata_gclk)
  );

  always_ff @(posedge table_rdata_gclk) begin
    table_word_q <= table_rdata;
  end

  assign tbl_done  = table_done_q;
  assign tbl_rdata = {192'd0, table_word_q & {64{table_done_q}}};

  // -------------------------------------------------------------------------
  // Activity
  // -------------------------------------------------------------------------

  assign busy = (event_count_q != 2'd0) | stage_valid_q | pending_q | (entry_count_q != 2'd0)
              | (fifo_count_q != 5'd0) | skid_valid_q | output_valid_q;

  // table accesses come only while the reporter is idle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) table_request_q |-> !issue_read)
    else $error("pattern table access met a list read");

endmodule
