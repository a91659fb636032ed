// Automaton scanner

module pme_scanner
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // settings
  input  logic         cfg_no_skip,
  input  logic [5:0]   cfg_mark_depth,

  // window
  input  logic [31:0]  produced_pos,
  output logic [31:0]  scan_pos,
  output logic         fetch_valid,
  output logic [26:0]  fetch_word,
  input  logic         fetch_data_valid,
  input  logic [255:0] fetch_data,

  // copy descriptors and body control
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [31:0]  desc_position,
  input  logic [8:0]   desc_length,
  input  logic [15:0]  desc_distance,
  input  logic         body_active,
  input  logic [15:0]  body_flow_tag,
  input  logic         body_done,
  input  logic [31:0]  body_length,
  input  logic [7:0]   body_status,
  output logic         body_release,

  // mark bitmap
  output logic         mark_valid,
  input  logic         mark_ready,
  output logic [31:0]  mark_pos,
  output logic         mark_bit,
  output logic         mark_clear_valid,
  output logic [31:0]  mark_clear_from,
  output logic [31:0]  mark_clear_to,
  output logic         request_valid,
  input  logic         request_ready,
  output logic [31:0]  request_position,
  output logic [8:0]   request_length,
  output logic [15:0]  request_distance,
  input  logic         decision_valid,
  output logic         decision_ready,
  input  logic         decision_marked,
  input  logic         bitmap_idle,

  // events
  output logic         event_valid,
  input  logic         event_ready,
  output logic         event_end,
  output logic [7:0]   event_pointer,
  output logic [31:0]  event_offset,
  output logic [15:0]  event_flow_tag,

  // table access
  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_target,
  input  logic [8:0]   tbl_index,
  input  logic [255:0] tbl_wdata,
  output logic         tbl_done,
  output logic [255:0] tbl_rdata,

  // counters
  output logic         count_scanned,
  output logic [8:0]   count_skipped,
  output logic         count_copy_skipped,
  output logic         count_busy,
  output logic         unmarked_copy_valid,
  output logic [7:0]   unmarked_copy_cycles,

  // BIST
  input  bist_ctrl_t   bist,
  output logic [1:0]   bist_fail,

  output logic         busy
);

  localparam int DESC_ENTRIES  = 4;
  localparam int QUEUE_ENTRIES = 4;

  // The bitmap takes no mark while it clears a skipped range, up to five words
  // for a 258-byte copy, so the mark queue holds the tail's first marks meanwhile.
  localparam int MARK_ENTRIES  = 8;

  typedef enum logic [1:0] {
    ITEM_BYTE  = 2'd0,
    ITEM_CLEAR = 2'd1,
    ITEM_END   = 2'd2
  } item_kind_t;

  // ---------------------------------------------------------------------------
  // Body control and settings
  // ---------------------------------------------------------------------------

  logic        running;
  logic        release_wait;
  logic        body_start;
  logic        end_popped;
  logic        settings_clock;
  logic        no_skip;
  logic [5:0]  mark_depth;
  logic [15:0] flow_tag;

  assign body_start = body_active & ~running & ~release_wait;

  // hold the body until its end record leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      release_wait <= 1'b0;
      body_release <= 1'b0;
    end else begin
      body_release <= end_popped;
      if (body_start) begin
        running <= 1'b1;
      end else if (end_popped) begin
        running <= 1'b0;
      end
      if (end_popped) begin
        release_wait <= 1'b1;
      end else if (!body_active) begin
        release_wait <= 1'b0;
      end
    end
  end

  // copy the settings at the start of a body
  pme_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (body_start),
    .test_enable (test_enable),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    no_skip    <= cfg_no_skip;
    mark_depth <= cfg_mark_depth;
    flow_tag   <= body_flow_tag;
  end

  assign event_flow_tag = flow_tag;

  // ---------------------------------------------------------------------------
  // Copy descriptors and decisions
  // ---------------------------------------------------------------------------

  logic [2:0]  desc_write_ptr;
  logic [2:0]  copy_ptr;
  logic [2:0]  request_ptr;
  logic [2:0]  decision_ptr;
  logic [2:0]  free_ptr;
  logic        desc_take;
  logic        copy_pop;

  logic [31:0] entry_position  [DESC_ENTRIES];
  logic [8:0]  entry_length    [DESC_ENTRIES];
  logic [15:0] entry_distance  [DESC_ENTRIES];
  logic [31:0] entry_target    [DESC_ENTRIES];
  logic [8:0]  entry_overlap   [DESC_ENTRIES];
  logic [8:0]  entry_tail_room [DESC_ENTRIES];
  logic        entry_decided   [DESC_ENTRIES];
  logic        entry_marked    [DESC_ENTRIES];

  assign desc_ready = running & ((desc_write_ptr - free_ptr) != 3'(DESC_ENTRIES));
  assign desc_take  = desc_valid & desc_ready;

  // store a descriptor with its tail target and overlap
  for (genvar i = 0; i < DESC_ENTRIES; i++) begin : g_desc
    logic        entry_clock;
    logic        target_clock;
    logic        written;
    logic [31:0] position;
    logic [8:0]  length;
    logic [15:0] distance;
    logic [31:0] target;
    logic [8:0]  overlap;
    logic [8:0]  tail_room;

    pme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (desc_take && desc_write_ptr[1:0] == 2'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      position  <= desc_position;
      length    <= desc_length;
      distance  <= desc_distance;
      tail_room <= desc_length - 9'd31;
      if (desc_distance < {7'd0, desc_length}) begin
        overlap <= desc_length - desc_distance[8:0];
      end else begin
        overlap <= 9'd0;
      end
    end

    // Add up the tail target a cycle later from the stored fields. The copy's
    // bytes are produced after the descriptor, so nothing needs it sooner.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written <= 1'b0;
      end else begin
        written <= desc_take && desc_write_ptr[1:0] == 2'(i);
      end
    end

    pme_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (test_enable),
      .gated_clk   (target_clock)
    );

    always_ff @(posedge target_clock) begin
      target <= position + {23'd0, length} - 32'd31;
    end

    assign entry_position[i]  = position;
    assign entry_length[i]    = length;
    assign entry_distance[i]  = distance;
    assign entry_target[i]    = target;
    assign entry_overlap[i]   = overlap;
    assign entry_tail_room[i] = tail_room;

    // record the decision
    always_ff @(posedge clk) begin
      if (desc_take && desc_write_ptr[1:0] == 2'(i)) begin
        entry_decided[i] <= 1'b0;
      end else if (decision_valid && decision_ptr[1:0] == 2'(i)) begin
        entry_decided[i] <= 1'b1;
        entry_marked[i]  <= decision_marked;
      end
    end
  end

  // offer requests in order
  assign request_valid    = running & (request_ptr != desc_write_ptr);
  assign request_position = entry_position[request_ptr[1:0]];
  assign request_length   = entry_length[request_ptr[1:0]];
  assign request_distance = entry_distance[request_ptr[1:0]];
  assign decision_ready   = 1'b1;

  // advance the queue pointers
  // An entry is freed once the scanner has passed it and its decision has come back.
  always_ff @(posedge clk) begin
    if (!rst_n || body_start) begin
      desc_write_ptr <= '0;
      copy_ptr       <= '0;
      request_ptr    <= '0;
      decision_ptr   <= '0;
      free_ptr       <= '0;
    end else begin
      if (desc_take) begin
        desc_write_ptr <= desc_write_ptr + 3'd1;
      end
      if (request_valid && request_ready) begin
        request_ptr <= request_ptr + 3'd1;
      end
      if (decision_valid) begin
        decision_ptr <= decision_ptr + 3'd1;
      end
      if (copy_pop) begin
        copy_ptr <= copy_ptr + 3'd1;
      end
      if (free_ptr != copy_ptr && free_ptr != decision_ptr) begin
        free_ptr <= free_ptr + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch
  // ---------------------------------------------------------------------------

  logic [31:0]  select_pos;
  logic [31:0]  fetched_to;
  logic [5:0]   fetch_count;
  logic         flight_valid;
  logic [26:0]  flight_word;
  logic [5:0]   flight_count;
  logic         arrive_valid;
  logic [26:0]  arrive_word;
  logic [5:0]   arrive_count;
  logic         arrive_take;

  logic         jump_now;
  logic [31:0]  jump_target;
  logic         select_take;

  logic [26:0]  base_word;
  logic [31:0]  base_gap;
  logic         base_room;
  logic         base_want;
  logic [26:0]  target_word;
  logic [31:0]  target_gap;
  logic         target_want;
  logic         fetch_next;
  logic [26:0]  fetch_word_next;
  logic [5:0]   fetch_count_next;
  logic [31:0]  fetched_to_next;
  logic [31:0]  select_pos_next;
  logic         position_clock;

  // find the next word to fetch in order
  assign base_word = fetched_to[31:5];
  assign base_gap  = produced_pos - {base_word, 5'd0};
  assign base_want = produced_pos > fetched_to;
  assign base_room = (base_word - select_pos[31:5]) < 27'd2;

  // fetch the tail of a skipped copy
  assign target_word = jump_target[31:5];
  assign target_gap  = produced_pos - {target_word, 5'd0};
  assign target_want = produced_pos > jump_target;

  always_comb begin
    fetch_next       = 1'b0;
    fetch_word_next  = base_word;
    fetch_count_next = 6'd32;
    fetched_to_next  = fetched_to;
    select_pos_next  = select_pos + {31'd0, select_take};
    if (jump_now) begin
      fetch_next      = target_want;
      fetch_word_next = target_word;
      select_pos_next = jump_target;
      fetched_to_next = jump_target;
      if (target_want) begin
        if (target_gap[31:5] != '0) begin
          fetched_to_next = {target_word + 27'd1, 5'd0};
        end else begin
          fetched_to_next  = produced_pos;
          fetch_count_next = {1'b0, target_gap[4:0]};
        end
      end
    end else if (base_want && base_room) begin
      fetch_next = 1'b1;
      if (base_gap[31:5] != '0) begin
        fetched_to_next = {base_word + 27'd1, 5'd0};
      end else begin
        fetched_to_next  = produced_pos;
        fetch_count_next = {1'b0, base_gap[4:0]};
      end
    end
  end

  // track the fetch to its data two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n || body_start || !running) begin
      fetch_valid  <= 1'b0;
      flight_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      fetch_valid  <= fetch_next;
      flight_valid <= fetch_valid;
      arrive_valid <= flight_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word   <= fetch_word_next;
    fetch_count  <= fetch_count_next;
    flight_word  <= fetch_word;
    flight_count <= fetch_count;
    arrive_word  <= flight_word;
    arrive_count <= flight_count;
  end

  // move the select and fetch positions
  pme_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (body_start | select_take | jump_now | fetch_next),
    .test_enable (test_enable),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (body_start) begin
      select_pos <= '0;
      fetched_to <= '0;
    end else begin
      select_pos <= select_pos_next;
      fetched_to <= fetched_to_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch buffer and byte select
  // ---------------------------------------------------------------------------

  logic [255:0] slot_data  [2];
  logic [26:0]  slot_word  [2];
  logic [5:0]   slot_count [2];
  logic [1:0]   slot_valid;
  logic [511:0] buffer_bits;
  logic         select_slot;
  logic         slot_hit;
  logic         arrive_hit;
  logic [7:0]   slot_byte;
  logic [7:0]   arrive_byte;
  logic [7:0]   selected_byte;

  assign arrive_take = arrive_valid & fetch_data_valid;

  // fill the slot of the arriving word
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         slot_clock;
    logic [255:0] data;
    logic [26:0]  word;
    logic [5:0]   count;

    pme_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (arrive_take && arrive_word[0] == 1'(s)),
      .test_enable (test_enable),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data  <= fetch_data;
      word  <= arrive_word;
      count <= arrive_count;
    end

    assign slot_data[s]  = data;
    assign slot_word[s]  = word;
    assign slot_count[s] = count;

    always_ff @(posedge clk) begin
      if (!rst_n || body_start) begin
        slot_valid[s] <= 1'b0;
      end else if (arrive_take && arrive_word[0] == 1'(s)) begin
        slot_valid[s] <= 1'b1;
      end
    end
  end

  // pick the byte at the select position
  // The arriving word is taken straight from the fetch port, which saves a cycle on a jump.
  assign select_slot   = select_pos[5];
  assign buffer_bits   = {slot_data[1], slot_data[0]};
  assign slot_byte     = buffer_bits[{select_pos[5:0], 3'd0} +: 8];
  assign arrive_byte   = fetch_data[{select_pos[4:0], 3'd0} +: 8];
  assign slot_hit      = slot_valid[select_slot] & (slot_word[select_slot] == select_pos[31:5])
                         & ({1'b0, select_pos[4:0]} < slot_count[select_slot]);
  assign arrive_hit    = arrive_take & (arrive_word == select_pos[31:5])
                         & ({1'b0, select_pos[4:0]} < arrive_count);
  assign selected_byte = arrive_hit ? arrive_byte : slot_byte;

  // ---------------------------------------------------------------------------
  // Byte and class stages
  // ---------------------------------------------------------------------------

  logic        byte_valid;
  logic [7:0]  byte_value;
  logic        class_valid;
  logic [23:0] class_onehot;
  logic [4:0]  class_table [256];
  logic [4:0]  class_value;
  logic        class_write;
  logic        class_read;
  logic        class_free;
  logic        class_load;
  logic        byte_free;
  logic        skip_flush;
  logic        skip_pending;
  logic        skip_execute;
  logic        step_byte;
  logic        byte_clock;
  logic        class_clock;

  // pass bytes down while the automaton takes them
  assign class_free  = ~class_valid | step_byte | skip_flush;
  assign class_load  = byte_valid & class_free & ~skip_flush;
  assign byte_free   = ~byte_valid | class_free;
  assign select_take = running & ~body_start & (slot_hit | arrive_hit) & byte_free;

  assign class_write = tbl_valid & tbl_write & (tbl_target == TABLE_CLASS);
  assign class_read  = tbl_valid & ~tbl_write & (tbl_target == TABLE_CLASS);

  always_ff @(posedge clk) begin
    if (!rst_n || body_start || !running) begin
      byte_valid  <= 1'b0;
      class_valid <= 1'b0;
    end else begin
      byte_valid  <= select_take | (byte_valid & ~byte_free);
      class_valid <= class_load | (class_valid & ~class_free);
    end
  end

  // latch the byte, or the index of a class table read
  pme_clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (select_take | class_read),
    .test_enable (test_enable),
    .gated_clk   (byte_clock)
  );

  always_ff @(posedge byte_clock) begin
    if (select_take) begin
      byte_value <= selected_byte;
    end else begin
      byte_value <= tbl_index[7:0];
    end
  end

  // write the class table in groups of sixteen entries
  for (genvar g = 0; g < 16; g++) begin : g_class
    logic group_clock;

    pme_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (class_write && tbl_index[7:4] == 4'(g)),
      .test_enable (test_enable),
      .gated_clk   (group_clock)
    );

    for (genvar e = 0; e < 16; e++) begin : g_entry
      logic [4:0] entry_class;

      always_ff @(posedge group_clock) begin
        if (tbl_index[3:0] == 4'(e)) begin
          entry_class <= tbl_wdata[4:0];
        end
      end

      assign class_table[16 * g + e] = entry_class;
    end
  end

  // look up and decode the class
  assign class_value = class_table[byte_value];

  pme_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (class_load),
    .test_enable (test_enable),
    .gated_clk   (class_clock)
  );

  always_ff @(posedge class_clock) begin
    for (int c = 0; c < 24; c++) begin
      class_onehot[c] <= (class_value == 5'(c));
    end
  end

  // ---------------------------------------------------------------------------
  // Automaton step
  // ---------------------------------------------------------------------------

  logic [255:0] row_data [2];
  logic [255:0] row_select;
  logic [8:0]   state;
  logic [8:0]   next_state;
  logic [8:0]   step_state;
  logic         restart;
  logic         advance;
  logic         automaton_access;
  logic [7:0]   macro_address;
  logic [3:0]   mark_credit;
  logic [2:0]   event_credit;
  logic         end_issue;
  logic         end_issued;
  logic [31:0]  step_pos;
  logic [31:0]  skip_target;
  logic         step_clock;

  assign automaton_access = tbl_valid & (tbl_target == TABLE_AUTOMATON);
  assign restart          = body_start | skip_execute;
  assign step_byte        = running & class_valid & ~skip_pending
                            & (mark_credit != 4'd0) & (event_credit != 3'd0);
  assign advance          = step_byte | restart;

  // select the bank of the current state
  assign row_select = state[8] ? row_data[1] : row_data[0];

  // pick the next state of the class
  // A class of 24 to 31 has no bit in the one-hot code, so it steps to state 0.
  always_comb begin
    next_state = '0;
    for (int c = 0; c < 24; c++) begin
      next_state = next_state | ({9{class_onehot[c]}} & row_select[9 * c +: 9]);
    end
  end

  // Read the current row again in every cycle without a step. The macro output is
  // unknown after an idle cycle, and the held state must see its own row.
  assign step_state = restart ? 9'd0 : next_state;

  always_comb begin
    if (advance) begin
      macro_address = step_state[7:0];
    end else if (automaton_access) begin
      macro_address = tbl_index[7:0];
    end else begin
      macro_address = state[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      state <= step_state;
    end else if (automaton_access) begin
      state <= tbl_index;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_automaton
    pme_sram_256x256 u_automaton (
      .clk       (clk),
      .ce        (running | body_start | (automaton_access & (tbl_index[8] == 1'(b)))),
      .we        (automaton_access & tbl_write),
      .addr      (macro_address),
      .wdata     (tbl_wdata),
      .rdata     (row_data[b]),
      .bist      (bist),
      .bist_fail (bist_fail[b])
    );
  end

  // send the end record once every byte has been stepped
  assign end_issue = running & body_done & (step_pos == body_length) & ~class_valid
                     & ~skip_pending & ~end_issued & (event_credit != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || body_start) begin
      end_issued <= 1'b0;
    end else if (end_issue) begin
      end_issued <= 1'b1;
    end
  end

  // count the position of the next byte to step
  pme_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (body_start | step_byte | skip_execute),
    .test_enable (test_enable),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (body_start) begin
      step_pos <= '0;
    end else if (skip_execute) begin
      step_pos <= skip_target;
    end else begin
      step_pos <= step_pos + 32'd1;
    end
  end

  assign scan_pos = step_pos;

  // ---------------------------------------------------------------------------
  // Row stage
  // ---------------------------------------------------------------------------

  logic        row_valid;
  item_kind_t  row_kind;
  logic [31:0] row_pos;
  logic [31:0] row_aux;
  logic [1:0]  current_index;
  logic [1:0]  following_index;
  logic        current_present;
  logic        following_present;
  logic [31:0] current_offset;
  logic [31:0] following_offset;
  logic        in_current;
  logic        in_following;

  always_ff @(posedge clk) begin
    if (!rst_n || body_start) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= step_byte | skip_execute | end_issue;
    end
  end

  always_ff @(posedge clk) begin
    row_pos <= step_pos;
    row_aux <= skip_target;
    if (skip_execute) begin
      row_kind <= ITEM_CLEAR;
    end else if (end_issue) begin
      row_kind <= ITEM_END;
    end else begin
      row_kind <= ITEM_BYTE;
    end
  end

  // place the byte in the current copy or the one after it
  assign current_index     = copy_ptr[1:0];
  assign following_index   = copy_ptr[1:0] + 2'd1;
  assign current_present   = copy_ptr != desc_write_ptr;
  assign following_present = current_present & ((copy_ptr + 3'd1) != desc_write_ptr);
  assign current_offset    = row_pos - entry_position[current_index];
  assign following_offset  = row_pos - entry_position[following_index];
  assign in_current        = current_present & (current_offset[31:9] == '0)
                             & (current_offset[8:0] < entry_length[current_index]);
  assign in_following      = following_present & (following_offset[31:9] == '0)
                             & (following_offset[8:0] < entry_length[following_index]);

  // ---------------------------------------------------------------------------
  // Result stage: marks, matches, head and skip
  // ---------------------------------------------------------------------------

  logic        result_valid;
  item_kind_t  result_kind;
  logic [31:0] result_pos;
  logic [31:0] result_aux;
  logic [5:0]  result_depth;
  logic [7:0]  result_pointer;
  logic        result_match;
  logic        result_in_copy;
  logic [2:0]  result_copy_ptr;
  logic [8:0]  result_offset;

  always_ff @(posedge clk) begin
    if (!rst_n || body_start) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_kind     <= row_kind;
    result_pos      <= row_pos;
    result_aux      <= row_aux;
    result_depth    <= row_select[221:216];
    result_pointer  <= row_select[229:222];
    result_match    <= row_select[230];
    result_in_copy  <= in_current | in_following;
    result_copy_ptr <= in_current ? copy_ptr : copy_ptr + 3'd1;
    result_offset   <= in_current ? current_offset[8:0] : following_offset[8:0];
  end

  logic        result_byte;
  logic        result_mark;
  logic        result_current;
  logic        head_done;
  logic [5:0]  head_length;
  logic        head_marked;
  logic        jumped;
  logic [5:0]  last_depth;
  logic [7:0]  copy_cycles;
  logic        head_zero;
  logic        in_head;
  logic        head_end;
  logic        head_done_now;
  logic        head_marked_now;
  logic [5:0]  head_length_now;
  logic        tail_fits;
  logic        copy_unmarked;
  logic [31:0] current_target;

  assign result_byte    = result_valid & (result_kind == ITEM_BYTE);
  assign result_mark    = result_depth >= mark_depth;
  assign result_current = result_byte & result_in_copy & (result_copy_ptr == copy_ptr);
  assign current_target = entry_target[current_index];

  // end the head at the first byte whose depth is no larger than the bytes scanned
  assign head_zero       = result_current & (result_offset == 9'd0) & ~head_done & (last_depth == 6'd0);
  assign in_head         = result_current & ~head_done & ~head_zero;
  assign head_end        = head_zero | (in_head & ({3'd0, result_depth} <= result_offset + 9'd1));
  assign head_done_now   = head_done | head_end;
  assign head_marked_now = head_marked
                           | (in_head & result_mark & (result_offset < entry_overlap[current_index]));
  assign head_length_now = head_done ? head_length : (head_zero ? 6'd0 : result_offset[5:0] + 6'd1);
  assign tail_fits       = {3'd0, head_length_now} <= entry_tail_room[current_index];
  assign copy_unmarked   = entry_decided[current_index] & ~entry_marked[current_index] & ~head_marked_now;
  assign copy_pop        = result_current & (result_offset == entry_length[current_index] - 9'd1);

  // jump to the tail of an unmarked copy
  // The step stage may still take one byte this cycle, hence the margin of one on the target.
  assign jump_now    = running & current_present & ~jumped & ~no_skip & ~skip_pending
                       & head_done_now & copy_unmarked & tail_fits
                       & ((step_pos + 32'd1) < current_target);
  assign jump_target = current_target;

  // Flush the byte and class stages at once, but restart from state 0 only when the
  // mark queue has room for the skipped range. No byte is stepped in between.
  assign skip_execute = skip_pending & (mark_credit != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || body_start) begin
      skip_flush   <= 1'b0;
      skip_pending <= 1'b0;
    end else begin
      skip_flush   <= jump_now;
      skip_pending <= jump_now | (skip_pending & ~skip_execute);
    end
  end

  always_ff @(posedge clk) begin
    if (jump_now) begin
      skip_target <= current_target;
    end
  end

  // follow the head of the current copy
  always_ff @(posedge clk) begin
    if (!rst_n || body_start || copy_pop) begin
      head_done   <= 1'b0;
      head_length <= '0;
      head_marked <= 1'b0;
      jumped      <= 1'b0;
    end else begin
      if (result_current) begin
        head_done   <= head_done_now;
        head_length <= head_length_now;
        head_marked <= head_marked_now;
      end
      if (jump_now) begin
        jumped <= 1'b1;
      end
    end
  end

  // keep the depth before the next byte
  always_ff @(posedge clk) begin
    if (!rst_n || body_start) begin
      last_depth <= '0;
    end else if (result_byte) begin
      last_depth <= result_depth;
    end else if (result_valid && result_kind == ITEM_CLEAR) begin
      last_depth <= '0;
    end
  end

  // time the copy from its first byte to its last
  always_ff @(posedge clk) begin
    if (result_current && result_offset == 9'd0) begin
      copy_cycles <= 8'd1;
    end else if (copy_cycles != 8'hff) begin
      copy_cycles <= copy_cycles + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Mark and event queues
  // ---------------------------------------------------------------------------

  logic        mark_push;
  logic        mark_pop;
  logic [2:0]  mark_head;
  logic [2:0]  mark_tail;
  logic [3:0]  mark_count;
  logic        mark_entry_clear [MARK_ENTRIES];
  logic        mark_entry_bit   [MARK_ENTRIES];
  logic [31:0] mark_entry_to    [MARK_ENTRIES];
  logic [31:0] mark_out_pos;
  logic        mark_out_clock;

  logic        event_push;
  logic        event_pop;
  logic        event_return;
  logic [1:0]  event_head;
  logic [1:0]  event_tail;
  logic [2:0]  event_count;
  logic        event_entry_end     [QUEUE_ENTRIES];
  logic [7:0]  event_entry_pointer [QUEUE_ENTRIES];
  logic [31:0] event_entry_offset  [QUEUE_ENTRIES];

  assign mark_push    = result_byte | (result_valid & (result_kind == ITEM_CLEAR));
  assign mark_pop     = (mark_count != 4'd0) & mark_ready;
  assign event_push   = (result_byte & result_match) | (result_valid & (result_kind == ITEM_END));
  assign event_pop    = (event_count != 3'd0) & event_ready;
  assign event_return = result_byte & ~result_match;
  assign end_popped   = event_pop & event_entry_end[event_head];

  for (genvar i = 0; i < MARK_ENTRIES; i++) begin : g_mark_queue
    logic mark_clock;

    // store a mark or a skipped range
    pme_clock_gate u_mark_gate (
      .clk         (clk),
      .enable      (mark_push && mark_tail == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (mark_clock)
    );

    logic        clear;
    logic        bit_value;
    logic [31:0] to;

    always_ff @(posedge mark_clock) begin
      clear     <= result_kind == ITEM_CLEAR;
      bit_value <= result_mark;
      to        <= result_aux;
    end

    assign mark_entry_clear[i] = clear;
    assign mark_entry_bit[i]   = bit_value;
    assign mark_entry_to[i]    = to;
  end

  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_queue
    logic event_clock;
    logic        is_end;
    logic [7:0]  pointer;
    logic [31:0] offset;

    // store a match or the end record
    pme_clock_gate u_event_gate (
      .clk         (clk),
      .enable      (event_push && event_tail == 2'(i)),
      .test_enable (test_enable),
      .gated_clk   (event_clock)
    );

    always_ff @(posedge event_clock) begin
      if (result_kind == ITEM_END) begin
        is_end  <= 1'b1;
        pointer <= body_status;
        offset  <= body_length;
      end else begin
        is_end  <= 1'b0;
        pointer <= result_pointer;
        offset  <= result_pos;
      end
    end

    assign event_entry_end[i]     = is_end;
    assign event_entry_pointer[i] = pointer;
    assign event_entry_offset[i]  = offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || body_start || !running) begin
      mark_head   <= '0;
      mark_tail   <= '0;
      mark_count  <= '0;
      event_head  <= '0;
      event_tail  <= '0;
      event_count <= '0;
    end else begin
      mark_head   <= mark_head + {2'd0, mark_pop};
      mark_tail   <= mark_tail + {2'd0, mark_push};
      mark_count  <= mark_count + {3'd0, mark_push} - {3'd0, mark_pop};
      event_head  <= event_head + {1'b0, event_pop};
      event_tail  <= event_tail + {1'b0, event_push};
      event_count <= event_count + {2'd0, event_push} - {2'd0, event_pop};
    end
  end

  // reserve queue room for every item that enters the step
  always_ff @(posedge clk) begin
    if (!rst_n || body_start) begin
      mark_credit  <= 4'(MARK_ENTRIES);
      event_credit <= 3'(QUEUE_ENTRIES);
    end else begin
      mark_credit  <= mark_credit - {3'd0, step_byte | skip_execute} + {3'd0, mark_pop};
      event_credit <= event_credit - {2'd0, step_byte | end_issue}
                      + {2'd0, event_pop} + {2'd0, event_return};
    end
  end

  // count the position of the marks sent
  pme_clock_gate u_mark_out_gate (
    .clk         (clk),
    .enable      (body_start | mark_pop),
    .test_enable (test_enable),
    .gated_clk   (mark_out_clock)
  );

  always_ff @(posedge mark_out_clock) begin
    if (body_start) begin
      mark_out_pos <= '0;
    end else if (mark_entry_clear[mark_head]) begin
      mark_out_pos <= mark_entry_to[mark_head];
    end else begin
      mark_out_pos <= mark_out_pos + 32'd1;
    end
  end

  assign mark_valid       = (mark_count != 4'd0) & ~mark_entry_clear[mark_head];
  assign mark_clear_valid = (mark_count != 4'd0) & mark_entry_clear[mark_head];
  assign mark_pos         = mark_out_pos;
  assign mark_bit         = mark_entry_bit[mark_head];
  assign mark_clear_from  = mark_out_pos;
  assign mark_clear_to    = mark_entry_to[mark_head];

  assign event_valid   = event_count != 3'd0;
  assign event_end     = event_entry_end[event_head];
  assign event_pointer = event_entry_pointer[event_head];
  assign event_offset  = event_entry_offset[event_head];

  // ---------------------------------------------------------------------------
  // Table reads
  // ---------------------------------------------------------------------------

  logic class_read_done;
  logic automaton_read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_done            <= 1'b0;
      class_read_done     <= 1'b0;
      automaton_read_done <= 1'b0;
    end else begin
      tbl_done            <= tbl_valid & ((tbl_target == TABLE_CLASS) | (tbl_target == TABLE_AUTOMATON));
      class_read_done     <= class_read;
      automaton_read_done <= automaton_access & ~tbl_write;
    end
  end

  // return the row or the class read in the previous cycle
  always_comb begin
    tbl_rdata = '0;
    if (automaton_read_done) begin
      tbl_rdata = row_select;
    end else if (class_read_done) begin
      tbl_rdata[4:0] = class_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_scanned        <= 1'b0;
      count_skipped        <= '0;
      count_copy_skipped   <= 1'b0;
      count_busy           <= 1'b0;
      unmarked_copy_valid  <= 1'b0;
      unmarked_copy_cycles <= '0;
    end else begin
      count_scanned      <= result_byte;
      count_copy_skipped <= skip_execute;
      count_busy         <= running;
      if (skip_execute) begin
        count_skipped <= 9'(skip_target - step_pos);
      end else begin
        count_skipped <= '0;
      end
      unmarked_copy_valid <= copy_pop & copy_unmarked & ~no_skip;
      if (copy_cycles == 8'hff) begin
        unmarked_copy_cycles <= 8'hff;
      end else begin
        unmarked_copy_cycles <= copy_cycles + 8'd1;
      end
    end
  end

  assign busy = running | ~bitmap_idle;

endmodule
