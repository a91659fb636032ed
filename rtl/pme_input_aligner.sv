// Stream input aligner

module pme_input_aligner
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         accept_enable,

  // stream input
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // bit stream and body control to the decoder
  output logic [63:0]  bit_window,
  output logic [7:0]   bit_count,
  input  logic [6:0]   bit_consume,
  output logic         stream_last,
  output logic         stream_bad_keep,
  output logic         body_begin,
  output logic [15:0]  body_begin_flow_tag,
  output logic         header_done,
  output logic [7:0]   header_status,
  input  logic         deflate_end,
  input  logic [31:0]  deflate_length,
  output logic         trailer_done,
  output logic [7:0]   trailer_status,
  input  logic         decode_done,

  output logic         busy
);

  localparam int QUEUE_DEPTH = 3;

  typedef enum logic [3:0] {
    MODE_IDLE,
    MODE_HEADER_RAW,
    MODE_HEADER_FIXED,
    MODE_HEADER_TIME,
    MODE_HEADER_LENGTH,
    MODE_HEADER_EXTRA,
    MODE_HEADER_NAME,
    MODE_HEADER_COMMENT,
    MODE_HEADER_CRC,
    MODE_DEFLATE,
    MODE_TRAILER_ALIGN,
    MODE_TRAILER,
    MODE_DRAIN
  } mode_t;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic [63:0]  in_data;
  logic [7:0]   in_keep;
  logic         in_last;
  logic [16:0]  in_user;
  logic         in_valid;
  logic         in_taken;
  logic         ready;
  logic         ready_next;
  logic         in_beat;
  logic         in_first;
  logic         expect_first;
  logic         expect_first_next;

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_last <= s_axis_tlast;
    in_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      in_taken     <= 1'b0;
      ready        <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      in_valid     <= s_axis_tvalid;
      in_taken     <= ready;
      ready        <= ready_next;
      expect_first <= expect_first_next;
    end
  end

  assign s_axis_tready     = ready;
  assign in_beat           = in_valid & in_taken;
  assign in_first          = in_beat & expect_first;
  assign expect_first_next = in_beat ? in_last : expect_first;

  // check that the enables are contiguous from byte 0 and count them
  logic         in_keep_ok;
  logic [3:0]   in_bytes;
  logic [63:0]  in_masked;

  assign in_keep_ok = (in_keep & (in_keep + 8'd1)) == 8'd0;

  always_comb begin
    in_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      in_bytes = in_bytes + {3'd0, in_keep[i]};
      in_masked[8 * i +: 8] = in_data[8 * i +: 8] & {8{in_keep[i]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat queue
  // ---------------------------------------------------------------------------

  logic [63:0]  queue_data [0:QUEUE_DEPTH-1];
  logic [3:0]   queue_bytes [0:QUEUE_DEPTH-1];
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [QUEUE_DEPTH-1:0] queue_bad;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [1:0]   queue_used;
  logic [1:0]   queue_used_next;
  logic         queue_pop;

  assign queue_used      = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(queue_valid[2]);
  assign queue_used_next = queue_used + 2'(in_beat) - 2'(queue_pop);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        write_here;
    logic        load;
    logic        entry_clk;
    logic [63:0] next_data;
    logic [3:0]  next_bytes;
    logic        next_last;
    logic        next_bad;
    logic        next_valid;

    assign write_here = in_beat && (2'(i) == queue_used - 2'(queue_pop));
    assign load       = write_here | queue_pop;

    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign next_data  = write_here ? in_masked : queue_data[i + 1];
      assign next_bytes = write_here ? in_bytes : queue_bytes[i + 1];
      assign next_last  = write_here ? in_last : queue_last[i + 1];
      assign next_bad   = write_here ? !in_keep_ok : queue_bad[i + 1];
      assign next_valid = write_here | (queue_pop ? queue_valid[i + 1] : queue_valid[i]);
    end else begin : g_tail
      assign next_data  = in_masked;
      assign next_bytes = in_bytes;
      assign next_last  = in_last;
      assign next_bad   = !in_keep_ok;
      assign next_valid = write_here | (queue_valid[i] & ~queue_pop);
    end

    pme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [63:0] data_q;
    logic [3:0]  bytes_q;
    logic        last_q;
    logic        bad_q;

    always_ff @(posedge entry_clk) begin
      data_q  <= next_data;
      bytes_q <= next_bytes;
      last_q  <= next_last;
      bad_q   <= next_bad;
    end

    assign queue_data[i]  = data_q;
    assign queue_bytes[i] = bytes_q;
    assign queue_last[i]  = last_q;
    assign queue_bad[i]   = bad_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[i] <= 1'b0;
      end else begin
        queue_valid[i] <= next_valid;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Body state
  // ---------------------------------------------------------------------------

  mode_t        mode;
  mode_t        mode_next;
  logic         body_open;
  logic         body_close;
  logic         body_gzip;
  logic         stream_end;
  logic         bad_keep;
  logic         input_done;
  logic         decode_seen;
  logic [3:0]   header_flags;
  logic [3:0]   header_flags_next;
  logic [15:0]  extra_remaining;
  logic [15:0]  extra_remaining_next;
  logic [31:0]  inflated_length;
  logic [127:0] buffer;
  logic [7:0]   count;
  logic [7:0]   stream_status;
  logic [4:0]   bytes_available;

  assign stream_status   = bad_keep ? STATUS_BAD_KEEP : STATUS_TRUNCATED;
  assign bytes_available = count[7:3];
  assign body_close      = (mode == MODE_DRAIN) && input_done && decode_seen;

  // Take the next beat only if its last byte will fit, judged on the
  // registered count so that the decoder's consume stays out of the decision.
  logic         take_bits;
  logic         load;

  assign take_bits = (mode != MODE_IDLE) && (mode != MODE_DRAIN) && !stream_end;
  assign load      = queue_valid[0] && !queue_bad[0] && take_bits && count <= 8'd64;
  assign queue_pop = queue_valid[0] && (load || queue_bad[0] || !take_bits);

  // ---------------------------------------------------------------------------
  // Ready for the next beat
  // ---------------------------------------------------------------------------

  // Lower ready at once after a last beat is taken; a registered decision
  // alone would let the next body's first beat through ahead of its enable.
  always_comb begin
    logic credit;
    logic open_next;
    credit    = ({1'b0, queue_used_next} + {2'b00, ready}) <= 3'(QUEUE_DEPTH - 1);
    open_next = in_first | (body_open & ~body_close);
    if (expect_first_next) begin
      ready_next = accept_enable & ~open_next & credit;
    end else begin
      ready_next = credit;
    end
    if (s_axis_tvalid && s_axis_tlast && ready) begin
      ready_next = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Header and trailer
  // ---------------------------------------------------------------------------

  logic [6:0]   own_consume;
  logic         header_done_next;
  logic [7:0]   header_status_next;
  logic         trailer_done_next;
  logic [7:0]   trailer_status_next;
  logic [7:0]   zero_byte;
  logic [3:0]   field_bytes;
  logic         field_end;
  logic [3:0]   extra_bytes;

  function automatic mode_t after_field(input mode_t current, input logic [3:0] flags);
    mode_t result;
    result = MODE_DEFLATE;
    if (current == MODE_HEADER_TIME && flags[0]) begin
      result = MODE_HEADER_LENGTH;
    end else if ((current == MODE_HEADER_TIME || current == MODE_HEADER_EXTRA ||
                  current == MODE_HEADER_LENGTH) && flags[1]) begin
      result = MODE_HEADER_NAME;
    end else if (current != MODE_HEADER_COMMENT && current != MODE_HEADER_CRC && flags[2]) begin
      result = MODE_HEADER_COMMENT;
    end else if (current != MODE_HEADER_CRC && flags[3]) begin
      result = MODE_HEADER_CRC;
    end
    return result;
  endfunction

  // find the end of a zero-terminated field within the window
  always_comb begin
    field_end   = 1'b0;
    field_bytes = (bytes_available < 5'd8) ? bytes_available[3:0] : 4'd8;
    for (int i = 0; i < 8; i++) begin
      zero_byte[i] = (buffer[8 * i +: 8] == 8'd0) && (5'(i) < bytes_available);
    end
    for (int i = 7; i >= 0; i--) begin
      if (zero_byte[i]) begin
        field_end   = 1'b1;
        field_bytes = 4'(i + 1);
      end
    end
  end

  always_comb begin
    logic [15:0] limit;
    limit       = (bytes_available < 5'd8) ? {11'd0, bytes_available} : 16'd8;
    extra_bytes = (extra_remaining < limit) ? extra_remaining[3:0] : limit[3:0];
  end

  always_comb begin
    logic bad_magic;
    mode_next            = mode;
    own_consume          = 7'd0;
    header_flags_next    = header_flags;
    extra_remaining_next = extra_remaining;
    header_done_next     = 1'b0;
    header_status_next   = header_status;
    trailer_done_next    = 1'b0;
    trailer_status_next  = trailer_status;
    bad_magic = (bytes_available >= 5'd1 && buffer[7:0] != 8'h1f) ||
                (bytes_available >= 5'd2 && buffer[15:8] != 8'h8b) ||
                (bytes_available >= 5'd3 && buffer[23:16] != 8'h08);

    case (mode)
      MODE_IDLE: begin
        if (in_first) begin
          mode_next = in_user[16] ? MODE_HEADER_FIXED : MODE_HEADER_RAW;
        end
      end

      MODE_HEADER_RAW: begin
        header_done_next   = 1'b1;
        header_status_next = STATUS_OK;
        mode_next          = MODE_DEFLATE;
      end

      // ID1, ID2, CM and FLG
      MODE_HEADER_FIXED: begin
        if (bad_magic) begin
          header_done_next   = 1'b1;
          header_status_next = STATUS_BAD_HEADER;
          mode_next          = MODE_DRAIN;
        end else if (bytes_available >= 5'd4) begin
          own_consume       = 7'd32;
          header_flags_next = {buffer[25], buffer[28], buffer[27], buffer[26]};
          mode_next         = MODE_HEADER_TIME;
        end else if (stream_end) begin
          header_done_next   = 1'b1;
          header_status_next = stream_status;
          mode_next          = MODE_DRAIN;
        end
      end

      // MTIME, XFL and OS
      MODE_HEADER_TIME: begin
        if (bytes_available >= 5'd6) begin
          own_consume = 7'd48;
          mode_next   = after_field(MODE_HEADER_TIME, header_flags);
        end else if (stream_end) begin
          header_done_next   = 1'b1;
          header_status_next = stream_status;
          mode_next          = MODE_DRAIN;
        end
      end

      MODE_HEADER_LENGTH: begin
        if (bytes_available >= 5'd2) begin
          own_consume          = 7'd16;
          extra_remaining_next = buffer[15:0];
          if (buffer[15:0] == 16'd0) begin
            mode_next = after_field(MODE_HEADER_EXTRA, header_flags);
          end else begin
            mode_next = MODE_HEADER_EXTRA;
          end
        end else if (stream_end) begin
          header_done_next   = 1'b1;
          header_status_next = stream_status;
          mode_next          = MODE_DRAIN;
        end
      end

      MODE_HEADER_EXTRA: begin
        if (extra_bytes != 4'd0) begin
          own_consume          = {extra_bytes, 3'b000};
          extra_remaining_next = extra_remaining - {12'd0, extra_bytes};
          if (extra_remaining == {12'd0, extra_bytes}) begin
            mode_next = after_field(MODE_HEADER_EXTRA, header_flags);
          end
        end else if (stream_end) begin
          header_done_next   = 1'b1;
          header_status_next = stream_status;
          mode_next          = MODE_DRAIN;
        end
      end

      MODE_HEADER_NAME, MODE_HEADER_COMMENT: begin
        if (field_bytes != 4'd0) begin
          own_consume = {field_bytes, 3'b000};
          if (field_end) begin
            mode_next = after_field(mode, header_flags);
          end
        end else if (stream_end) begin
          header_done_next   = 1'b1;
          header_status_next = stream_status;
          mode_next          = MODE_DRAIN;
        end
      end

      MODE_HEADER_CRC: begin
        if (bytes_available >= 5'd2) begin
          own_consume = 7'd16;
          mode_next   = MODE_DEFLATE;
        end else if (stream_end) begin
          header_done_next   = 1'b1;
          header_status_next = stream_status;
          mode_next          = MODE_DRAIN;
        end
      end

      MODE_DEFLATE: begin
        if (decode_done) begin
          mode_next = MODE_DRAIN;
        end else if (deflate_end) begin
          if (body_gzip) begin
            mode_next = MODE_TRAILER_ALIGN;
          end else begin
            trailer_done_next   = 1'b1;
            trailer_status_next = STATUS_OK;
            mode_next           = MODE_DRAIN;
          end
        end
      end

      MODE_TRAILER_ALIGN: begin
        own_consume = {4'd0, count[2:0]};
        mode_next   = MODE_TRAILER;
      end

      // CRC-32 is skipped, ISIZE is compared
      MODE_TRAILER: begin
        if (bytes_available >= 5'd8) begin
          own_consume         = 7'd64;
          trailer_done_next   = 1'b1;
          trailer_status_next = (buffer[63:32] == inflated_length) ? STATUS_OK : STATUS_BAD_TRAILER;
          mode_next           = MODE_DRAIN;
        end else if (stream_end) begin
          trailer_done_next   = 1'b1;
          trailer_status_next = stream_status;
          mode_next           = MODE_DRAIN;
        end
      end

      MODE_DRAIN: begin
        if (body_close) begin
          mode_next = MODE_IDLE;
        end
      end

      default: begin
        mode_next = MODE_IDLE;
      end
    endcase

    // a header that ends here is complete
    if (mode != MODE_DEFLATE && mode != MODE_HEADER_RAW && mode_next == MODE_DEFLATE) begin
      header_done_next   = 1'b1;
      header_status_next = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode                <= MODE_IDLE;
      body_open           <= 1'b0;
      body_gzip           <= 1'b0;
      body_begin          <= 1'b0;
      body_begin_flow_tag <= 16'd0;
      stream_end          <= 1'b0;
      bad_keep            <= 1'b0;
      input_done          <= 1'b0;
      decode_seen         <= 1'b0;
      header_flags        <= 4'd0;
      extra_remaining     <= 16'd0;
      inflated_length     <= 32'd0;
      header_done         <= 1'b0;
      header_status       <= STATUS_OK;
      trailer_done        <= 1'b0;
      trailer_status      <= STATUS_OK;
    end else begin
      mode            <= mode_next;
      header_flags    <= header_flags_next;
      extra_remaining <= extra_remaining_next;
      header_done     <= header_done_next;
      header_status   <= header_status_next;
      trailer_done    <= trailer_done_next;
      trailer_status  <= trailer_status_next;
      body_begin      <= in_first;

      // open a body at its first beat
      if (in_first) begin
        body_open           <= 1'b1;
        body_gzip           <= in_user[16];
        body_begin_flow_tag <= in_user[15:0];
      end else if (body_close) begin
        body_open <= 1'b0;
      end

      // mark where the stream's bits end
      if (body_close) begin
        stream_end <= 1'b0;
        bad_keep   <= 1'b0;
      end else if (queue_pop && take_bits && (queue_bad[0] || queue_last[0])) begin
        stream_end <= 1'b1;
        bad_keep   <= queue_bad[0];
      end

      if (body_close) begin
        input_done <= 1'b0;
      end else if (queue_pop && queue_last[0]) begin
        input_done <= 1'b1;
      end

      if (body_close) begin
        decode_seen <= 1'b0;
      end else if (decode_done) begin
        decode_seen <= 1'b1;
      end

      if (mode == MODE_DEFLATE && deflate_end) begin
        inflated_length <= deflate_length;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bit buffer
  // ---------------------------------------------------------------------------

  logic [6:0]   consume;
  logic [127:0] merged;
  logic [7:0]   loaded_bits;

  assign consume     = (mode == MODE_DEFLATE) ? bit_consume : own_consume;
  assign loaded_bits = load ? {1'b0, queue_bytes[0], 3'b000} : 8'd0;

  always_comb begin
    merged = buffer;
    if (load) begin
      merged = buffer | ({64'd0, queue_data[0]} << count[6:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer <= 128'd0;
      count  <= 8'd0;
    end else if (mode == MODE_DRAIN || mode == MODE_IDLE) begin
      buffer <= 128'd0;
      count  <= 8'd0;
    end else begin
      buffer <= merged >> consume;
      count  <= count + loaded_bits - {1'b0, consume};

      // a decoder that reads past the stream's end stops there
      if (stream_end && {1'b0, consume} > count) begin
        count <= 8'd0;
      end
    end
  end

  assign bit_window      = buffer[63:0];
  assign bit_count       = count;
  assign stream_last     = stream_end;
  assign stream_bad_keep = bad_keep;
  assign busy            = body_open | in_beat | queue_valid[0];

endmodule
