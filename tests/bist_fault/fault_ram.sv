// Single-port memory model with an injected fault

module fault_ram
  import bist_fault_pkg::*;
#(
  parameter int BITS = 64
) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);

  logic [BITS-1:0] mem [0:255];
  int              index;

  // Name the macro by the path of its instance
  initial begin
    index = macro_index($sformatf("%m"));
    if (index < 0) $fatal(1, "bist fault: no macro index for %m");
    macro_models[index]++;
  end

  // Apply the selected fault on the way in and out of the array
  always @(posedge clk) begin
    logic [7:0]      address;
    logic [BITS-1:0] word;
    bit              faulty;

    faulty = fault_macro == index;
    if (ce_in) begin
      address = addr_in;
      // An address line stuck at 0 folds the upper half of its range onto the lower.
      if (faulty && fault_kind == FAULT_ALIAS) address[fault_bit % 8] = 1'b0;
      word = mem[address];
      if (faulty && address == fault_address[7:0] && fault_kind == FAULT_STUCK0) word[fault_bit % BITS] = 1'b0;
      if (faulty && address == fault_address[7:0] && fault_kind == FAULT_STUCK1) word[fault_bit % BITS] = 1'b1;
      rd_out <= word;
      if (we_in) mem[address] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
