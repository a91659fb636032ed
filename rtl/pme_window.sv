// History window

module pme_window
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // copy engine
  input  logic              win_read_valid,
  output logic              win_read_ready,
  input  logic [26:0]       win_read_word,
  output logic              win_read_data_valid,
  output logic [255:0]      win_read_data,
  input  logic              win_write_valid,
  output logic              win_write_ready,
  input  logic [26:0]       win_write_word,
  input  logic [255:0]      win_write_data,
  input  logic [26:0]       assembly_word,
  input  logic [255:0]      assembly_data,
  input  logic [2:0]        stage_valid,
  input  logic [2:0][26:0]  stage_word,
  input  logic [2:0][255:0] stage_data,

  // scanner fetch
  input  logic              fetch_valid,
  input  logic [26:0]       fetch_word,
  output logic              fetch_data_valid,
  output logic [255:0]      fetch_data,

  // memory test
  input  bist_ctrl_t        bist,
  output logic [3:0]        bist_fail
);

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  logic [1:0]  fetch_bank;
  logic [1:0]  read_bank;
  logic [1:0]  write_bank;
  logic        write_go;
  logic        read_go;
  logic [3:0]  fetch_hit;
  logic [3:0]  write_hit;
  logic [3:0]  read_hit;

  assign fetch_bank = fetch_word[1:0];
  assign read_bank  = win_read_word[1:0];
  assign write_bank = win_write_word[1:0];

  // serve the fetch, then the write, then the copy read
  assign win_write_ready = !(fetch_valid && fetch_bank == write_bank);
  assign write_go        = win_write_valid && win_write_ready;
  assign win_read_ready  = !(fetch_valid && fetch_bank == read_bank) &&
                           !(write_go && write_bank == read_bank);
  assign read_go         = win_read_valid && win_read_ready;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [3:0][255:0] bank_rdata;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign fetch_hit[k] = fetch_valid && fetch_bank == 2'(k);
    assign write_hit[k] = write_go && write_bank == 2'(k);
    assign read_hit[k]  = read_go && read_bank == 2'(k);

    assign ce = fetch_hit[k] || write_hit[k] || read_hit[k];
    assign we = write_hit[k];

    always_comb begin
      if (fetch_hit[k]) begin
        addr = fetch_word[9:2];
      end else if (write_hit[k]) begin
        addr = win_write_word[9:2];
      end else begin
        addr = win_read_word[9:2];
      end
    end

    pme_sram_256x256 u_sram (
      .clk       (clk),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (win_write_data),
      .rdata     (bank_rdata[k]),
      .bist      (bist),
      .bist_fail (bist_fail[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data with forwarding
  // ---------------------------------------------------------------------------

  logic        fetch_pending;
  logic [26:0] fetch_word_q;
  logic        read_pending;
  logic [26:0] read_word_q;
  logic [4:0]  fetch_hit_q;
  logic [4:0]  read_hit_q;
  logic [3:0]  fetch_place;
  logic [3:0]  read_place;
  logic        assembly_lsb_q;
  logic        stage_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending       <= 1'b0;
      read_pending        <= 1'b0;
      fetch_data_valid    <= 1'b0;
    end else begin
      fetch_pending       <= fetch_valid;
      read_pending        <= read_go;
      fetch_data_valid    <= fetch_pending;
    end
  end

  // find the request's word in the assembly register or the write stage
  function automatic logic [4:0] locate(
    input logic [26:0]      word,
    input logic [26:0]      asm_word,
    input logic [2:0]       entry_valid,
    input logic [2:0][26:0] entry_word
  );
    logic [4:0] hit;
    hit[0] = (word == asm_word);
    for (int i = 0; i < 3; i++) begin
      hit[i+1] = entry_valid[i] && (word == entry_word[i]);
    end
    hit[4] = (word == asm_word + 27'd1);
    return hit;
  endfunction

  always_ff @(posedge clk) begin
    fetch_word_q   <= fetch_word;
    read_word_q    <= win_read_word;
    fetch_hit_q    <= locate(fetch_word, assembly_word, stage_valid, stage_word);
    read_hit_q     <= locate(win_read_word, assembly_word, stage_valid, stage_word);
    assembly_lsb_q <= assembly_word[0];
  end

  assign win_read_data_valid = read_pending;

  // The match is made by full word number in the request cycle. A word that
  // completes in that cycle moves from the assembly register into entry 0,
  // the others move up one and the next word takes the assembly register,
  // which the word number's low bit shows. A word in the write stage cannot
  // be written in the request cycle, since the access holds its bank.
  assign stage_shift = (assembly_word[0] != assembly_lsb_q);
  assign fetch_place = stage_shift ? {fetch_hit_q[2:0], fetch_hit_q[4]} : fetch_hit_q[3:0];
  assign read_place  = stage_shift ? {read_hit_q[2:0], read_hit_q[4]} : read_hit_q[3:0];

  function automatic logic [255:0] forward(
    input logic [3:0]        place,
    input logic [1:0]        bank,
    input logic [3:0][255:0] bank_data,
    input logic [255:0]      asm_data,
    input logic [2:0][255:0] entry_data
  );
    logic [255:0] result;
    result = (place == 4'd0) ? bank_data[bank] : '0;
    result = result | ({256{place[0]}} & asm_data);
    for (int i = 0; i < 3; i++) begin
      result = result | ({256{place[i+1]}} & entry_data[i]);
    end
    return result;
  endfunction

  logic [255:0] fetch_next;

  assign fetch_next    = forward(fetch_place, fetch_word_q[1:0], bank_rdata, assembly_data, stage_data);
  assign win_read_data = forward(read_place, read_word_q[1:0], bank_rdata, assembly_data, stage_data);

  logic fetch_clk;

  pme_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_pending),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_data <= fetch_next;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [3:0] fetch_match;
  logic [3:0] read_match;

  assign fetch_match = 4'(locate(fetch_word_q, assembly_word, stage_valid, stage_word));
  assign read_match  = 4'(locate(read_word_q, assembly_word, stage_valid, stage_word));

  // Check that forwarding finds a word in one place at most, and where it
  // now lies. Entries dropped at the end of a body are left out.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fetch_pending |-> $onehot0(fetch_place) &&
      ((fetch_place ^ fetch_match) & {stage_valid, 1'b1}) == 4'd0);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_pending |-> ((read_place ^ read_match) & {stage_valid, 1'b1}) == 4'd0);

  // check one access per bank
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(write_go && fetch_valid && write_bank == fetch_bank) &&
    !(read_go && fetch_valid && read_bank == fetch_bank) &&
    !(read_go && write_go && read_bank == write_bank));

endmodule
