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

  // Nonzero code lengths are kept in words 176 and up, four runs to a word.
  // 316 lengths need at most 79 words, which end below the top of the table.
  localparam logic [7:0] LIST_WORD_BASE        = 8'd176;

  // The fixed distance code is given slots 320 to 351, so that the low five bits
  // of a slot are the symbol and no table read is needed.
  localparam logic [8:0] FIXED_DISTANCE_BASE   = 9'd192;

  localparam int TOKEN_DEPTH = 3;

  // entry kinds
  localparam logic [1:0] KIND_LITERAL         = 2'd0;
  localparam logic [1:0] KIND_LENGTH          = 2'd1;
  localparam logic [1:0] KIND_END             = 2'd2;
  localparam logic [1:0] KIND_INVALID         = 2'd3;

  typedef enum logic {
    CODE_LITERAL,
    CODE_DISTANCE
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
    STATE_CODE_LENGTH_COUNT,
    STATE_CODE_LENGTH_BASE,
    STATE_CODE_LENGTH_ASSIGN,
    STATE_LENGTHS,
    STATE_FLUSH,
    STATE_LIMITS,
    STATE_SCATTER_INIT,
    STATE_SCATTER_RUN,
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

  function automatic logic [20:0] table_entry(input code_t code, input logic [8:0] symbol);
    if (code == CODE_DISTANCE) begin
      table_entry = distance_entry(symbol[4:0]);
    end else begin
      table_entry = literal_entry(symbol);
    end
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

  // locate each code-length length in the stream
  function automatic logic [4:0] code_length_position(input int symbol);
    case (symbol)
      0:       code_length_position = 5'd3;
      1:       code_length_position = 5'd17;
      2:       code_length_position = 5'd15;
      3:       code_length_position = 5'd13;
      4:       code_length_position = 5'd11;
      5:       code_length_position = 5'd9;
      6:       code_length_position = 5'd7;
      7:       code_length_position = 5'd5;
      8:       code_length_position = 5'd4;
      9:       code_length_position = 5'd6;
      10:      code_length_position = 5'd8;
      11:      code_length_position = 5'd10;
      12:      code_length_position = 5'd12;
      13:      code_length_position = 5'd14;
      14:      code_length_position = 5'd16;
      15:      code_length_position = 5'd18;
      16:      code_length_position = 5'd0;
      17:      code_length_position = 5'd1;
      default: code_length_position = 5'd2;
    endcase
  endfunction

  // count extra bits of a code-length symbol
  function automatic logic [2:0] code_length_extra(input int symbol);
    case (symbol)
      16:      code_length_extra = 3'd2;
      17:      code_length_extra = 3'd3;
      18:      code_length_extra = 3'd7;
      default: code_length_extra = 3'd0;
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
  logic [4:0]   code_length_codes;
  logic [4:0]   code_length_codes_next;
  logic [8:0]   copy_length;
  logic [8:0]   copy_length_next;
  logic [31:0]  emitted;
  logic         symbol_pending;
  logic [8:0]   symbol_slot;
  logic         deflate_end_next;
  logic         fixed_load;
  logic         limits_clear;
  logic         bases_load;
  logic         length_write;

  // ---------------------------------------------------------------------------
  // Code length from the canonical limits
  // ---------------------------------------------------------------------------

  logic         use_distance_set;
  logic         use_distance_set_next;
  logic [15:0]  literal_limit [1:15];
  logic [8:0]   literal_base [1:15];
  logic [15:0]  distance_limit [1:15];
  logic [8:0]   distance_base_slot [1:15];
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

  always_comb begin
    if (state == STATE_DISTANCE) begin
      fixed_entry = distance_entry(symbol_slot[4:0]);
    end else begin
      fixed_entry = literal_entry(fixed_literal_symbol(symbol_slot));
    end
    if (fixed_block) begin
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

  // ---------------------------------------------------------------------------
  // Code-length code, decoded from flip-flops
  // ---------------------------------------------------------------------------

  logic [2:0]   cl_length [0:18];
  logic [4:0]   cl_count [1:7];
  logic [17:0]  cl_same [1:18];
  logic [4:0]   cl_rank [0:18];
  logic [6:0]   cl_first [1:7];
  logic [10:0]  cl_total;
  logic [6:0]   cl_code [0:18];
  logic [3:0]   cl_consume [0:18];
  logic         cl_load;

  // take every code-length code length in one cycle
  logic         cl_length_clk;

  pme_clock_gate u_cl_length_gate (
    .clk         (clk),
    .enable      (cl_load),
    .test_enable (test_enable),
    .gated_clk   (cl_length_clk)
  );

  always_ff @(posedge cl_length_clk) begin
    for (int symbol = 0; symbol < 19; symbol++) begin
      if (code_length_position(symbol) < code_length_codes) begin
        cl_length[symbol] <= bit_window[3 * code_length_position(symbol) +: 3];
      end else begin
        cl_length[symbol] <= 3'd0;
      end
    end
  end

  // Build the canonical codes in three steps. Each step reads the registers
  // of the one before, so all three run on the same enable.
  logic         cl_setup;
  logic         cl_setup_clk;

  assign cl_setup = (state == STATE_CODE_LENGTH_COUNT) || (state == STATE_CODE_LENGTH_BASE) ||
                    (state == STATE_CODE_LENGTH_ASSIGN);

  pme_clock_gate u_cl_setup_gate (
    .clk         (clk),
    .enable      (cl_setup),
    .test_enable (test_enable),
    .gated_clk   (cl_setup_clk)
  );

  always_ff @(posedge cl_setup_clk) begin
    logic [4:0]  tally;
    logic [10:0] total;

    // count each length
    for (int length = 1; length <= 7; length++) begin
      tally = 5'd0;
      for (int symbol = 0; symbol < 19; symbol++) begin
        tally = tally + 5'(cl_length[symbol] == 3'(length));
      end
      cl_count[length] <= tally;
    end

    // rank each symbol among its length
    for (int symbol = 1; symbol < 19; symbol++) begin
      tally = 5'd0;
      for (int other = 0; other < symbol; other++) begin
        cl_same[symbol][other] <= cl_length[other] == cl_length[symbol];
        tally = tally + 5'(cl_same[symbol][other]);
      end
      cl_rank[symbol] <= tally;
    end
    cl_rank[0] <= 5'd0;

    // left-align each first code in seven bits
    total = 11'd0;
    for (int length = 1; length <= 7; length++) begin
      cl_first[length] <= total[6:0];
      total = total + ({6'd0, cl_count[length]} << (7 - length));
    end
    cl_total <= total;

    // assign each symbol its code and width
    for (int symbol = 0; symbol < 19; symbol++) begin
      cl_code[symbol]    <= 7'd0;
      cl_consume[symbol] <= {1'b0, cl_length[symbol]} + {1'b0, code_length_extra(symbol)};
      for (int length = 1; length <= 7; length++) begin
        if (cl_length[symbol] == 3'(length)) begin
          cl_code[symbol] <= cl_first[length] + 7'(cl_rank[symbol] << (7 - length));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Code-length symbols
  // ---------------------------------------------------------------------------

  function automatic logic [6:0] code_mask(input logic [2:0] length);
    code_mask = 7'(8'h7f << (3'd7 - length));
  endfunction

  logic [6:0]   cl_bits;
  logic [18:0]  cl_match;
  logic [3:0]   cl_take;
  logic [2:0]   cl_size;
  logic [3:0]   cl_literal;
  logic [1:0]   repeat_extra;
  logic [2:0]   short_zero_extra;
  logic [6:0]   long_zero_extra;
  logic [7:0]   run;
  logic [3:0]   run_value;
  logic [2:0]   run_literal;
  logic         run_in_literal;
  logic         run_in_distance;
  logic [8:0]   lengths_pointer;
  logic [8:0]   lengths_left;
  logic [8:0]   literal_left;
  logic [3:0]   previous_length;

  // reverse the next seven stream bits
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      cl_bits[6 - i] = bit_window[i];
    end
  end

  // The code-length code is complete, so exactly one symbol matches.
  always_comb begin
    cl_take    = 4'd0;
    cl_size    = 3'd0;
    cl_literal = 4'd0;
    for (int symbol = 0; symbol < 19; symbol++) begin
      cl_match[symbol] = (cl_length[symbol] != 3'd0) &&
                         (((cl_bits ^ cl_code[symbol]) & code_mask(cl_length[symbol])) == 7'd0);
      cl_take = cl_take | ({4{cl_match[symbol]}} & cl_consume[symbol]);
      cl_size = cl_size | ({3{cl_match[symbol]}} & cl_length[symbol]);
      if (symbol < 16) begin
        cl_literal = cl_literal | ({4{cl_match[symbol]}} & 4'(symbol));
      end
    end
  end

  // take the repeat counts beside the match
  assign repeat_extra     = 2'(bit_window >> cl_length[16]);
  assign short_zero_extra = 3'(bit_window >> cl_length[17]);
  assign long_zero_extra  = 7'(bit_window >> cl_length[18]);

  always_comb begin
    if (cl_match[16]) begin
      run       = 8'd3 + {6'd0, repeat_extra};
      run_value = previous_length;
    end else if (cl_match[17]) begin
      run       = 8'd3 + {5'd0, short_zero_extra};
      run_value = 4'd0;
    end else if (cl_match[18]) begin
      run       = 8'd11 + {1'b0, long_zero_extra};
      run_value = 4'd0;
    end else begin
      run       = 8'd1;
      run_value = cl_literal;
    end
  end

  // split a nonzero run at the distance code
  assign run_literal = (literal_left < {1'b0, run}) ? literal_left[2:0] : run[2:0];
  assign run_in_literal  = literal_left != 9'd0;
  assign run_in_distance = literal_left < {1'b0, run};

  // ---------------------------------------------------------------------------
  // Per-length sums, built as the lengths arrive
  // ---------------------------------------------------------------------------

  // Each nonzero run is applied a cycle after its decode.
  logic         op_valid;
  logic [3:0]   op_value;
  logic [8:0]   op_symbol;
  logic [2:0]   op_run;
  logic [2:0]   op_literal;
  logic [2:0]   op_distance;
  logic         literal_apply;
  logic         distance_apply;
  logic [16:0]  literal_step;
  logic [16:0]  distance_step;
  logic [3:0]   literal_start_step;
  logic [3:0]   distance_start_step;
  logic [15:1]  literal_parity;
  logic [15:1]  distance_parity;
  logic [8:0]   literal_start [1:15];
  logic [8:0]   distance_start [1:15];
  logic         literal_over;
  logic         distance_over;
  logic         literal_complete;
  logic         distance_complete;
  logic         literal_single;
  logic         distance_single;
  logic         distance_empty;
  logic         end_coded;

  assign literal_step   = 17'(op_literal) << (4'd15 - op_value);
  assign distance_step  = 17'(op_distance) << (4'd15 - op_value);

  // round each region up to whole words
  function automatic logic [3:0] rounded_step(input logic [2:0] amount, input logic parity);
    if (!amount[0]) begin
      rounded_step = {1'b0, amount};
    end else if (parity) begin
      rounded_step = {1'b0, amount} - 4'd1;
    end else begin
      rounded_step = {1'b0, amount} + 4'd1;
    end
  endfunction

  // Length 0 has no region, so its parity reads as 0 and every index is in range.
  logic [15:0]  literal_parity_view;
  logic [15:0]  distance_parity_view;

  assign literal_parity_view  = {literal_parity, 1'b0};
  assign distance_parity_view = {distance_parity, 1'b0};

  assign literal_start_step  = rounded_step(op_literal, literal_parity_view[op_value]);
  assign distance_start_step = rounded_step(op_distance, distance_parity_view[op_value]);

  // A run of length 0 is never applied, so the value read at index 0 is never used.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (literal_apply || distance_apply) |-> op_value != 4'd0);

  always_ff @(posedge clk) begin
    for (int length = 1; length <= 15; length++) begin
      if (limits_clear) begin
        literal_parity[length] <= 1'b0;
        literal_start[length]  <= 9'd0;
      end else if (literal_apply) begin
        if (op_value == 4'(length)) begin
          literal_parity[length] <= literal_parity[length] ^ op_literal[0];
        end
        if (op_value < 4'(length)) begin
          literal_start[length] <= literal_start[length] + {5'd0, literal_start_step};
        end
      end
      if (limits_clear) begin
        distance_parity[length] <= 1'b0;
        distance_start[length]  <= 9'd0;
      end else if (distance_apply) begin
        if (op_value == 4'(length)) begin
          distance_parity[length] <= distance_parity[length] ^ op_distance[0];
        end
        if (op_value < 4'(length)) begin
          distance_start[length] <= distance_start[length] + {5'd0, distance_start_step};
        end
      end
    end
  end

  // Flag a set whose code space overflows. The sums only grow, so the
  // longest length's sum is enough.
  always_ff @(posedge clk) begin
    if (limits_clear) begin
      literal_over  <= 1'b0;
      distance_over <= 1'b0;
    end else begin
      if (literal_apply && ({2'b00, literal_limit[15]} + {1'b0, literal_step}) > 18'd32768) begin
        literal_over <= 1'b1;
      end
      if (distance_apply && ({2'b00, distance_limit[15]} + {1'b0, distance_step}) > 18'd32768) begin
        distance_over <= 1'b1;
      end
    end
  end

  // A lone code of one bit is allowed in either set.
  assign literal_complete  = !literal_over && literal_limit[15] == 16'h8000;
  assign distance_complete = !distance_over && distance_limit[15] == 16'h8000;
  assign literal_single    = !literal_over && literal_limit[15] == 16'h4000 && literal_limit[1] == 16'h4000;
  assign distance_single   = !distance_over && distance_limit[15] == 16'h4000 && distance_limit[1] == 16'h4000;

  // A block of literals alone may declare no distance code at all.
  assign distance_empty    = !distance_over && distance_limit[15] == 16'h0000;

  // Note a length for the end-of-block code
  // A set without one can never end its block, and zlib rejects it.
  always_ff @(posedge clk) begin
    if (limits_clear) begin
      end_coded <= 1'b0;
    end else if (literal_apply && op_symbol <= 9'd256 && {1'b0, op_symbol} + {7'd0, op_literal} > 10'd256) begin
      end_coded <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // List of nonzero runs, four to a table word
  // ---------------------------------------------------------------------------

  logic         list_state;
  logic         list_write;
  logic [63:0]  collector;
  logic [2:0]   collector_fill;
  logic [2:0]   collector_base;
  logic [6:0]   list_words;
  logic [8:0]   list_runs;

  assign list_state     = (state == STATE_LENGTHS) || (state == STATE_FLUSH) || (state == STATE_LIMITS);
  assign list_write     = list_state && ((collector_fill == 3'd4) || (state == STATE_LIMITS && collector_fill != 3'd0));
  assign collector_base = list_write ? 3'd0 : collector_fill;

  logic         collector_clk;

  pme_clock_gate u_collector_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (test_enable),
    .gated_clk   (collector_clk)
  );

  always_ff @(posedge collector_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (collector_base[1:0] == 2'(slot)) begin
        collector[16 * slot +: 16] <= {op_run, op_value, op_symbol};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collector_fill <= 3'd0;
      list_words     <= 7'd0;
      list_runs      <= 9'd0;
    end else if (limits_clear) begin
      collector_fill <= 3'd0;
      list_words     <= 7'd0;
      list_runs      <= 9'd0;
    end else begin
      collector_fill <= collector_base + {2'd0, op_valid};
      list_words     <= list_words + {6'd0, list_write};
      list_runs      <= list_runs + {8'd0, op_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Scatter of the runs into canonical order
  // ---------------------------------------------------------------------------

  logic [63:0]  run_word;
  logic         run_word_valid;
  logic [1:0]   run_position;
  logic [2:0]   run_offset;
  logic [63:0]  next_word;
  logic         next_word_valid;
  logic         fetch_pending;
  logic [6:0]   fetch_word;
  logic [8:0]   runs_left;
  logic         fetch_state;
  logic         fetch_issue;
  logic [15:0]  run_entry;
  logic [2:0]   run_count;
  logic         run_end;
  logic         run_word_free;
  logic         run_word_load;
  logic         next_word_load;

  logic [3:0]   scatter_length;
  logic [8:0]   scatter_index;
  logic [8:0]   scatter_symbol;
  logic [14:0]  scatter_code;
  logic [15:0]  scatter_last_code;
  logic [8:0]   scatter_slot;
  logic         scatter_last;
  logic [20:0]  scatter_entry;
  logic [20:0]  scatter_pair_entry;
  logic [8:0]   scatter_slot_base;
  logic [8:0]   scatter_pending;
  logic         scatter_switch;
  logic         scatter_active;
  logic         scatter_write;
  logic         scatter_hold;
  logic         scatter_init;
  logic [14:0]  code_next [1:15];
  logic [8:0]   pending_symbol [1:15];

  assign run_entry      = run_word[{run_position, 4'd0} +: 16];
  assign run_count      = run_entry[15:13];
  assign scatter_length = run_entry[12:9];
  assign scatter_index  = run_entry[8:0] + {6'd0, run_offset};
  assign run_end        = run_offset + 3'd1 == run_count;

  // hold a run at the distance code
  assign scatter_switch = (state == STATE_SCATTER_RUN) && run_word_valid &&
                          (table_select == CODE_LITERAL) && (scatter_index >= literal_codes);
  assign scatter_active = (state == STATE_SCATTER_RUN) && run_word_valid && !scatter_switch;

  always_comb begin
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
    scatter_last       = {1'b0, scatter_code} + 16'd1 == scatter_last_code;
    scatter_entry      = table_entry(table_select, scatter_symbol);
  end

  // write a pair, or the last symbol of a length alone
  assign scatter_write = scatter_active && (scatter_slot[0] || scatter_last);
  assign scatter_hold  = scatter_active && !(scatter_slot[0] || scatter_last);

  // Fetch list words whenever the port is free, from the first word written
  // on, so that the scatter rarely waits. At most two words are held.
  assign fetch_state    = list_state || (state == STATE_SCATTER_INIT) || (state == STATE_SCATTER_RUN);
  assign fetch_issue    = fetch_state && !list_write && !scatter_write && (fetch_word != list_words) &&
                          !next_word_valid && !fetch_pending;
  assign run_word_free  = !run_word_valid || (scatter_active && run_end && run_position == 2'd3);
  assign run_word_load  = run_word_free && (next_word_valid || fetch_pending);
  assign next_word_load = fetch_pending && !(run_word_free && !next_word_valid);

  logic         run_word_clk;
  logic         next_word_clk;

  pme_clock_gate u_run_word_gate (
    .clk         (clk),
    .enable      (run_word_load),
    .test_enable (test_enable),
    .gated_clk   (run_word_clk)
  );

  pme_clock_gate u_next_word_gate (
    .clk         (clk),
    .enable      (next_word_load),
    .test_enable (test_enable),
    .gated_clk   (next_word_clk)
  );

  always_ff @(posedge run_word_clk) begin
    run_word <= next_word_valid ? next_word : ram_rdata;
  end

  always_ff @(posedge next_word_clk) begin
    next_word <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_word_valid  <= 1'b0;
      next_word_valid <= 1'b0;
      fetch_pending   <= 1'b0;
      fetch_word      <= 7'd0;
      run_position    <= 2'd0;
      run_offset      <= 3'd0;
      runs_left       <= 9'd0;
    end else if (limits_clear) begin
      run_word_valid  <= 1'b0;
      next_word_valid <= 1'b0;
      fetch_pending   <= 1'b0;
      fetch_word      <= 7'd0;
      run_position    <= 2'd0;
      run_offset      <= 3'd0;
      runs_left       <= 9'd0;
    end else begin
      fetch_pending <= fetch_issue;
      fetch_word    <= fetch_word + {6'd0, fetch_issue};
      if (run_word_load) begin
        run_word_valid <= 1'b1;
      end else if (run_word_free) begin
        run_word_valid <= 1'b0;
      end
      if (next_word_load) begin
        next_word_valid <= 1'b1;
      end else if (run_word_free) begin
        next_word_valid <= 1'b0;
      end
      if (state == STATE_LIMITS) begin
        runs_left <= list_runs;
      end else if (scatter_active && run_end) begin
        runs_left <= runs_left - 9'd1;
      end
      if (scatter_active) begin
        if (run_end) begin
          run_offset   <= 3'd0;
          run_position <= run_position + 2'd1;
        end else begin
          run_offset <= run_offset + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int length = 1; length <= 15; length++) begin
      if (scatter_init) begin
        if (length == 1) begin
          code_next[length] <= 15'd0;
        end else begin
          code_next[length] <= 15'(limit[length - 1] >> (15 - length)) & 15'((1 << length) - 1);
        end
      end else if (scatter_active && scatter_length == 4'(length)) begin
        code_next[length] <= (scatter_code + 15'd1) & 15'((1 << length) - 1);
      end
      if (scatter_hold && scatter_length == 4'(length)) begin
        pending_symbol[length] <= scatter_symbol;
      end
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
  logic [6:0]   code_length_bits;
  logic         read_issue;
  logic         decode_state;
  logic         done_pulse;
  logic [6:0]   consume;

  assign enough_for_code  = (bit_count >= 8'd32) | stream_last;
  assign stream_status    = stream_bad_keep ? STATUS_BAD_KEEP : STATUS_TRUNCATED;
  assign bytes_available  = bit_count[7:3];
  assign decode_state     = (state == STATE_LITERAL) || (state == STATE_DISTANCE);
  assign code_length_bits = {1'b0, code_length_codes, 1'b0} + {2'd0, code_length_codes};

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
    code_length_codes_next = code_length_codes;
    copy_length_next       = copy_length;
    deflate_end_next       = 1'b0;

    consume        = 7'd0;
    read_issue     = 1'b0;
    push           = 1'b0;
    push_kind      = TOKEN_LITERALS;
    push_count     = 4'd0;
    push_data      = 64'd0;
    fixed_load     = 1'b0;
    limits_clear   = 1'b0;
    bases_load     = 1'b0;
    cl_load        = 1'b0;
    length_write   = 1'b0;
    scatter_init   = 1'b0;
    done_pulse     = 1'b0;
    decode_allowed = 1'b0;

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

      // take the header result as it arrives
      STATE_HEADER: begin
        if (header_seen || header_done) begin
          if ((header_seen ? header_status_held : header_status) == STATUS_OK) begin
            state_next = STATE_BLOCK;
          end else begin
            end_status_next = header_seen ? header_status_held : header_status;
            state_next      = STATE_END;
          end
        end
      end

      // Load the fixed code in every block header cycle, so that the load
      // does not wait for the stream. A dynamic block clears it again.
      STATE_BLOCK: begin
        fixed_load = 1'b1;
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
        limits_clear = 1'b1;
        if (bit_count >= 8'd14 || stream_last) begin
          consume                = 7'd14;
          literal_codes_next     = {4'd0, bit_window[4:0]} + 9'd257;
          code_length_codes_next = {1'b0, bit_window[13:10]} + 5'd4;
          table_select_next      = CODE_LITERAL;
          if (short_of(7'd14, bit_count, stream_last)) begin
            end_status_next = stream_status;
            state_next      = STATE_END;
          end else begin
            state_next = STATE_CODE_LENGTH_CODES;
          end
        end
      end

      // read all code-length lengths at once
      STATE_CODE_LENGTH_CODES: begin
        if (bit_count >= {1'b0, code_length_bits} || stream_last) begin
          consume = code_length_bits;
          if (short_of(code_length_bits, bit_count, stream_last)) begin
            end_status_next = stream_status;
            state_next      = STATE_END;
          end else begin
            cl_load    = 1'b1;
            state_next = STATE_CODE_LENGTH_COUNT;
          end
        end
      end

      STATE_CODE_LENGTH_COUNT: begin
        state_next = STATE_CODE_LENGTH_BASE;
      end

      STATE_CODE_LENGTH_BASE: begin
        state_next = STATE_CODE_LENGTH_ASSIGN;
      end

      STATE_CODE_LENGTH_ASSIGN: begin
        if (cl_total == 11'd128) begin
          state_next = STATE_LENGTHS;
        end else begin
          end_status_next = STATUS_BAD_CODE;
          state_next      = STATE_END;
        end
      end

      // decode one code-length symbol a cycle
      STATE_LENGTHS: begin
        if (enough_for_code) begin
          consume = {3'd0, cl_take};
          if (short_of({4'd0, cl_size}, bit_count, stream_last)) begin
            end_status_next = stream_status;
            state_next      = STATE_END;
          end else if (cl_match[16] && lengths_pointer == 9'd0) begin
            end_status_next = STATUS_BAD_CODE;
            state_next      = STATE_END;
          end else if (short_of({3'd0, cl_take}, bit_count, stream_last)) begin
            end_status_next = stream_status;
            state_next      = STATE_END;
          end else if ({1'b0, run} > lengths_left) begin
            end_status_next = STATUS_BAD_CODE;
            state_next      = STATE_END;
          end else begin
            length_write = 1'b1;
            if ({1'b0, run} == lengths_left) begin
              state_next = STATE_FLUSH;
            end
          end
        end
      end

      // let the last run reach the sums
      STATE_FLUSH: begin
        state_next = STATE_LIMITS;
      end

      // check both codes and take their slot bases
      STATE_LIMITS: begin
        if (!end_coded || !(literal_complete || literal_single)
            || !(distance_complete || distance_single || distance_empty)) begin
          end_status_next = STATUS_BAD_CODE;
          state_next      = STATE_END;
        end else begin
          bases_load   = 1'b1;
          scatter_init = 1'b1;
          state_next   = STATE_SCATTER_RUN;
        end
      end

      STATE_SCATTER_INIT: begin
        scatter_init = 1'b1;
        state_next   = STATE_SCATTER_RUN;
      end

      STATE_SCATTER_RUN: begin
        if (scatter_switch) begin
          table_select_next = CODE_DISTANCE;
          state_next        = STATE_SCATTER_INIT;
        end else if (scatter_active && run_end && runs_left == 9'd1) begin
          table_select_next = CODE_LITERAL;
          state_next        = STATE_LITERAL;
        end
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
    if (list_write) begin
      ram_ce   = 1'b1;
      ram_we   = 1'b1;
      ram_addr = LIST_WORD_BASE + {1'b0, list_words};
    end else if (decode_state) begin
      ram_ce = 1'b1;
    end else if (scatter_write) begin
      ram_ce   = 1'b1;
      ram_we   = 1'b1;
      ram_addr = scatter_slot[8:1];
      if (scatter_slot[0]) begin
        ram_wdata = {11'd0, scatter_entry, 11'd0, scatter_pair_entry};
      end else begin
        ram_wdata = {43'd0, scatter_entry};
      end
    end else if (fetch_issue) begin
      ram_ce   = 1'b1;
      ram_addr = LIST_WORD_BASE + {1'b0, fetch_word};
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
      code_length_codes <= 5'd0;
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
      code_length_codes <= code_length_codes_next;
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
  // Code-length writer registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lengths_pointer <= 9'd0;
      lengths_left    <= 9'd0;
      literal_left    <= 9'd0;
      previous_length <= 4'd0;
      op_valid        <= 1'b0;
      literal_apply   <= 1'b0;
      distance_apply  <= 1'b0;
    end else begin
      op_valid       <= length_write && run_value != 4'd0;
      literal_apply  <= length_write && run_value != 4'd0 && run_in_literal;
      distance_apply <= length_write && run_value != 4'd0 && run_in_distance;
      if (limits_clear) begin
        lengths_pointer <= 9'd0;
        lengths_left    <= {4'd0, bit_window[4:0]} + {4'd0, bit_window[9:5]} + 9'd258;
        literal_left    <= {4'd0, bit_window[4:0]} + 9'd257;
        previous_length <= 4'd0;
      end else if (length_write) begin
        lengths_pointer <= lengths_pointer + {1'b0, run};
        lengths_left    <= lengths_left - {1'b0, run};
        literal_left    <= (literal_left > {1'b0, run}) ? literal_left - {1'b0, run} : 9'd0;
        previous_length <= run_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    op_value    <= run_value;
    op_symbol   <= lengths_pointer;
    op_run      <= run[2:0];
    op_literal  <= run_literal;
    op_distance <= run[2:0] - run_literal;
  end

  // ---------------------------------------------------------------------------
  // Limit sets
  // ---------------------------------------------------------------------------

  // Each length has its own gated limit, which sums its own and all shorter
  // lengths as they arrive. Bits below a limit's length are forced to zero so
  // that they fold away.
  for (genvar length = 1; length <= 15; length++) begin : g_limit_sets
    localparam logic [15:0] LIMIT_MASK = 16'hffff << (15 - length);

    logic literal_load;
    logic distance_load;
    logic literal_clk;
    logic distance_clk;
    logic [8:0] literal_first;
    logic [8:0] distance_first;

    logic covered;

    // add every run of this length or shorter
    if (length == 15) begin : g_all
      assign covered = 1'b1;
    end else begin : g_shorter
      assign covered = op_value <= 4'(length);
    end

    assign literal_load  = fixed_load | limits_clear | (literal_apply && covered);
    assign distance_load = fixed_load | limits_clear | (distance_apply && covered);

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
      end else if (limits_clear) begin
        literal_limit_q <= 16'd0;
      end else begin
        literal_limit_q <= (literal_limit_q + literal_step[15:0]) & LIMIT_MASK;
      end
    end

    always_ff @(posedge distance_clk) begin
      if (fixed_load) begin
        distance_limit_q <= (length < 5 ? 16'd0 : 16'd32768) & LIMIT_MASK;
      end else if (limits_clear) begin
        distance_limit_q <= 16'd0;
      end else begin
        distance_limit_q <= (distance_limit_q + distance_step[15:0]) & LIMIT_MASK;
      end
    end

    // take the first code from the shorter limit
    if (length == 1) begin : g_first
      assign literal_first  = 9'd0;
      assign distance_first = 9'd0;
    end else begin : g_next
      assign literal_first  = 9'(literal_limit[length - 1] >> (15 - length));
      assign distance_first = 9'(distance_limit[length - 1] >> (15 - length));
    end

    always_ff @(posedge clk) begin
      if (fixed_load) begin
        literal_base_q  <= fixed_literal_base(length);
        distance_base_q <= (length == 5) ? FIXED_DISTANCE_BASE : 9'd0;
      end else if (bases_load) begin
        literal_base_q  <= literal_first - literal_start[length] - REGION_LITERAL;
        distance_base_q <= distance_first - distance_start[length] - REGION_DISTANCE;
      end
    end

    assign literal_limit[length]      = literal_limit_q;
    assign literal_base[length]       = literal_base_q;
    assign distance_limit[length]     = distance_limit_q;
    assign distance_base_slot[length] = distance_base_q;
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
