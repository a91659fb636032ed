// Memory BIST controller

module pme_mbist
  import pme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start_register,
  input  logic        start_pin,
  output bist_ctrl_t  bist,
  input  logic [9:0]  macro_fail,
  output logic        busy,
  output logic        done,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // March C- elements, in order
  typedef enum logic [2:0] {
    ELEMENT_W0,
    ELEMENT_UP_R0_W1,
    ELEMENT_UP_R1_W0,
    ELEMENT_DOWN_R0_W1,
    ELEMENT_DOWN_R1_W0,
    ELEMENT_R0,
    ELEMENT_DRAIN
  } element_t;

  logic        start_pin_q;
  logic        start_pin_prev_q;
  logic        test_mode_q;
  logic        start;

  logic        busy_q;
  logic        done_q;
  logic        fail_q;
  logic        mbist_done_q;
  element_t    element_q;
  logic [7:0]  address_q;
  logic        write_phase_q;
  logic [1:0]  drain_q;
  bist_ctrl_t  bist_q;
  logic        read_expect_q;

  // register the pin and start on its rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pin_q      <= 1'b0;
      start_pin_prev_q <= 1'b0;
      test_mode_q      <= 1'b0;
    end else begin
      start_pin_q      <= start_pin;
      start_pin_prev_q <= start_pin_q;
      test_mode_q      <= test_mode;
    end
  end

  assign start = ~busy_q & (start_register | (test_mode_q & start_pin_q & ~start_pin_prev_q));

  // -------------------------------------------------------------------------
  // Operation of this cycle
  // -------------------------------------------------------------------------

  logic        two_ops;
  logic        descending;
  logic        op_write;
  logic        op_value;
  logic        last_address;
  logic        element_end;
  element_t    element_next;
  logic [7:0]  address_next;

  always_comb begin
    two_ops    = (element_q != ELEMENT_W0) && (element_q != ELEMENT_R0);
    descending = (element_q == ELEMENT_DOWN_R0_W1) || (element_q == ELEMENT_DOWN_R1_W0);

    // read the old value, then write its complement
    case (element_q)
      ELEMENT_W0:         op_value = 1'b0;
      ELEMENT_UP_R0_W1:   op_value = write_phase_q;
      ELEMENT_UP_R1_W0:   op_value = ~write_phase_q;
      ELEMENT_DOWN_R0_W1: op_value = write_phase_q;
      ELEMENT_DOWN_R1_W0: op_value = ~write_phase_q;
      default:            op_value = 1'b0;
    endcase
    op_write = (element_q == ELEMENT_W0) || (two_ops && write_phase_q);

    last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);
    element_end  = last_address && (!two_ops || write_phase_q);

    // step the address and the element
    element_next = element_q;
    address_next = address_q;
    if (!two_ops || write_phase_q) begin
      address_next = descending ? address_q - 8'd1 : address_q + 8'd1;
    end
    if (element_end) begin
      element_next = element_t'(element_q + 3'd1);
      address_next = (element_next == ELEMENT_DOWN_R0_W1 || element_next == ELEMENT_DOWN_R1_W0)
                   ? 8'd255 : 8'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Sequence and broadcast
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      done_q        <= 1'b0;
      fail_q        <= 1'b0;
      mbist_done_q  <= 1'b0;
      element_q     <= ELEMENT_W0;
      address_q     <= 8'd0;
      write_phase_q <= 1'b0;
      drain_q       <= 2'd0;
      read_expect_q <= 1'b0;
      // clear the wrappers' fail flags, which have no reset of their own
      bist_q        <= '{clear: 1'b1, default: '0};
    end else begin
      // check the word read in the previous cycle
      bist_q              <= '0;
      bist_q.active       <= busy_q;
      bist_q.check        <= bist_q.active & bist_q.ce & ~bist_q.we;
      bist_q.expect_value <= read_expect_q;

      if (start) begin
        busy_q        <= 1'b1;
        done_q        <= 1'b0;
        fail_q        <= 1'b0;
        mbist_done_q  <= 1'b0;
        element_q     <= ELEMENT_W0;
        address_q     <= 8'd0;
        write_phase_q <= 1'b0;
        drain_q       <= 2'd0;
        bist_q.clear  <= 1'b1;
      end else if (busy_q && element_q != ELEMENT_DRAIN) begin
        bist_q.ce     <= 1'b1;
        bist_q.we     <= op_write;
        bist_q.addr   <= address_q;
        bist_q.wdata  <= op_value;
        read_expect_q <= op_value;
        element_q     <= element_next;
        address_q     <= address_next;
        write_phase_q <= two_ops & ~write_phase_q;
      end else if (busy_q) begin
        // Wait two cycles for the last compare to reach the fail flags.
        drain_q <= drain_q + 2'd1;
        if (drain_q == 2'd2) begin
          busy_q        <= 1'b0;
          done_q        <= 1'b1;
          fail_q        <= |macro_fail;
          mbist_done_q  <= 1'b1;
          bist_q.active <= 1'b0;
        end
      end
    end
  end

  assign bist       = bist_q;
  assign busy       = busy_q;
  assign done       = done_q;
  assign mbist_done = mbist_done_q;
  assign mbist_fail = fail_q;

endmodule
