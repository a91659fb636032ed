// Mark bitmap

module pme_mark_bitmap
  import pme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        body_active,
  input  logic [31:0] scan_pos,
  input  logic [31:0] produced_pos,

  // source range requests
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [31:0] request_position,
  input  logic [8:0]  request_length,
  input  logic [15:0] request_distance,

  // marks and skipped ranges, in position order
  input  logic        mark_valid,
  output logic        mark_ready,
  input  logic [31:0] mark_pos,
  input  logic        mark_bit,
  input  logic        mark_clear_valid,
  input  logic [31:0] mark_clear_from,
  input  logic [31:0] mark_clear_to,

  // decisions
  output logic        decision_valid,
  input  logic        decision_ready,
  output logic        decision_marked,

  output logic        idle,

  // BIST
  input  bist_ctrl_t  bist,
  output logic [1:0]  bist_fail
);

  logic        clear_body;

  assign clear_body = !rst_n || !body_active;

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  logic        accept;
  logic [31:0] source_start;
  logic [8:0]  source_span;
  logic [8:0]  span_end;
  logic [1:0]  pair_total;

  logic        pending;
  logic [25:0] range_word;
  logic [5:0]  range_first_bit;
  logic [8:0]  range_span_end;
  logic [31:0] range_position;
  logic [1:0]  pair_index;
  logic [1:0]  pair_count;
  logic        reads_done;
  logic        range_reached;
  logic        range_clock;

  assign request_ready = body_active & ~pending;
  assign accept        = request_valid & request_ready;

  // find the source bytes before the copy
  // An overlapping copy (distance below length) reads only up to its own start.
  assign source_start = request_position - {16'd0, request_distance};
  always_comb begin
    if (request_distance >= {7'd0, request_length}) begin
      source_span = request_length;
    end else begin
      source_span = request_distance[8:0];
    end
  end

  // count the 128-bit reads that cover the range
  assign span_end = {3'd0, source_start[5:0]} + source_span;
  always_comb begin
    if (span_end > 9'd256) begin
      pair_total = 2'd3;
    end else if (span_end > 9'd128) begin
      pair_total = 2'd2;
    end else begin
      pair_total = 2'd1;
    end
  end

  pme_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (range_clock)
  );

  always_ff @(posedge range_clock) begin
    range_word      <= source_start[31:6];
    range_first_bit <= source_start[5:0];
    range_span_end  <= span_end;
    range_position  <= request_position;
    pair_count      <= pair_total;
  end

  // ---------------------------------------------------------------------------
  // Marks, accumulator and write buffer
  // ---------------------------------------------------------------------------

  logic [31:0] frontier;
  logic [63:0] accumulator;
  logic        buffer_valid;
  logic [25:0] buffer_word;
  logic [63:0] buffer_bits;
  logic        clear_active;
  logic [31:0] clear_to;

  logic        mark_take;
  logic        clear_take;
  logic        issue;
  logic        buffer_write;
  logic        buffer_free;
  logic        buffer_load;
  logic        overwrite_block;
  logic [25:0] lap_distance;
  logic        clear_in_word;
  logic        clear_step;
  logic        clear_finish;
  logic        word_done;
  logic [31:0] frontier_next;
  logic        buffer_valid_next;
  logic        clear_active_next;
  logic [63:0] mark_mask;
  logic        frontier_clock;
  logic        accumulator_clock;
  logic        buffer_clock;
  logic        clear_clock;
  logic [31:0] mark_at;
  logic [31:0] clear_to_next;
  logic [31:0] mark_at_next;
  logic        finish_next;

  assign mark_take  = mark_valid & mark_ready;
  assign clear_take = mark_clear_valid & mark_ready;

  // A clear that ends in this cycle lets the next mark in at its end, so that
  // a skipped range holds marks back one cycle less.
  assign mark_at   = clear_finish ? clear_to : frontier;
  assign mark_mask = 64'd1 << mark_at[5:0];

  // Hold a completed word while a pending request still has to read the older lap
  // in the same macro row, which lies exactly 512 words back.
  assign lap_distance    = buffer_word - range_word;
  assign overwrite_block = pending & ~reads_done & (lap_distance >= 26'd512) & (lap_distance < 26'd520);

  // write the buffer when no read needs the macros
  assign buffer_write = buffer_valid & ~issue & ~accept & ~overwrite_block;
  assign buffer_free  = ~buffer_valid | buffer_write;

  // zero a skipped range a word at a time
  assign clear_in_word = clear_to[31:6] == frontier[31:6];
  assign clear_finish  = clear_active & clear_in_word;
  assign clear_step    = clear_active & ~clear_in_word & buffer_free;
  assign word_done     = (mark_take & (mark_at[5:0] == 6'd63)) | clear_step;
  assign buffer_load   = word_done;

  always_comb begin
    frontier_next = frontier;
    if (mark_take) begin
      frontier_next = mark_at + 32'd1;
    end else if (clear_finish) begin
      frontier_next = clear_to;
    end else if (clear_step) begin
      frontier_next = {frontier[31:6] + 26'd1, 6'd0};
    end
  end

  assign buffer_valid_next = buffer_load | (buffer_valid & ~buffer_write);
  assign clear_active_next = clear_take | (clear_active & ~clear_finish);
  assign clear_to_next     = clear_take ? mark_clear_to : clear_to;
  assign finish_next       = clear_active_next & (clear_to_next[31:6] == frontier_next[31:6]);
  assign mark_at_next      = finish_next ? clear_to_next : frontier_next;

  // advance the frontier below which every mark is stored
  pme_clock_gate u_frontier_gate (
    .clk         (clk),
    .enable      (clear_body | mark_take | clear_finish | clear_step),
    .test_enable (test_enable),
    .gated_clk   (frontier_clock)
  );

  always_ff @(posedge frontier_clock) begin
    if (clear_body) begin
      frontier <= '0;
    end else begin
      frontier <= frontier_next;
    end
  end

  // collect the marks of the frontier word
  pme_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (clear_body | mark_take | word_done),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (clear_body || word_done) begin
      accumulator <= '0;
    end else if (mark_bit) begin
      accumulator <= accumulator | mark_mask;
    end
  end

  // move a completed word to the write buffer
  pme_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (test_enable),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_word <= frontier[31:6];
    if (mark_take && mark_bit) begin
      buffer_bits <= accumulator | mark_mask;
    end else begin
      buffer_bits <= accumulator;
    end
  end

  pme_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_take),
    .test_enable (test_enable),
    .gated_clk   (clear_clock)
  );

  always_ff @(posedge clear_clock) begin
    clear_to <= mark_clear_to;
  end

  // Take a mark only when a completed word is sure to find the buffer free.
  always_ff @(posedge clk) begin
    if (clear_body) begin
      buffer_valid <= 1'b0;
      clear_active <= 1'b0;
      mark_ready   <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      clear_active <= clear_active_next;
      mark_ready   <= (~clear_active_next | finish_next) & ~(buffer_valid_next & (mark_at_next[5:0] == 6'd63));
    end
  end

  // ---------------------------------------------------------------------------
  // Range reads
  // ---------------------------------------------------------------------------

  logic [25:0] pair_word;
  logic [25:0] pair_next_word;
  logic [25:0] even_word;
  logic [25:0] odd_word;
  logic [6:0]  first_low;
  logic [9:0]  first_high_raw;
  logic [9:0]  second_high_raw;
  logic [6:0]  first_high;
  logic [6:0]  second_high;
  logic [63:0] first_mask;
  logic [63:0] second_mask;
  logic        last_pair;

  logic        read_valid;
  logic        read_last;
  logic [25:0] read_word_even;
  logic [25:0] read_word_odd;
  logic [63:0] read_mask_even;
  logic [63:0] read_mask_odd;
  logic        marked_so_far;
  logic        read_clock;

  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic [63:0] even_bits;
  logic [63:0] odd_bits;
  logic        any_mark;

  // Issue once every mark before the copy is stored, counting a mark taken in this
  // cycle. The accumulator and buffer are compared a cycle later, when it has landed.
  // Waiting for the copy position rather than the range end saves an adder at
  // acceptance and costs nothing once the scanner has caught up.
  assign issue = pending & ~reads_done
                 & (range_reached | (frontier >= range_position)
                    | (mark_take & (mark_at + 32'd1 == range_position)));

  // address the two words of the pair
  assign pair_word      = range_word + {23'd0, pair_index, 1'b0};
  assign pair_next_word = pair_word + 26'd1;
  assign even_word      = pair_word[0] ? pair_next_word : pair_word;
  assign odd_word       = pair_word[0] ? pair_word : pair_next_word;
  assign last_pair      = (pair_index + 2'd1) == pair_count;

  // build the masks of the pair while the macros read
  assign first_low       = (pair_index == 2'd0) ? {1'b0, range_first_bit} : 7'd0;
  assign first_high_raw  = {1'b0, range_span_end} - {1'b0, pair_index, 7'd0};
  assign second_high_raw = first_high_raw - 10'd64;

  always_comb begin
    if (first_high_raw[9]) begin
      first_high = 7'd0;
    end else if (first_high_raw > 10'd64) begin
      first_high = 7'd64;
    end else begin
      first_high = first_high_raw[6:0];
    end
    if (second_high_raw[9]) begin
      second_high = 7'd0;
    end else if (second_high_raw > 10'd64) begin
      second_high = 7'd64;
    end else begin
      second_high = second_high_raw[6:0];
    end
    for (int i = 0; i < 64; i++) begin
      first_mask[i]  = (7'(i) >= first_low) && (7'(i) < first_high);
      second_mask[i] = 7'(i) < second_high;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_body) begin
      pending       <= 1'b0;
      pair_index    <= '0;
      reads_done    <= 1'b0;
      range_reached <= 1'b0;
    end else begin
      if (accept) begin
        pending       <= 1'b1;
        pair_index    <= '0;
        reads_done    <= 1'b0;
        range_reached <= 1'b0;
      end else begin
        if (decision_valid && decision_ready) begin
          pending <= 1'b0;
        end
        if (issue) begin
          range_reached <= 1'b1;
          pair_index    <= pair_index + 2'd1;
          reads_done    <= last_pair;
        end
      end
    end
  end

  pme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_last      <= last_pair;
    read_word_even <= even_word;
    read_word_odd  <= odd_word;
    if (pair_word[0]) begin
      read_mask_even <= second_mask;
      read_mask_odd  <= first_mask;
    end else begin
      read_mask_even <= first_mask;
      read_mask_odd  <= second_mask;
    end
  end

  // even words in one macro, odd words in the other
  pme_sram_256x64 u_bitmap_even (
    .clk       (clk),
    .ce        (issue | (buffer_write & ~buffer_word[0])),
    .we        (~issue),
    .addr      (issue ? even_word[8:1] : buffer_word[8:1]),
    .wdata     (buffer_bits),
    .rdata     (even_rdata),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  pme_sram_256x64 u_bitmap_odd (
    .clk       (clk),
    .ce        (issue | (buffer_write & buffer_word[0])),
    .we        (~issue),
    .addr      (issue ? odd_word[8:1] : buffer_word[8:1]),
    .wdata     (buffer_bits),
    .rdata     (odd_rdata),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  // take a word from the accumulator or buffer on a full word number match
  always_comb begin
    if (read_word_even == frontier[31:6]) begin
      even_bits = accumulator;
    end else if (buffer_valid && read_word_even == buffer_word) begin
      even_bits = buffer_bits;
    end else begin
      even_bits = even_rdata;
    end
    if (read_word_odd == frontier[31:6]) begin
      odd_bits = accumulator;
    end else if (buffer_valid && read_word_odd == buffer_word) begin
      odd_bits = buffer_bits;
    end else begin
      odd_bits = odd_rdata;
    end
  end

  assign any_mark = |((even_bits & read_mask_even) | (odd_bits & read_mask_odd));

  // reduce the pairs into one decision
  always_ff @(posedge clk) begin
    if (clear_body) begin
      read_valid      <= 1'b0;
      marked_so_far   <= 1'b0;
      decision_valid  <= 1'b0;
      decision_marked <= 1'b0;
    end else begin
      read_valid <= issue;
      if (read_valid) begin
        if (read_last) begin
          marked_so_far   <= 1'b0;
          decision_valid  <= 1'b1;
          decision_marked <= marked_so_far | any_mark;
        end else begin
          marked_so_far <= marked_so_far | any_mark;
        end
      end else if (decision_ready) begin
        decision_valid <= 1'b0;
      end
    end
  end

  assign idle = ~pending & ~clear_active & ~buffer_valid & ~read_valid & ~decision_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // marks arrive in order, and a skipped range starts at the frontier
  assert property (@(posedge clk) disable iff (clear_body !== 1'b0)
    mark_take |-> mark_pos == mark_at)
    else $error("mark out of order");

  assert property (@(posedge clk) disable iff (clear_body !== 1'b0)
    clear_take |-> (mark_clear_from == mark_at) && (mark_clear_to > mark_at))
    else $error("skipped range out of order");

  // the older lap of a new request has not been overwritten yet
  assert property (@(posedge clk) disable iff (clear_body !== 1'b0)
    accept |-> frontier[31:6] <= source_start[31:6] + 26'd512)
    else $error("source range already overwritten");

  // A single-read decision is registered at most three cycles after the request is
  // accepted, and so four after the descriptor, when the scanner had caught up in the
  // cycle before and its marks were not held up. Checked three cycles after acceptance.
  logic quiet_accept;

  assign quiet_accept = accept && (span_end <= 9'd128) && !clear_active && mark_ready;

  assert property (@(posedge clk) disable iff (clear_body !== 1'b0)
    ($past(quiet_accept, 3) && $past(mark_ready, 4) && $past(mark_ready, 2)
     && $past(scan_pos == produced_pos, 4) && ($past(scan_pos, 4) >= $past(request_position, 3))
     && ($past(frontier, 4) + 32'd3 >= $past(scan_pos, 4))
     && $past(body_active, 2) && $past(body_active))
    |-> decision_valid || $past(decision_valid) || $past(decision_valid, 2))
    else $error("skip decision later than four cycles");

endmodule
