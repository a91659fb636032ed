// Copy engine

module pme_copy_engine
  import pme_pkg::*;
#(
  parameter int COPY_WIDTH = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // tokens from the decoder
  input  logic              tok_valid,
  output logic              tok_ready,
  input  token_kind_t       tok_kind,
  input  logic [63:0]       tok_data,
  input  logic [3:0]        tok_count,
  input  logic [8:0]        tok_length,
  input  logic [15:0]       tok_distance,

  // window
  output logic              win_read_valid,
  input  logic              win_read_ready,
  output logic [26:0]       win_read_word,
  input  logic              win_read_data_valid,
  input  logic [255:0]      win_read_data,
  output logic              win_write_valid,
  input  logic              win_write_ready,
  output logic [26:0]       win_write_word,
  output logic [255:0]      win_write_data,
  output logic [26:0]       assembly_word,
  output logic [255:0]      assembly_data,
  output logic [2:0]        stage_valid,
  output logic [2:0][26:0]  stage_word,
  output logic [2:0][255:0] stage_data,

  // scanner
  output logic [31:0]       produced_pos,
  input  logic [31:0]       scan_pos,
  output logic              desc_valid,
  input  logic              desc_ready,
  output logic [31:0]       desc_position,
  output logic [8:0]        desc_length,
  output logic [15:0]       desc_distance,
  output logic              body_active,
  output logic [15:0]       body_flow_tag,
  output logic              body_done,
  output logic [31:0]       body_length,
  output logic [7:0]        body_status,
  input  logic              body_release,

  // activity
  output logic [5:0]        count_produced,
  output logic              busy
);

  localparam int WIDTH_BITS = $clog2(COPY_WIDTH);
  localparam int CHUNK_BITS = 32 - WIDTH_BITS;
  localparam int COPY_BITS  = 8 * COPY_WIDTH;
  localparam bit HALF_WORD  = (COPY_WIDTH == 16);

  typedef enum logic [1:0] {
    BEAT_COPY    = 2'd0,
    BEAT_PRIME   = 2'd1,
    BEAT_LITERAL = 2'd2,
    BEAT_END     = 2'd3
  } beat_kind_t;

  typedef struct packed {
    token_kind_t           kind;
    logic [63:0]           data;
    logic [3:0]            count;
    logic [31:0]           position;
    logic [8:0]            length;
    logic [15:0]           distance;
    logic [CHUNK_BITS-1:0] chunk;
    logic [WIDTH_BITS-1:0] delta;
    logic [1:0]            extra;
  } token_entry_t;

  // ---------------------------------------------------------------------------
  // Body control and token intake
  // ---------------------------------------------------------------------------

  logic         end_taken;
  logic         long_copy;
  logic         start_accept;
  logic         data_accept;
  logic         queue_full;
  logic         queue_empty;
  logic [1:0]   queue_count;
  logic         queue_write_ptr;
  logic         queue_read_ptr;
  logic         queue_pop;
  logic [31:0]  accept_pos;
  logic [31:0]  accept_base;
  logic [31:0]  source_base;
  logic [2:0]   distance_class;
  logic [1:0]   write_extra;
  logic [63:0]  literal_lanes;
  token_entry_t entry_in;
  token_entry_t queue_head;
  logic         desc_load;
  logic         body_end_now;
  logic         a_end;

  // hold a START until the last body is released
  assign long_copy   = (tok_kind == TOKEN_COPY) && (tok_length >= 9'd32);
  assign queue_full  = queue_count[1];
  assign queue_empty = (queue_count == 2'd0);
  assign tok_ready   = (tok_kind == TOKEN_START) ? !body_active
                     : body_active && !end_taken && !queue_full &&
                       !(long_copy && desc_valid && !desc_ready);

  assign start_accept = tok_valid && tok_ready && (tok_kind == TOKEN_START);
  assign data_accept  = tok_valid && tok_ready && (tok_kind != TOKEN_START);
  assign desc_load    = data_accept && long_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_active <= 1'b0;
      end_taken   <= 1'b0;
      body_done   <= 1'b0;
    end else begin
      if (start_accept) begin
        body_active <= 1'b1;
      end else if (body_release) begin
        body_active <= 1'b0;
      end
      if (start_accept) begin
        end_taken <= 1'b0;
      end else if (data_accept && tok_kind == TOKEN_END) begin
        end_taken <= 1'b1;
      end
      if (start_accept) begin
        body_done <= 1'b0;
      end else if (body_end_now) begin
        body_done <= 1'b1;
      end
    end
  end

  logic start_clk;

  pme_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    body_flow_tag <= tok_data[15:0];
  end

  // count accepted positions
  logic accept_clk;

  pme_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (start_accept || data_accept || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (!rst_n || start_accept) begin
      accept_pos <= '0;
    end else if (tok_kind == TOKEN_COPY) begin
      accept_pos <= accept_pos + {23'd0, tok_length};
    end else if (tok_kind == TOKEN_LITERALS) begin
      accept_pos <= accept_pos + {28'd0, tok_count};
    end
  end

  // find a copy's first source chunk
  assign accept_base    = {accept_pos[31:WIDTH_BITS], {WIDTH_BITS{1'b0}}};
  assign source_base    = accept_base - {16'd0, tok_distance};
  assign distance_class = tok_distance[WIDTH_BITS +: 3];

  // Keep a copy's words in the write stage for one to three extra cycles in
  // the distance classes whose writes would otherwise meet a later source
  // read of the same copy on one bank.
  always_comb begin
    write_extra = 2'd0;
    if (HALF_WORD) begin
      if (distance_class != 3'd0 && distance_class <= 3'd3) begin
        write_extra = distance_class[1:0];
      end
    end else if (distance_class[1:0] == 2'd1 || distance_class[1:0] == 2'd2) begin
      write_extra = 2'd1;
    end
  end

  // rotate literals onto their lanes
  assign literal_lanes = (tok_data << {accept_pos[2:0], 3'd0}) |
                         (tok_data >> (7'd64 - {1'b0, accept_pos[2:0], 3'd0}));

  always_comb begin
    entry_in          = '0;
    entry_in.kind     = tok_kind;
    entry_in.data     = (tok_kind == TOKEN_LITERALS) ? literal_lanes : tok_data;
    entry_in.count    = tok_count;
    entry_in.position = accept_pos;
    entry_in.length   = tok_length;
    entry_in.distance = tok_distance;
    entry_in.chunk    = source_base[31:WIDTH_BITS];
    entry_in.delta    = source_base[WIDTH_BITS-1:0];
    entry_in.extra    = write_extra;
  end

  // queue two tokens
  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      queue_count     <= 2'd0;
      queue_write_ptr <= 1'b0;
      queue_read_ptr  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, data_accept} - {1'b0, queue_pop};
      if (data_accept) begin
        queue_write_ptr <= !queue_write_ptr;
      end
      if (queue_pop) begin
        queue_read_ptr <= !queue_read_ptr;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic         entry_clk;
    token_entry_t entry;

    pme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (data_accept && (queue_write_ptr == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_in;
    end
  end

  assign queue_head = queue_read_ptr ? g_queue[1].entry : g_queue[0].entry;

  // offer long-copy descriptors
  logic desc_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      desc_valid <= 1'b0;
    end else if (desc_load) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  pme_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_load),
    .test_enable (test_enable),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_position <= accept_pos;
    desc_length   <= tok_length;
    desc_distance <= tok_distance;
  end

  // ---------------------------------------------------------------------------
  // Beat planning
  // ---------------------------------------------------------------------------

  logic                  cur_valid;
  token_kind_t           cur_kind;
  logic [31:0]           cur_position;
  logic [8:0]            cur_remaining;
  logic [15:0]           cur_effective;
  logic [WIDTH_BITS-1:0] cur_delta;
  logic [CHUNK_BITS-1:0] cur_chunk;
  logic [1:0]            cur_extra;
  logic [63:0]           cur_data;
  logic [3:0]            cur_count;
  logic                  shadow_valid;
  logic [CHUNK_BITS-1:0] shadow_chunk;

  logic                  plan_accept;
  logic                  plan_last;
  logic                  plan_advance;
  logic                  cur_load;
  logic                  cur_select_load;
  logic                  issue;
  logic                  i_valid;

  logic [WIDTH_BITS-1:0] lane;
  logic [CHUNK_BITS-1:0] chunk_plus;
  logic [CHUNK_BITS-1:0] chunk_minus;
  logic [WIDTH_BITS:0]   room;
  logic [WIDTH_BITS:0]   limit;
  logic [WIDTH_BITS:0]   span;
  logic [WIDTH_BITS:0]   copy_count;
  logic                  short_distance;
  logic                  near_distance;
  logic [WIDTH_BITS:0]   low_sum;
  logic [WIDTH_BITS-1:0] last_lane;
  logic [WIDTH_BITS:0]   high_sum;
  logic                  need_low;
  logic                  need_high;
  logic                  low_kept;
  logic                  prime;
  logic                  self_read;
  logic                  chunk_step;
  logic                  doubling;
  logic                  overshoot;
  logic [CHUNK_BITS-1:0] read_chunk;

  // size the next copy beat
  assign lane           = cur_position[WIDTH_BITS-1:0];
  assign chunk_plus     = cur_chunk + 1'b1;
  assign chunk_minus    = cur_chunk - 1'b1;
  assign room           = (WIDTH_BITS+1)'(COPY_WIDTH) - {1'b0, lane};
  assign short_distance = (cur_effective[15:WIDTH_BITS] == '0);
  assign near_distance  = short_distance || (cur_effective == 16'(COPY_WIDTH));
  assign limit          = short_distance ? {1'b0, cur_effective[WIDTH_BITS-1:0]}
                                         : (WIDTH_BITS+1)'(COPY_WIDTH);
  assign span           = (limit < room) ? limit : room;
  assign copy_count     = (cur_remaining < 9'(span)) ? cur_remaining[WIDTH_BITS:0] : span;

  // find the needed source chunks
  assign low_sum   = {1'b0, lane} + {1'b0, cur_delta};
  assign last_lane = lane + copy_count[WIDTH_BITS-1:0] - 1'b1;
  assign high_sum  = {1'b0, last_lane} + {1'b0, cur_delta};
  assign need_low  = !low_sum[WIDTH_BITS];
  assign need_high = high_sum[WIDTH_BITS];
  assign low_kept  = need_low && need_high && (!HALF_WORD || cur_chunk[0]);
  assign prime     = low_kept && !(shadow_valid && (shadow_chunk == cur_chunk));
  assign self_read = need_high && !prime && near_distance;
  assign read_chunk = (need_high && !prime) ? chunk_plus : cur_chunk;

  // Double a short distance whenever a beat has copied a whole period. Both
  // flags compare the beat's bounds directly rather than its byte count, to
  // keep them off the end of the count's carry chain.
  assign chunk_step = (room <= limit) && (9'(room) <= cur_remaining);
  assign doubling   = short_distance && ({1'b0, cur_effective[WIDTH_BITS-1:0]} <= room) &&
                      (cur_effective[8:0] <= cur_remaining);
  assign overshoot  = doubling && (cur_effective > 16'(COPY_WIDTH / 2));

  assign plan_last = (cur_kind != TOKEN_COPY) ||
                     (!prime && (cur_remaining <= 9'(room)) && (cur_remaining <= 9'(limit)));
  assign plan_accept  = cur_valid && (!i_valid || issue);
  assign plan_advance = plan_accept && !(cur_kind == TOKEN_COPY && prime);
  assign cur_load     = !queue_empty && (!cur_valid || (plan_accept && plan_last));
  assign queue_pop    = cur_load;

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      cur_valid <= 1'b0;
    end else if (cur_load) begin
      cur_valid <= 1'b1;
    end else if (plan_accept && plan_last) begin
      cur_valid <= 1'b0;
    end
  end

  logic cur_clk;

  pme_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (cur_load || plan_advance),
    .test_enable (test_enable),
    .gated_clk   (cur_clk)
  );

  // The load is selected without the issue decision, which only gates the
  // clock, so that the late grant does not drive this wide select.
  assign cur_select_load = !cur_valid || plan_last;

  always_ff @(posedge cur_clk) begin
    if (cur_select_load) begin
      cur_kind      <= queue_head.kind;
      cur_position  <= queue_head.position;
      cur_remaining <= queue_head.length;
      cur_effective <= queue_head.distance;
      cur_delta     <= queue_head.delta;
      cur_chunk     <= queue_head.chunk;
      cur_extra     <= queue_head.extra;
      cur_data      <= queue_head.data;
      cur_count     <= queue_head.count;
    end else begin
      cur_position  <= cur_position + {{(31-WIDTH_BITS){1'b0}}, copy_count};
      cur_remaining <= cur_remaining - 9'(copy_count);
      if (doubling) begin
        cur_effective <= {cur_effective[14:0], 1'b0};
        cur_delta     <= {cur_delta[WIDTH_BITS-2:0], 1'b0};
      end
      if (chunk_step && !overshoot) begin
        cur_chunk <= chunk_plus;
      end else if (!chunk_step && overshoot) begin
        cur_chunk <= chunk_minus;
      end
    end
  end

  // track the kept chunk
  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      shadow_valid <= 1'b0;
    end else if (plan_accept && cur_kind == TOKEN_COPY && !self_read) begin
      shadow_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_accept && cur_kind == TOKEN_COPY && !self_read) begin
      shadow_chunk <= read_chunk;
    end
  end

  // describe the beat
  beat_kind_t            plan_kind;
  logic [4:0]            plan_offset;
  logic [5:0]            plan_count;
  logic [5:0]            plan_end;
  logic [31:0]           plan_mask;
  logic                  plan_push;
  logic                  plan_read;
  logic [26:0]           plan_read_word;

  always_comb begin
    plan_kind   = BEAT_END;
    plan_offset = cur_position[4:0];
    plan_count  = 6'd0;
    plan_read   = 1'b0;
    case (cur_kind)
      TOKEN_COPY: begin
        plan_kind  = prime ? BEAT_PRIME : BEAT_COPY;
        plan_count = prime ? 6'd0 : 6'(copy_count);
        plan_read  = 1'b1;
      end
      TOKEN_LITERALS: begin
        plan_kind  = BEAT_LITERAL;
        plan_count = {2'd0, cur_count};
      end
      default: begin
        plan_kind = BEAT_END;
      end
    endcase
  end

  assign plan_end  = {1'b0, plan_offset} + plan_count;
  assign plan_push = plan_end[5] && (plan_kind != BEAT_PRIME);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      plan_mask[i] = (6'(i) >= {1'b0, plan_offset}) && (6'(i) < plan_end);
    end
  end

  if (HALF_WORD) begin : g_read_half
    assign plan_read_word = read_chunk[CHUNK_BITS-1:1];
  end else begin : g_read_whole
    assign plan_read_word = read_chunk;
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  beat_kind_t            i_kind;
  logic                  i_read;
  logic [26:0]           i_read_word;
  logic                  i_push;
  logic [31:0]           i_mask;
  logic [5:0]            i_count;
  logic [WIDTH_BITS-1:0] i_delta;
  logic                  i_low_kept;
  logic                  i_low_read;
  logic                  i_read_half;
  logic                  i_keep;
  logic [1:0]            i_extra;
  logic [63:0]           i_data;
  logic [26:0]           i_word;
  logic [1:0]            stage_count;
  logic [2:0]            stage_occupancy;
  logic                  a_valid;
  logic                  a_push;
  logic                  stage_push;
  logic                  stage_pop;
  logic                  credit_ok;
  logic                  room_held;

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      i_valid <= 1'b0;
    end else if (plan_accept) begin
      i_valid <= 1'b1;
    end else if (issue) begin
      i_valid <= 1'b0;
    end
  end

  logic issue_clk;

  pme_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (plan_accept),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    i_kind      <= plan_kind;
    i_read      <= plan_read;
    i_read_word <= plan_read_word;
    i_push      <= plan_push;
    i_mask      <= plan_mask;
    i_count     <= plan_count;
    i_delta     <= cur_delta;
    i_low_kept  <= low_kept;
    i_low_read  <= !need_high;
    i_read_half <= read_chunk[0];
    i_keep      <= !self_read;
    i_extra     <= cur_extra;
    i_data      <= cur_data;
    i_word      <= cur_position[31:5];
  end

  // A beat that completes a word goes only when the write stage is sure to
  // have room for it at the end of the next cycle.
  assign stage_occupancy = {1'b0, stage_count} + {2'd0, stage_push};
  assign room_held       = !i_push || (stage_occupancy <= 3'd2);
  assign credit_ok       = room_held || (stage_pop && stage_occupancy == 3'd3);

  assign issue          = i_valid && credit_ok && (!i_read || win_read_ready);
  assign win_read_valid = i_valid && i_read && credit_ok;
  assign win_read_word  = i_read_word;

  // ---------------------------------------------------------------------------
  // Merge into the assembly register
  // ---------------------------------------------------------------------------

  beat_kind_t            a_kind;
  logic                  a_read;
  logic [31:0]           a_mask;
  logic [5:0]            a_count;
  logic [WIDTH_BITS-1:0] a_delta;
  logic                  a_low_kept;
  logic                  a_low_read;
  logic                  a_read_half;
  logic                  a_keep;
  logic [1:0]            a_extra;
  logic [63:0]           a_data;
  logic [26:0]           a_word;
  logic                  a_merge;
  logic                  a_source;

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issue;
    end
  end

  logic merge_clk;

  pme_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    a_kind      <= i_kind;
    a_read      <= i_read;
    a_push      <= i_push;
    a_mask      <= i_mask;
    a_count     <= i_count;
    a_delta     <= i_delta;
    a_low_kept  <= i_low_kept;
    a_low_read  <= i_low_read;
    a_read_half <= i_read_half;
    a_keep      <= i_keep;
    a_extra     <= i_extra;
    a_data      <= i_data;
    a_word      <= i_word;
  end

  assign a_merge      = a_valid && (a_kind == BEAT_COPY || a_kind == BEAT_LITERAL);
  assign a_source     = a_valid && (a_kind == BEAT_COPY || a_kind == BEAT_PRIME) && a_keep;
  assign a_end        = a_valid && (a_kind == BEAT_END);
  assign body_end_now = a_end;
  assign stage_push   = a_merge && a_push;

  // pick the source chunks
  logic [COPY_BITS-1:0]   read_chunk_data;
  logic [COPY_BITS-1:0]   lower_chunk_data;
  logic [COPY_BITS-1:0]   kept_data;
  logic [COPY_BITS-1:0]   pair_high;
  logic [COPY_BITS-1:0]   pair_low;
  logic [COPY_BITS-1:0]   pair_shifted;
  logic [255:0]           copy_bytes;
  logic [255:0]           source_bytes;
  logic [255:0]           merged;
  logic [255:0]           assembly_next;

  if (HALF_WORD) begin : g_half_pair
    assign read_chunk_data  = a_read_half ? win_read_data[255:128] : win_read_data[127:0];
    assign lower_chunk_data = win_read_data[127:0];
  end else begin : g_whole_pair
    assign read_chunk_data  = win_read_data[COPY_BITS-1:0];
    assign lower_chunk_data = win_read_data[COPY_BITS-1:0];
  end

  assign pair_high = read_chunk_data;
  assign pair_low  = a_low_kept ? kept_data : (a_low_read ? read_chunk_data : lower_chunk_data);

  // rotate the pair into place
  assign pair_shifted = COPY_BITS'({pair_high, pair_low} >> {a_delta, 3'd0});
  assign copy_bytes   = {(256 / COPY_BITS){pair_shifted}};
  assign source_bytes = (a_kind == BEAT_COPY) ? copy_bytes : {4{a_data}};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      merged[8*i +: 8] = a_mask[i] ? source_bytes[8*i +: 8] : assembly_data[8*i +: 8];
    end
  end

  // start the next word with the spill
  assign assembly_next = a_push ? {4{a_data}} : merged;

  logic assembly_clk;

  pme_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (a_merge),
    .test_enable (test_enable),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly_data <= assembly_next;
  end

  // keep the last source chunk
  logic kept_clk;

  pme_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (a_source),
    .test_enable (test_enable),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_data <= read_chunk_data;
  end

  // count the produced bytes
  logic produced_clk;

  pme_clock_gate u_produced_gate (
    .clk         (clk),
    .enable      (a_merge || start_accept || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (produced_clk)
  );

  always_ff @(posedge produced_clk) begin
    if (!rst_n || start_accept) begin
      produced_pos <= '0;
    end else begin
      produced_pos <= produced_pos + {26'd0, a_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_produced <= 6'd0;
    end else begin
      count_produced <= a_merge ? a_count : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_end) begin
      body_status <= a_data[7:0];
    end
  end

  assign assembly_word = produced_pos[31:5];
  assign body_length   = produced_pos;

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  logic [27:0]      release_limit;
  logic [1:0]       stage_head;
  logic [2:0][1:0]  stage_wait;
  logic [2:0]       stage_release;
  logic [3:0]       release_check;
  logic             write_hold;
  logic [2:0]       hold_match;

  // Compare against the scan position of an earlier cycle. The scan position
  // only grows, so a late compare can only hold a write back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_limit <= 28'd1023;
    end else begin
      release_limit <= {1'b0, scan_pos[31:5]} + 28'd1023;
    end
  end

  assign release_check[0] = ({1'b0, assembly_word} <= release_limit);
  for (genvar i = 0; i < 3; i++) begin : g_release_check
    assign release_check[i+1] = ({1'b0, stage_word[i]} <= release_limit);
  end

  // Drop unwritten words once the scanner has released the body, because a
  // reset scan position would hold them back for good.
  always_ff @(posedge clk) begin
    if (!rst_n || start_accept || body_release) begin
      stage_count <= 2'd0;
    end else begin
      stage_count <= stage_count + {1'b0, stage_push} - {1'b0, stage_pop};
    end
  end

  // shift new words in at entry 0
  logic stage_clk;

  pme_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_push),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word[0] <= assembly_word;
    stage_data[0] <= merged;
    stage_word[1] <= stage_word[0];
    stage_data[1] <= stage_data[0];
    stage_word[2] <= stage_word[1];
    stage_data[2] <= stage_data[1];
  end

  // age entries and check release
  always_ff @(posedge clk) begin
    if (stage_push) begin
      stage_wait[0]    <= a_extra;
      stage_release[0] <= release_check[0];
      for (int i = 1; i < 3; i++) begin
        stage_wait[i]    <= (stage_wait[i-1] == 2'd0) ? 2'd0 : stage_wait[i-1] - 2'd1;
        stage_release[i] <= release_check[i];
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        stage_wait[i]    <= (stage_wait[i] == 2'd0) ? 2'd0 : stage_wait[i] - 2'd1;
        stage_release[i] <= release_check[i+1];
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_stage_valid
    assign stage_valid[i] = (stage_count > 2'(i));
  end

  always_comb begin
    case (stage_count)
      2'd2:    stage_head = 2'd1;
      2'd3:    stage_head = 2'd2;
      default: stage_head = 2'd0;
    endcase
  end

  // Hold the write of a word that the next beat reads back, as the window
  // serves that read from the stage and the two would meet on one bank. A
  // beat that needs the write to make room never holds it.
  for (genvar i = 0; i < 3; i++) begin : g_hold_match
    assign hold_match[i] = (i_read_word == stage_word[i]);
  end

  assign write_hold      = i_valid && i_read && room_held && hold_match[stage_head];
  assign win_write_valid = (stage_count != 2'd0) && (stage_wait[stage_head] == 2'd0) &&
                           stage_release[stage_head] && !write_hold;
  assign win_write_word  = stage_word[stage_head];
  assign win_write_data  = stage_data[stage_head];
  assign stage_pop       = win_write_valid && win_write_ready;

  assign busy = body_active || !queue_empty || cur_valid || i_valid || a_valid ||
                (stage_count != 2'd0);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [31:0] body_pos_prev;

  always_ff @(posedge clk) begin
    body_pos_prev <= produced_pos;
  end

  // check that produced bytes never go back
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    body_active && $past(body_active) && $past(rst_n) |-> produced_pos >= body_pos_prev);

  // check the release rule on every write
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stage_pop |-> (win_write_word < 27'd1024) ||
                  ({1'b0, scan_pos[31:5]} + 28'd1023 >= {1'b0, win_write_word}));

  // check the write stage never overflows
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stage_push |-> (stage_count != 2'd3) || stage_pop);

  // check the merge target word
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    a_merge |-> a_word == produced_pos[31:5]);

  // check read data arrives with its beat
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    a_valid && a_read |-> win_read_data_valid);

  // check copies stay inside the body
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    data_accept && tok_kind == TOKEN_COPY |->
      tok_distance != 16'd0 && {16'd0, tok_distance} <= accept_pos);

  // check the body ends empty
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    body_done |-> !cur_valid && !i_valid && !a_valid);

endmodule
