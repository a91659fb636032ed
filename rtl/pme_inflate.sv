// DEFLATE decoder

module pme_inflate
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // bit stream and body control from the aligner
  input  logic [63:0]  bit_window,
  input  logic [7:0]   bit_count,
  output logic [6:0]   bit_consume,
  input  logic         stream_last,
  input  logic         stream_bad_keep,
  input  logic         body_begin,
  input  logic [15:0]  body_begin_flow_tag,
  input  logic         header_done,
  input  logic [7:0]   header_status,
  output logic         deflate_end,
  output logic [31:0]  deflate_length,
  input  logic         trailer_done,
  input  logic [7:0]   trailer_status,
  output logic         decode_done,

  // tokens to the copy engine
  output logic         tok_valid,
  input  logic         tok_ready,
  output token_kind_t  tok_kind,
  output logic [63:0]  tok_data,
  output logic [3:0]   tok_count,
  output logic [8:0]   tok_length,
  output logic [15:0]  tok_distance,

  // memory test
  input  bist_ctrl_t   bist,
  output logic         bist_fail,

  output logic         busy
);

  // symbol table slots, two to a word
  localparam logic [8:0] REGION_LITERAL        = 9'd0;
  localparam logic [8:0] REGION_DISTANCE       = 9'd304;
  localparam logic [8:0] REGION_CODE_LENGTH    = 9'd352;
  localparam logic [7:0] LENGTH_WORD_BASE      = 8'd192;

  // The fixed distance code is given slots 320 to 351, so that the low five bits
  // of a slot are the symbol and no table read is needed.
  localparam logic [8:0] FIXED_DISTANCE_BASE   = 9'd192;

  localparam int TOKEN_DEPTH = 3;

  // entry kinds; the code-length table reuses them for its three cases
  localparam logic [1:0] KIND_LITERAL         = 2'd0;
  localparam logic [1:0] KIND_LENGTH          = 2'd1;
  localparam logic [1:0] KIND_END             = 2'd2;
  localparam logic [1:0] KIND_INVALID         = 2'd3;
  localparam logic [1:0] KIND_REPEAT_PREVIOUS = 2'd1;
  localparam logic [1:0] KIND_REPEAT_ZERO     = 2'd2;

  typedef enum logic [1:0] {
    CODE_LITERAL,
    CODE_DISTANCE,
    CODE_LENGTHS
  } code_t;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_START,
    STATE_HEADER,
    STATE_BLOCK,
    STATE_STORED_ALIGN,
    STATE_STORED_LENGTH,
    STATE_STORED_DATA,
    STATE_DYNAMIC,
    STATE_CODE_LENGTH_CODES,
    STATE_LIMITS,
    STATE_SCATTER_INIT,
    STATE_SCATTER_FETCH,
    STATE_SCATTER_LOAD,
    STATE_SCATTER_RUN,
    STATE_LENGTHS,
    STATE_REPEAT,
    STATE_FLUSH,
    STATE_LITERAL,
    STATE_DISTANCE,
    STATE_TRAILER,
    STATE_END
  } state_t;

  // ---------------------------------------------------------------------------
  // Symbol tables
  // ---------------------------------------------------------------------------

  function automatic logic [8:0] length_base(input logic [4:0] code);
    case (code)
      5'd0:    length_base = 9'd3;
      5'd1:    length_base = 9'd4;
      5'd2:    length_base = 9'd5;
      5'd3:    length_base = 9'd6;
      5'd4:    length_base = 9'd7;
      5'd5:    length_base = 9'd8;
      5'd6:    length_base = 9'd9;
      5'd7:    length_base = 9'd10;
      5'd8:    length_base = 9'd11;
      5'd9:    length_base = 9'd13;
      5'd10:   length_base = 9'd15;
      5'd11:   length_base = 9'd17;
      5'd12:   length_base = 9'd19;
      5'd13:   length_base = 9'd23;
      5'd14:   length_base = 9'd27;
      5'd15:   length_base = 9'd31;
      5'd16:   length_base = 9'd35;
      5'd17:   length_base = 9'd43;
      5'd18:   length_base = 9'd51;
      5'd19:   length_base = 9'd59;
      5'd20:   length_base = 9'd67;
      5'd21:   length_base = 9'd83;
      5'd22:   length_base = 9'd99;
      5'd23:   length_base = 9'd115;
      5'd24:   length_base = 9'd131;
      5'd25:   length_base = 9'd163;
      5'd26:   length_base = 9'd195;
      5'd27:   length_base = 9'd227;
      default: length_base = 9'd258;
    endcase
  endfunction

  function automatic logic [14:0] distance_base(input logic [4:0] code);
    case (code)
      5'd0:    distance_base = 15'd1;
      5'd1:    distance_base = 15'd2;
      5'd2:    distance_base = 15'd3;
      5'd3:    distance_base = 15'd4;
      5'd4:    distance_base = 15'd5;
      5'd5:    distance_base = 15'd7;
      5'd6:    distance_base = 15'd9;
      5'd7:    distance_base = 15'd13;
      5'd8:    distance_base = 15'd17;
      5'd9:    distance_base = 15'd25;
      5'd10:   distance_base = 15'd33;
      5'd11:   distance_base = 15'd49;
      5'd12:   distance_base = 15'd65;
      5'd13:   distance_base = 15'd97;
      5'd14:   distance_base = 15'd129;
      5'd15:   distance_base = 15'd193;
      5'd16:   distance_base = 15'd257;
      5'd17:   distance_base = 15'd385;
      5'd18:   distance_base = 15'd513;
      5'd19:   distance_base = 15'd769;
      5'd20:   distance_base = 15'd1025;
      5'd21:   distance_base = 15'd1537;
      5'd22:   distance_base = 15'd2049;
      5'd23:   distance_base = 15'd3073;
      5'd24:   distance_base = 15'd4097;
      5'd25:   distance_base = 15'd6145;
      5'd26:   distance_base = 15'd8193;
      5'd27:   distance_base = 15'd12289;
      5'd28:   distance_base = 15'd16385;
      default: distance_base = 15'd24577;
    endcase
  endfunction

  // entry: kind [20:19], extra bits [18:15], value [14:0]
  function automatic logic [20:0] literal_entry(input logic [8:0] symbol);
    logic [4:0] code;
    logic [3:0] extra;
    code = symbol[4:0] - 5'd1;
    extra = (code < 5'd8 || code == 5'd28) ? 4'd0 : {1'b0, code[4:2]} - 4'd1;
    if (!symbol[8]) begin
      literal_entry = {KIND_LITERAL, 4'd0, 7'd0, symbol[7:0]};
    end else if (symbol[7:0] == 8'd0) begin
      literal_entry = {KIND_END, 19'd0};
    end else if (symbol[7:0] > 8'd29) begin
      literal_entry = {KIND_INVALID, 19'd0};
    end else begin
      literal_entry = {KIND_LENGTH, extra, 6'd0, length_base(code)};
    end
  endfunction

  function automatic logic [20:0] distance_entry(input logic [4:0] symbol);
    logic [3:0] extra;
    extra = (symbol < 5'd4) ? 4'd0 : symbol[4:1] - 4'd1;
    if (symbol > 5'd29) begin
      distance_entry = {KIND_INVALID, 19'd0};
    end else begin
      distance_entry = {KIND_LITERAL, extra, distance_base(symbol)};
    end
  endfunction

  function automatic logic [20:0] code_length_entry(input logic [4:0] symbol);
    case (symbol)
      5'd16:   code_length_entry = {KIND_REPEAT_PREVIOUS, 4'd2, 15'd3};
      5'd17:   code_length_entry = {KIND_REPEAT_ZERO, 4'd3, 15'd3};
      5'd18:   code_length_entry = {KIND_REPEAT_ZERO, 4'd7, 15'd11};
      default: code_length_entry = {KIND_LITERAL, 4'd0, 11'd0, symbol[3:0]};
    endcase
  endfunction

  function automatic logic [20:0] table_entry(input code_t code, input logic [8:0] symbol);
    case (code)
      CODE_LITERAL:  table_entry = literal_entry(symbol);
      CODE_DISTANCE: table_entry = distance_entry(symbol[4:0]);
      default:       table_entry = code_length_entry(symbol[4:0]);
    endcase
  endfunction

  // fixed literal/length code in canonical order: 256-279, 0-143, 280-287, 144-255
  function automatic logic [8:0] fixed_literal_symbol(input logic [8:0] slot);
    if (slot < 9'd24) begin
      fixed_literal_symbol = slot + 9'd256;
    end else if (slot < 9'd168) begin
      fixed_literal_symbol = slot - 9'd24;
    end else if (slot < 9'd176) begin
      fixed_literal_symbol = slot + 9'd112;
    end else begin
      fixed_literal_symbol = slot - 9'd32;
    end
  endfunction

  function automatic logic [15:0] fixed_literal_limit(input int length);
    if (length < 7) begin
      fixed_literal_limit = 16'd0;
    end else if (length == 7) begin
      fixed_literal_limit = 16'd6144;
    end else if (length == 8) begin
      fixed_literal_limit = 16'd25600;
    end else begin
      fixed_literal_limit = 16'd32768;
    end
  endfunction

  function automatic logic [8:0] fixed_literal_base(input int length);
    if (length == 8) begin
      fixed_literal_base = 9'd24;
    end else if (length == 9) begin
      fixed_literal_base = 9'd224;
    end else begin
      fixed_literal_base = 9'd0;
    end
  endfunction

  // order of the code-length code lengths in the stream
  function automatic logic [4:0] code_length_order(input logic [4:0] index);
    case (index)
      5'd0:    code_length_order = 5'd16;
      5'd1:    code_length_order = 5'd17;
      5'd2:    code_length_order = 5'd18;
      5'd3:    code_length_order = 5'd0;
      5'd4:    code_length_order = 5'd8;
      5'd5:    code_length_order = 5'd7;
      5'd6:    code_length_order = 5'd9;
      5'd7:    code_length_order = 5'd6;
      5'd8:    code_length_order = 5'd10;
      5'd9:    code_length_order = 5'd5;
      5'd10:   code_length_order = 5'd11;
      5'd11:   code_length_order = 5'd4;
      5'd12:   code_length_order = 5'd12;
      5'd13:   code_length_order = 5'd3;
      5'd14:   code_length_order = 5'd13;
      5'd15:   code_length_order = 5'd2;
      5'd16:   code_length_order = 5'd14;
      5'd17:   code_length_order = 5'd1;
      default: code_length_order = 5'd15;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  state_t       state;
  state_t       state_next;
  code_t        table_select;
  code_t        table_select_next;
  logic         final_block;
  logic         final_block_next;
  logic         fixed_block;
  logic         fixed_block_next;
  logic [15:0]  flow_tag;
  logic [7:0]   end_status;
  logic [7:0]   end_status_next;
  logic         header_seen;
  logic [7:0]   header_status_held;
  logic [15:0]  stored_remaining;
  logic [15:0]  stored_remaining_next;
  logic [8:0]   literal_codes;
  logic [8:0]   literal_codes_next;
  logic [8:0]   total_codes;
  logic [8:0]   total_codes_next;
  logic [4:0]   code_length_codes;
  logic [4:0]   code_length_codes_next;
  logic [4:0]   code_length_index;
  logic [4:0]   code_length_index_next;
  logic [2:0]   code_length_length [0:18];
  logic [3:0]   limit_step;
  logic [3:0]   limit_step_next;
  logic [16:0]  unit_a_total;
  logic [8:0]   unit_a_start;
  logic         unit_a_over;
  logic [16:0]  unit_b_total;
  logic [8:0]   unit_b_start;
  logic         unit_b_over;
  logic [8:0]   count_a [1:15];
  logic [8:0]   count_b [1:15];
  logic [15:0]  literal_limit [1:15];
  logic [8:0]   literal_base [1:15];
  logic [15:0]  distance_limit [1:15];
  logic [8:0]   distance_base_slot [1:15];
  logic [14:0]  code_next [1:15];
  logic [8:0]   pending_symbol [1:15];
  logic [8:0]   scatter_index;
  logic [8:0]   scatter_index_next;
  logic [63:0]  length_word;
  logic [8:0]   lengths_pointer;
  logic [63:0]  collector;
  logic [4:0]   collector_fill;
  logic         collector_full;
  logic [4:0]   collector_word;
  logic [3:0]   previous_length;
  logic [7:0]   repeat_count;
  logic [7:0]   repeat_count_next;
  logic [3:0]   repeat_value;
  logic [3:0]   repeat_value_next;
  logic [8:0]   copy_length;
  logic [8:0]   copy_length_next;
  logic [31:0]  emitted;
  logic         symbol_pending;
  logic [8:0]   symbol_slot;
  logic         deflate_end_next;

  // ---------------------------------------------------------------------------
  // Code length from the canonical limits
  // ---------------------------------------------------------------------------

  logic         use_distance_set;
  logic         use_distance_set_next;
  logic [15:0]  limit [1:15];
  logic [8:0]   slot_base [1:15];
  logic [14:0]  code_bits;
  logic [15:0]  below;
  logic [15:1]  length_hit;
  logic [3:0]   code_length;
  logic [8:0]   code_slot;
  logic         code_invalid;


  always_comb begin
    for (int length = 1; length <= 15; length++) begin
      limit[length]     = use_distance_set ? distance_limit[length] : literal_limit[length];
      slot_base[length] = use_distance_set ? distance_base_slot[length] : literal_base[length];
    end
  end

  // reverse the next 15 stream bits so the first one is the code's MSB
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      code_bits[14 - i] = bit_window[i];
    end
  end

  // compare against every limit and take the shortest length below it
  always_comb begin
    logic [8:0]  prefix;
    logic [8:0]  candidate;
    below[0]    = 1'b0;
    code_length = 4'd0;
    code_slot   = 9'd0;
    for (int length = 1; length <= 15; length++) begin
      below[length] = {1'b0, code_bits} < limit[length];
    end
    for (int length = 1; length <= 15; length++) begin
      length_hit[length] = below[length] & ~below[length - 1];
      prefix      = 9'(code_bits >> (15 - length));
      candidate   = prefix - slot_base[length];
      code_length = code_length | ({4{length_hit[length]}} & 4'(length));
      code_slot   = code_slot | ({9{length_hit[length]}} & candidate);
    end
    code_invalid = ~below[15];
  end

  // ---------------------------------------------------------------------------
  // Symbol table
  // ---------------------------------------------------------------------------

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_wdata;
  logic [63:0]  ram_rdata;

  pme_sram_256x64 u_symbol_table (
    .clk       (clk),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Symbol of the code decoded in the previous cycle
  // ---------------------------------------------------------------------------

  logic [20:0]  fixed_entry;
  logic [20:0]  entry;
  logic [1:0]   entry_kind;
  logic [3:0]   entry_extra;
  logic [14:0]  entry_value;
  logic [12:0]  extra_value;
  logic [15:0]  distance;
  logic         distance_ok;
  logic [8:0]   length_value;
  logic [7:0]   repeat_value_total;

  always_comb begin
    if (state == STATE_DISTANCE) begin
      fixed_entry = distance_entry(symbol_slot[4:0]);
    end else begin
      fixed_entry = literal_entry(fixed_literal_symbol(symbol_slot));
    end
    if (fixed_block && state != STATE_LENGTHS) begin
      entry = fixed_entry;
    end else if (symbol_slot[0]) begin
      entry = ram_rdata[52:32];
    end else begin
      entry = ram_rdata[20:0];
    end
  end

  assign entry_kind   = entry[20:19];
  assign entry_extra  = entry[18:15];
  assign entry_value  = entry[14:0];
  assign extra_value  = bit_window[12:0] & ~(13'h1fff << entry_extra);
  assign distance     = {1'b0, entry_value} + {3'b000, extra_value};
  assign distance_ok  = emitted >= {16'd0, distance};
  assign length_value = entry_value[8:0] + {4'd0, extra_value[4:0]};
  assign repeat_value_total = entry_value[7:0] + {1'b0, extra_value[6:0]};

  // ---------------------------------------------------------------------------
  // Canonical limits, one length a cycle
  // ---------------------------------------------------------------------------

  logic [8:0]   unit_a_count;
  logic [8:0]   unit_b_count;
  logic [8:0]   unit_a_region;
  logic [23:0]  unit_a_sum;
  logic [23:0]  unit_b_sum;
  logic [8:0]   unit_a_first;
  logic [8:0]   unit_b_first;
  logic [8:0]   unit_a_base;
  logic [8:0]   unit_b_base;
  logic         unit_a_over_next;
  logic         unit_b_over_next;
  logic         unit_a_complete;
  logic         unit_b_complete;
  logic         unit_b_single;

  // fetch the counts of the next step's length a cycle ahead
  always_ff @(posedge clk) begin
    logic [3:0] fetch;
    fetch = limits_start ? 4'd1 : limit_step + 4'd1;
    unit_a_count <= 9'd0;
    unit_b_count <= 9'd0;
    for (int length = 1; length <= 15; length++) begin
      if (fetch == 4'(length)) begin
        unit_a_count <= count_a[length];
        unit_b_count <= count_b[length];
        if (count_update && count_symbol == 4'(length)) begin
          if (count_to_b) begin
            unit_b_count <= count_sum;
          end else begin
            unit_a_count <= count_sum;
          end
        end
      end
    end
  end

  assign unit_a_region    = (table_select == CODE_LENGTHS) ? REGION_CODE_LENGTH : REGION_LITERAL;
  assign unit_a_sum       = {7'd0, unit_a_total} + ({15'd0, unit_a_count} << (4'd15 - limit_step));
  assign unit_b_sum       = {7'd0, unit_b_total} + ({15'd0, unit_b_count} << (4'd15 - limit_step));
  assign unit_a_first     = 9'(unit_a_total >> (4'd15 - limit_step));
  assign unit_b_first     = 9'(unit_b_total >> (4'd15 - limit_step));
  assign unit_a_base      = unit_a_first - unit_a_start - unit_a_region;
  assign unit_b_base      = unit_b_first - unit_b_start - REGION_DISTANCE;
  assign unit_a_over_next = unit_a_over | (unit_a_sum > 24'd32768);
  assign unit_b_over_next = unit_b_over | (unit_b_sum > 24'd32768);
  assign unit_a_complete  = !unit_a_over_next && unit_a_sum == 24'd32768;
  assign unit_b_complete  = !unit_b_over_next && unit_b_sum == 24'd32768;
  assign unit_b_single    = !unit_b_over_next && unit_b_sum == 24'd16384 && count_b[1] == 9'd1;

  // ---------------------------------------------------------------------------
  // Scatter of the symbols into canonical order
  // ---------------------------------------------------------------------------

  logic [3:0]   scatter_length;
  logic [8:0]   scatter_symbol;
  logic [14:0]  scatter_code;
  logic [15:0]  scatter_last_code;
  logic [8:0]   scatter_slot;
  logic         scatter_last;
  logic [20:0]  scatter_entry;
  logic [20:0]  scatter_pair_entry;
  logic [8:0]   scatter_slot_base;
  logic [8:0]   scatter_pending;

  always_comb begin
    scatter_length = length_word[{scatter_index[3:0], 2'b00} +: 4];
    if (table_select == CODE_LENGTHS) begin
      scatter_length = 4'd0;
      for (int symbol = 0; symbol < 19; symbol++) begin
        if (scatter_index[4:0] == 5'(symbol)) begin
          scatter_length = {1'b0, code_length_length[symbol]};
        end
      end
    end
    if (table_select == CODE_DISTANCE) begin
      scatter_symbol = scatter_index - literal_codes;
    end else begin
      scatter_symbol = scatter_index;
    end
    scatter_code      = 15'd0;
    scatter_last_code = 16'd0;
    scatter_slot_base = 9'd0;
    scatter_pending   = 9'd0;
    for (int length = 1; length <= 15; length++) begin
      if (scatter_length == 4'(length)) begin
        scatter_code      = code_next[length];
        scatter_last_code = limit[length] >> (15 - length);
        scatter_slot_base = slot_base[length];
        scatter_pending   = pending_symbol[length];
      end
    end
    scatter_slot       = scatter_code[8:0] - scatter_slot_base;
    scatter_pair_entry = table_entry(table_select, scatter_pending);
    scatter_last  = {1'b0, scatter_code} + 16'd1 == scatter_last_code;
    scatter_entry = table_entry(table_select, scatter_symbol);
  end

  // ---------------------------------------------------------------------------
  // Code-length writer, sixteen lengths to a table word
  // ---------------------------------------------------------------------------

  logic         writer_enable;
  logic [3:0]   writer_value;
  logic [4:0]   writer_amount;
  logic [4:0]   collector_fill_base;
  logic [4:0]   collector_room;
  logic [8:0]   literal_room;
  logic [4:0]   repeat_amount;
  logic         writer_literal;

  assign collector_fill_base = collector_full ? 5'd0 : collector_fill;
  assign collector_room      = 5'd16 - collector_fill_base;
  assign writer_literal      = literal_room != 9'd0;

  always_comb begin
    repeat_amount = (repeat_count < {3'd0, collector_room}) ? repeat_count[4:0] : collector_room;
    if (writer_literal && {4'd0, repeat_amount} > literal_room) begin
      repeat_amount = literal_room[4:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Token queue
  // ---------------------------------------------------------------------------

  token_kind_t  queue_kind [0:TOKEN_DEPTH-1];
  logic [3:0]   queue_count [0:TOKEN_DEPTH-1];
  logic [63:0]  queue_data [0:TOKEN_DEPTH-1];
  logic [TOKEN_DEPTH-1:0] queue_valid;
  logic [1:0]   queue_used;
  logic         queue_pop;
  logic         token_space;
  logic         push;
  token_kind_t  push_kind;
  logic [3:0]   push_count;
  logic [63:0]  push_data;

  assign queue_used  = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
  assign queue_pop   = queue_valid[0] & tok_ready;

  // Leave room for the symbol in flight, which is pushed without a check.
  assign token_space = ({1'b0, queue_used} + {2'b00, symbol_pending}) <= 3'(TOKEN_DEPTH - 1);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic         enough_for_code;
  logic [7:0]   stream_status;
  logic [4:0]   bytes_available;
  logic [3:0]   stored_bytes;
  logic         read_issue;
  logic         decode_state;
  logic         fixed_load;
  logic         literal_set_load;
  logic         distance_set_load;
  logic         counts_clear_a;
  logic         counts_clear_b;
  logic         code_length_clear;
  logic         code_length_write;
  logic         count_increment;
  logic         count_to_b;
  logic [3:0]   count_symbol;
  logic [4:0]   count_amount;
  logic         scatter_init;
  logic         scatter_write;
  logic         scatter_hold;
  logic         limits_start;
  logic         lengths_start;
  logic         done_pulse;
  logic [6:0]   consume;
  logic         lengths_last;

  assign enough_for_code = (bit_count >= 8'd32) | stream_last;
  assign stream_status   = stream_bad_keep ? STATUS_BAD_KEEP : STATUS_TRUNCATED;
  assign bytes_available = bit_count[7:3];
  assign decode_state    = (state == STATE_LITERAL) || (state == STATE_DISTANCE) || (state == STATE_LENGTHS);
  assign lengths_last    = lengths_pointer + 9'd1 == total_codes;

  always_comb begin
    logic [15:0] stored_limit;
    stored_limit = (bytes_available < 5'd8) ? {11'd0, bytes_available} : 16'd8;
    stored_bytes = (stored_remaining < stored_limit) ? stored_remaining[3:0] : stored_limit[3:0];
  end

  function automatic logic short_of(input logic [6:0] amount, input logic [7:0] available,
                                    input logic last);
    short_of = last && ({1'b0, amount} > available);
  endfunction

  always_comb begin
    logic decode_allowed;

    state_next             = state;
    table_select_next      = table_select;
    final_block_next       = final_block;
    fixed_block_next       = fixed_block;
    end_status_next        = end_status;
    stored_remaining_next  = stored_remaining;
    literal_codes_next     = literal_codes;
    total_codes_next       = total_codes;
    code_length_codes_next = code_length_codes;
    code_length_index_next = code_length_index;
    limit_step_next        = limit_step;
    scatter_index_next     = scatter_index;
    repeat_count_next      = repeat_count;
    repeat_value_next      = repeat_value;
    copy_length_next       = copy_length;
    deflate_end_next       = 1'b0;

    consume            = 7'd0;
    read_issue         = 1'b0;
    push               = 1'b0;
    push_kind          = TOKEN_LITERALS;
    push_count         = 4'd0;
    push_data          = 64'd0;
    fixed_load         = 1'b0;
    literal_set_load   = 1'b0;
    distance_set_load  = 1'b0;
    counts_clear_a     = 1'b0;
    counts_clear_b     = 1'b0;
    code_length_clear  = 1'b0;
    code_length_write  = 1'b0;
    count_increment    = 1'b0;
    writer_enable      = 1'b0;
    writer_value       = 4'd0;
    writer_amount      = 5'd0;
    scatter_init       = 1'b0;
    scatter_write      = 1'b0;
    scatter_hold       = 1'b0;
    limits_start       = 1'b0;
    lengths_start      = 1'b0;
    done_pulse         = 1'b0;
    decode_allowed     = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (body_begin) begin
          state_next = STATE_START;
        end
      end

      STATE_START: begin
        if (token_space) begin
          push       = 1'b1;
          push_kind  = TOKEN_START;
          push_data  = {48'd0, flow_tag};
          state_next = STATE_HEADER;
        end
      end

      STATE_HEADER: begin
        if (header_seen) begin
          if (header_status_held == STATUS_OK) begin
            state_next = STATE_BLOCK;
          end else begin
            end_status_next = header_status_held;
            state_next      = STATE_END;
          end
        end
      end

      // block header
      STATE_BLOCK: begin
        if (bit_count >= 8'd3 || stream_last) begin
          consume          = 7'd3;
          final_block_next = bit_window[0];
          if (short_of(7'd3, bit_count, stream_last)) begin
            end_status_next = stream_status;
            state_next      = STATE_END;
          end else begin
            case (bit_window[2:1])
              2'd0: begin
                state_next = STATE_STORED_ALIGN;
              end
              2'd1: begin
                fixed_block_next  = 1'b1;
                fixed_load        = 1'b1;
                table_select_next = CODE_LITERAL;
                state_next        = STATE_LITERAL;
              end
              2'd2: begin
                fixed_block_next = 1'b0;
                state_next       = STATE_DYNAMIC;
              end
              default: begin
                end_status_next = STATUS_BAD_BLOCK;
                state_next      = STATE_END;
              end
            endcase
          end
        end
      end

      // stored block
      STATE_STORED_ALIGN: begin
        consume    = {4'd0, bit_count[2:0]};
        state_next = STATE_STORED_LENGTH;
      end

      STATE_STORED_LENGTH: begin
        if (bit_count >= 8'd32 || stream_last) begin
          consume               = 7'd32;
          stored_remaining_next = bit_window[15:0];
          if (short_of(7'd32, bit_count, stream_last)) begin
            end_status_next = stream_status;
            state_next      = STATE_END;
          end else if (bit_window[15:0] != ~bit_window[31:16]) begin
            end_status_next = STATUS_BAD_STORED;
            state_next      = STATE_END;
          end else if (bit_window[15:0] == 16'd0) begin
            deflate_end_next = final_block;
            state_next       = final_block ? STATE_TRAILER : STATE_BLOCK;
          end else begin
            state_next = STATE_STORED_DATA;
          end
        end
      end

      STATE_STORED_DATA: begin
        if (stored_bytes != 4'd0) begin
          if (token_space) begin
            push                  = 1'b1;
            push_kind             = TOKEN_LITERALS;
            push_count            = stored_bytes;
            push_data             = bit_window;
            consume               = {stored_bytes, 3'b000};
            stored_remaining_next = stored_remaining - {12'd0, stored_bytes};
            if (stored_remaining == {12'd0, stored_bytes}) begin
              deflate_end_next = final_block;
              state_next       = final_block ? STATE_TRAILER : STATE_BLOCK;
            end
          end
        end else if (stream_last) begin
          end_status_next = stream_status;
          state_next      = STATE_END;
        end
      end

      // dynamic block header
      STATE_DYNAMIC: begin
        if (bit_count >= 8'd14 || stream_last) begin
          consume                = 7'd14;
          literal_codes_next     = {4'd0, bit_window[4:0]} + 9'd257;
          total_codes_next       = {4'd0, bit_window[4:0]} + {4'd0, bit_window[9:5]} + 9'd258;
          code_length_codes_next = {1'b0, bit_window[13:10]} + 5'd4;
          code_length_index_next = 5'd0;
          code_length_clear      = 1'b1;
          counts_clear_a         = 1'b1;
          if (short_of(7'd14, bit_count, stream_last)) begin
            end_status_next = stream_status;
            state_next      = STATE_END;
          end else begin
            state_next = STATE_CODE_LENGTH_CODES;
          end
        end
      end

      STATE_CODE_LENGTH_CODES: begin
        if (bit_count >= 8'd3 || stream_last) begin
          consume = 7'd3;
          if (short_of(7'd3, bit_count, stream_last)) begin
            end_status_next = stream_status;
            state_next      = STATE_END;
          end else begin
            code_length_write      = 1'b1;
            count_increment        = bit_window[2:0] != 3'd0;
            code_length_index_next = code_length_index + 5'd1;
            if (code_length_index + 5'd1 == code_length_codes) begin
              table_select_next = CODE_LENGTHS;
              limits_start      = 1'b1;
              state_next        = STATE_LIMITS;
            end
          end
        end
      end

      // canonical limits of one or two codes
      STATE_LIMITS: begin
        literal_set_load  = 1'b1;
        distance_set_load = table_select != CODE_LENGTHS;
        limit_step_next   = limit_step + 4'd1;
        if (limit_step == 4'd15) begin
          if (!unit_a_complete ||
              (table_select != CODE_LENGTHS && !unit_b_complete && !unit_b_single)) begin
            end_status_next = STATUS_BAD_CODE;
            state_next      = STATE_END;
          end else begin
            table_select_next  = (table_select == CODE_LENGTHS) ? CODE_LENGTHS : CODE_LITERAL;
            scatter_index_next = 9'd0;
            state_next         = STATE_SCATTER_INIT;
          end
        end
      end

      STATE_SCATTER_INIT: begin
        scatter_init = 1'b1;
        if (table_select == CODE_LENGTHS || scatter_index[3:0] != 4'd0) begin
          state_next = STATE_SCATTER_RUN;
        end else begin
          state_next = STATE_SCATTER_FETCH;
        end
      end

      STATE_SCATTER_FETCH: begin
        state_next = STATE_SCATTER_LOAD;
      end

      STATE_SCATTER_LOAD: begin
        state_next = STATE_SCATTER_RUN;
      end

      STATE_SCATTER_RUN: begin
        if (scatter_length != 4'd0) begin
          if (scatter_slot[0] || scatter_last) begin
            scatter_write = 1'b1;
          end else begin
            scatter_hold = 1'b1;
          end
        end
        scatter_index_next = scatter_index + 9'd1;
        if (table_select == CODE_LENGTHS) begin
          if (scatter_index == 9'd18) begin
            lengths_start = 1'b1;
            counts_clear_a = 1'b1;
            counts_clear_b = 1'b1;
            state_next    = STATE_LENGTHS;
          end
        end else if (table_select == CODE_LITERAL && scatter_index + 9'd1 == literal_codes) begin
          table_select_next = CODE_DISTANCE;
          state_next        = STATE_SCATTER_INIT;
        end else if (table_select == CODE_DISTANCE && scatter_index + 9'd1 == total_codes) begin
          table_select_next = CODE_LITERAL;
          state_next        = STATE_LITERAL;
        end else if (scatter_index[3:0] == 4'd15) begin
          state_next = STATE_SCATTER_FETCH;
        end
      end

      // code lengths of the literal/length and distance codes
      STATE_LENGTHS: begin
        if (symbol_pending) begin
          case (entry_kind)
            KIND_LITERAL: begin
              writer_enable  = 1'b1;
              writer_value   = entry_value[3:0];
              writer_amount  = 5'd1;
              decode_allowed = !lengths_last;
              if (lengths_last) begin
                state_next = STATE_FLUSH;
              end
            end
            KIND_REPEAT_PREVIOUS: begin
              consume           = {3'd0, entry_extra};
              repeat_count_next = repeat_value_total;
              repeat_value_next = previous_length;
              if (lengths_pointer == 9'd0) begin
                end_status_next = STATUS_BAD_CODE;
                state_next      = STATE_END;
              end else if (short_of({3'd0, entry_extra}, bit_count, stream_last)) begin
                end_status_next = stream_status;
                state_next      = STATE_END;
              end else begin
                state_next = STATE_REPEAT;
              end
            end
            default: begin
              consume           = {3'd0, entry_extra};
              repeat_count_next = repeat_value_total;
              repeat_value_next = 4'd0;
              if (short_of({3'd0, entry_extra}, bit_count, stream_last)) begin
                end_status_next = stream_status;
                state_next      = STATE_END;
              end else begin
                state_next = STATE_REPEAT;
              end
            end
          endcase
        end else begin
          decode_allowed = 1'b1;
        end
        if (decode_allowed && enough_for_code && !collector_full) begin
          if (code_invalid) begin
            end_status_next = STATUS_BAD_CODE;
            state_next      = STATE_END;
          end else begin
            consume = {3'd0, code_length};
            if (short_of({3'd0, code_length}, bit_count, stream_last)) begin
              end_status_next = stream_status;
              state_next      = STATE_END;
            end else begin
              read_issue = 1'b1;
            end
          end
        end
      end

      STATE_REPEAT: begin
        if ({1'b0, lengths_pointer} + {2'd0, repeat_count} > {1'b0, total_codes}) begin
          end_status_next = STATUS_BAD_CODE;
          state_next      = STATE_END;
        end else begin
          writer_enable     = 1'b1;
          writer_value      = repeat_value;
          writer_amount     = repeat_amount;
          repeat_count_next = repeat_count - {3'd0, repeat_amount};
          if (repeat_count == {3'd0, repeat_amount}) begin
            if (lengths_pointer + {4'd0, repeat_amount} == total_codes) begin
              state_next = STATE_FLUSH;
            end else begin
              state_next = STATE_LENGTHS;
            end
          end
        end
      end

      STATE_FLUSH: begin
        table_select_next = CODE_LITERAL;
        limits_start      = 1'b1;
        state_next        = STATE_LIMITS;
      end

      // literal/length codes
      STATE_LITERAL: begin
        if (symbol_pending) begin
          case (entry_kind)
            KIND_LITERAL: begin
              push           = 1'b1;
              push_kind      = TOKEN_LITERALS;
              push_count     = 4'd1;
              push_data      = {56'd0, entry_value[7:0]};
              decode_allowed = 1'b1;
            end
            KIND_LENGTH: begin
              consume          = {3'd0, entry_extra};
              copy_length_next = length_value;
              if (short_of({3'd0, entry_extra}, bit_count, stream_last)) begin
                end_status_next = stream_status;
                state_next      = STATE_END;
              end else begin
                state_next = STATE_DISTANCE;
              end
            end
            KIND_END: begin
              deflate_end_next = final_block;
              state_next       = final_block ? STATE_TRAILER : STATE_BLOCK;
            end
            default: begin
              end_status_next = STATUS_BAD_CODE;
              state_next      = STATE_END;
            end
          endcase
        end else begin
          decode_allowed = 1'b1;
        end
        if (decode_allowed && enough_for_code && token_space) begin
          if (code_invalid) begin
            end_status_next = STATUS_BAD_CODE;
            state_next      = STATE_END;
          end else begin
            consume = {3'd0, code_length};
            if (short_of({3'd0, code_length}, bit_count, stream_last)) begin
              end_status_next = stream_status;
              state_next      = STATE_END;
            end else begin
              read_issue = 1'b1;
            end
          end
        end
      end

      // distance codes
      STATE_DISTANCE: begin
        if (symbol_pending) begin
          consume = {3'd0, entry_extra};
          if (entry_kind == KIND_INVALID) begin
            consume         = 7'd0;
            end_status_next = STATUS_BAD_CODE;
            state_next      = STATE_END;
          end else if (short_of({3'd0, entry_extra}, bit_count, stream_last)) begin
            end_status_next = stream_status;
            state_next      = STATE_END;
          end else if (!distance_ok) begin
            end_status_next = STATUS_BAD_DISTANCE;
            state_next      = STATE_END;
          end else begin
            push       = 1'b1;
            push_kind  = TOKEN_COPY;
            push_data  = {32'd0, distance, 7'd0, copy_length};
            state_next = STATE_LITERAL;
          end
        end else if (enough_for_code && token_space) begin
          if (code_invalid) begin
            end_status_next = STATUS_BAD_CODE;
            state_next      = STATE_END;
          end else begin
            consume = {3'd0, code_length};
            if (short_of({3'd0, code_length}, bit_count, stream_last)) begin
              end_status_next = stream_status;
              state_next      = STATE_END;
            end else begin
              read_issue = 1'b1;
            end
          end
        end
      end

      STATE_TRAILER: begin
        if (trailer_done) begin
          end_status_next = trailer_status;
          state_next      = STATE_END;
        end
      end

      STATE_END: begin
        if (token_space) begin
          push       = 1'b1;
          push_kind  = TOKEN_END;
          push_data  = {56'd0, end_status};
          done_pulse = 1'b1;
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign bit_consume = consume;

  // select the distance set a cycle early, off the code-length path
  assign use_distance_set_next = (state_next == STATE_DISTANCE) || (table_select_next == CODE_DISTANCE);

  // ---------------------------------------------------------------------------
  // Table port
  // ---------------------------------------------------------------------------

  // Decode states read every cycle; the symbol is used only after a real decode.
  always_comb begin
    ram_ce    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = code_slot[8:1];
    ram_wdata = collector;
    if ((state == STATE_LENGTHS || state == STATE_REPEAT || state == STATE_FLUSH) && collector_full) begin
      ram_ce   = 1'b1;
      ram_we   = 1'b1;
      ram_addr = LENGTH_WORD_BASE + {3'd0, collector_word};
    end else if (state == STATE_FLUSH) begin
      ram_ce   = collector_fill != 5'd0;
      ram_we   = 1'b1;
      ram_addr = LENGTH_WORD_BASE + {3'd0, collector_word};
    end else if (decode_state) begin
      ram_ce = 1'b1;
    end else if (state == STATE_SCATTER_FETCH) begin
      ram_ce   = 1'b1;
      ram_addr = LENGTH_WORD_BASE + {3'd0, scatter_index[8:4]};
    end else if (state == STATE_SCATTER_RUN) begin
      ram_ce   = scatter_write;
      ram_we   = 1'b1;
      ram_addr = scatter_slot[8:1];
      if (scatter_slot[0]) begin
        ram_wdata = {11'd0, scatter_entry, 11'd0, scatter_pair_entry};
      end else begin
        ram_wdata = {43'd0, scatter_entry};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= STATE_IDLE;
      table_select      <= CODE_LITERAL;
      final_block       <= 1'b0;
      fixed_block       <= 1'b0;
      flow_tag          <= 16'd0;
      end_status        <= STATUS_OK;
      header_seen       <= 1'b0;
      header_status_held <= STATUS_OK;
      stored_remaining  <= 16'd0;
      literal_codes     <= 9'd0;
      total_codes       <= 9'd0;
      code_length_codes <= 5'd0;
      code_length_index <= 5'd0;
      limit_step        <= 4'd1;
      scatter_index     <= 9'd0;
      repeat_count      <= 8'd0;
      repeat_value      <= 4'd0;
      copy_length       <= 9'd0;
      emitted           <= 32'd0;
      symbol_pending    <= 1'b0;
      symbol_slot       <= 9'd0;
      use_distance_set  <= 1'b0;
      deflate_end       <= 1'b0;
      decode_done       <= 1'b0;
    end else begin
      state             <= state_next;
      table_select      <= table_select_next;
      final_block       <= final_block_next;
      fixed_block       <= fixed_block_next;
      end_status        <= end_status_next;
      stored_remaining  <= stored_remaining_next;
      literal_codes     <= literal_codes_next;
      total_codes       <= total_codes_next;
      code_length_codes <= code_length_codes_next;
      code_length_index <= code_length_index_next;
      limit_step        <= limits_start ? 4'd1 : limit_step_next;
      scatter_index     <= scatter_index_next;
      repeat_count      <= repeat_count_next;
      repeat_value      <= repeat_value_next;
      copy_length       <= copy_length_next;
      symbol_pending    <= read_issue;
      symbol_slot       <= code_slot;
      use_distance_set  <= use_distance_set_next;
      deflate_end       <= deflate_end_next;
      decode_done       <= done_pulse;

      // take the flow tag and the header result of a new body
      if (state == STATE_IDLE && body_begin) begin
        flow_tag    <= body_begin_flow_tag;
        header_seen <= 1'b0;
      end else if (header_done) begin
        header_seen        <= 1'b1;
        header_status_held <= header_status;
      end

      // Count the bytes handed on. A copy is counted before its checks, which
      // is harmless because a failed check ends the body.
      if (state == STATE_IDLE) begin
        emitted <= 32'd0;
      end else if (push && push_kind == TOKEN_LITERALS) begin
        emitted <= emitted + {28'd0, push_count};
      end else if (state == STATE_DISTANCE && symbol_pending) begin
        emitted <= emitted + {23'd0, copy_length};
      end
    end
  end

  assign deflate_length = emitted;
  assign busy = (state != STATE_IDLE) | queue_valid[0];

  // ---------------------------------------------------------------------------
  // Code-length code lengths and counts
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < 19; symbol++) begin
      if (code_length_clear) begin
        code_length_length[symbol] <= 3'd0;
      end else if (code_length_write && code_length_order(code_length_index) == 5'(symbol)) begin
        code_length_length[symbol] <= bit_window[2:0];
      end
    end
  end

  // select the counter once and add to it
  always_comb begin
    if (writer_enable) begin
      count_symbol = writer_value;
      count_amount = writer_amount;
      count_to_b   = !writer_literal;
    end else begin
      count_symbol = {1'b0, bit_window[2:0]};
      count_amount = 5'd1;
      count_to_b   = 1'b0;
    end
  end

  logic [8:0] count_sum;
  logic       count_update;

  assign count_update = count_increment || (writer_enable && writer_value != 4'd0);
  always_comb begin
    logic [8:0] count_old;
    count_old = 9'd0;
    for (int length = 1; length <= 15; length++) begin
      if (count_symbol == 4'(length)) begin
        count_old = count_to_b ? count_b[length] : count_a[length];
      end
    end
    count_sum = count_old + {4'd0, count_amount};
  end

  always_ff @(posedge clk) begin
    for (int length = 1; length <= 15; length++) begin
      if (counts_clear_a) begin
        count_a[length] <= 9'd0;
      end else if (count_update && !count_to_b && count_symbol == 4'(length)) begin
        count_a[length] <= count_sum;
      end
      if (counts_clear_b) begin
        count_b[length] <= 9'd0;
      end else if (count_update && count_to_b && count_symbol == 4'(length)) begin
        count_b[length] <= count_sum;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Limit units
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (limits_start) begin
      unit_a_total <= 17'd0;
      unit_a_start <= 9'd0;
      unit_a_over  <= 1'b0;
      unit_b_total <= 17'd0;
      unit_b_start <= 9'd0;
      unit_b_over  <= 1'b0;
    end else if (state == STATE_LIMITS) begin
      unit_a_total <= unit_a_sum[16:0];
      unit_a_start <= unit_a_start + unit_a_count + {8'd0, unit_a_count[0]};
      unit_a_over  <= unit_a_over_next;
      unit_b_total <= unit_b_sum[16:0];
      unit_b_start <= unit_b_start + unit_b_count + {8'd0, unit_b_count[0]};
      unit_b_over  <= unit_b_over_next;
    end
  end

  // Each length has its own gated limit and base. Bits below a limit's
  // length are forced to zero so that they fold away.
  for (genvar length = 1; length <= 15; length++) begin : g_limit_sets
    localparam logic [15:0] LIMIT_MASK = 16'hffff << (15 - length);

    logic literal_load;
    logic distance_load;
    logic literal_clk;
    logic distance_clk;

    assign literal_load  = fixed_load | (literal_set_load && limit_step == 4'(length));
    assign distance_load = fixed_load | (distance_set_load && limit_step == 4'(length));

    pme_clock_gate u_literal_gate (
      .clk         (clk),
      .enable      (literal_load),
      .test_enable (test_enable),
      .gated_clk   (literal_clk)
    );

    pme_clock_gate u_distance_gate (
      .clk         (clk),
      .enable      (distance_load),
      .test_enable (test_enable),
      .gated_clk   (distance_clk)
    );

    logic [15:0] literal_limit_q;
    logic [8:0]  literal_base_q;
    logic [15:0] distance_limit_q;
    logic [8:0]  distance_base_q;

    always_ff @(posedge literal_clk) begin
      if (fixed_load) begin
        literal_limit_q <= fixed_literal_limit(length) & LIMIT_MASK;
        literal_base_q  <= fixed_literal_base(length);
      end else begin
        literal_limit_q <= unit_a_sum[15:0] & LIMIT_MASK;
        literal_base_q  <= unit_a_base;
      end
    end

    always_ff @(posedge distance_clk) begin
      if (fixed_load) begin
        distance_limit_q <= (length < 5 ? 16'd0 : 16'd32768) & LIMIT_MASK;
        distance_base_q  <= (length == 5) ? FIXED_DISTANCE_BASE : 9'd0;
      end else begin
        distance_limit_q <= unit_b_sum[15:0] & LIMIT_MASK;
        distance_base_q  <= unit_b_base;
      end
    end

    assign literal_limit[length]      = literal_limit_q;
    assign literal_base[length]       = literal_base_q;
    assign distance_limit[length]     = distance_limit_q;
    assign distance_base_slot[length] = distance_base_q;
  end

  // ---------------------------------------------------------------------------
  // Scatter state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int length = 1; length <= 15; length++) begin
      if (scatter_init) begin
        if (length == 1) begin
          code_next[length] <= 15'd0;
        end else begin
          code_next[length] <= 15'(limit[length - 1] >> (15 - length)) & 15'((1 << length) - 1);
        end
      end else if (state == STATE_SCATTER_RUN && scatter_length == 4'(length)) begin
        code_next[length] <= (scatter_code + 15'd1) & 15'((1 << length) - 1);
      end
      if (scatter_hold && scatter_length == 4'(length)) begin
        pending_symbol[length] <= scatter_symbol;
      end
    end
  end

  logic length_word_clk;

  pme_clock_gate u_length_word_gate (
    .clk         (clk),
    .enable      (state == STATE_SCATTER_LOAD),
    .test_enable (test_enable),
    .gated_clk   (length_word_clk)
  );

  always_ff @(posedge length_word_clk) begin
    length_word <= ram_rdata;
  end

  // ---------------------------------------------------------------------------
  // Code-length writer registers
  // ---------------------------------------------------------------------------

  logic       collector_clk;
  logic [4:0] collector_end;

  assign collector_end = collector_fill_base + writer_amount;

  pme_clock_gate u_collector_gate (
    .clk         (clk),
    .enable      (writer_enable),
    .test_enable (test_enable),
    .gated_clk   (collector_clk)
  );

  always_ff @(posedge collector_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (5'(i) >= collector_fill_base && 5'(i) < collector_end) begin
        collector[4 * i +: 4] <= writer_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lengths_pointer <= 9'd0;
      literal_room    <= 9'd0;
      collector_fill  <= 5'd0;
      collector_full  <= 1'b0;
      collector_word  <= 5'd0;
      previous_length <= 4'd0;
    end else if (lengths_start) begin
      lengths_pointer <= 9'd0;
      literal_room    <= literal_codes;
      collector_fill  <= 5'd0;
      collector_full  <= 1'b0;
      collector_word  <= 5'd0;
      previous_length <= 4'd0;
    end else if (writer_enable) begin
      lengths_pointer <= lengths_pointer + {4'd0, writer_amount};
      literal_room    <= writer_literal ? literal_room - {4'd0, writer_amount} : 9'd0;
      collector_fill  <= collector_end;
      collector_full  <= collector_end == 5'd16;
      collector_word  <= collector_word + {4'd0, collector_full};
      previous_length <= writer_value;
    end else if (collector_full) begin
      collector_fill <= 5'd0;
      collector_full <= 1'b0;
      collector_word <= collector_word + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Token queue registers
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < TOKEN_DEPTH; i++) begin : g_queue
    logic        write_here;
    logic        load;
    logic        entry_clk;
    token_kind_t next_kind;
    logic [3:0]  next_count;
    logic [63:0] next_data;
    logic        next_valid;

    assign write_here = push && (2'(i) == queue_used - 2'(queue_pop));
    assign load       = write_here | queue_pop;

    if (i < TOKEN_DEPTH - 1) begin : g_shift
      assign next_kind  = write_here ? push_kind : queue_kind[i + 1];
      assign next_count = write_here ? push_count : queue_count[i + 1];
      assign next_data  = write_here ? push_data : queue_data[i + 1];
      assign next_valid = write_here | (queue_pop ? queue_valid[i + 1] : queue_valid[i]);
    end else begin : g_last
      assign next_kind  = push_kind;
      assign next_count = push_count;
      assign next_data  = push_data;
      assign next_valid = write_here | (queue_valid[i] & ~queue_pop);
    end

    pme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    token_kind_t kind_q;
    logic [3:0]  count_q;
    logic [63:0] data_q;

    always_ff @(posedge entry_clk) begin
      kind_q  <= next_kind;
      count_q <= next_count;
      data_q  <= next_data;
    end

    assign queue_kind[i]  = kind_q;
    assign queue_count[i] = count_q;
    assign queue_data[i]  = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[i] <= 1'b0;
      end else begin
        queue_valid[i] <= next_valid;
      end
    end
  end

  assign tok_valid    = queue_valid[0];
  assign tok_kind     = queue_kind[0];
  assign tok_data     = queue_data[0];
  assign tok_count    = queue_count[0];
  assign tok_length   = queue_data[0][8:0];
  assign tok_distance = queue_data[0][31:16];

endmodule
