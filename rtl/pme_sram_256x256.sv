// 256-bit memory wrapper with BIST access

module pme_sram_256x256
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  bist_ctrl_t   bist,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;

  // hand the port to BIST while it runs
  assign macro_ce    = bist.active ? bist.ce : ce;
  assign macro_we    = bist.active ? bist.we : we;
  assign macro_addr  = bist.active ? bist.addr : addr;
  assign macro_wdata = bist.active ? {256{bist.wdata}} : wdata;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // compare the word read in the previous cycle
  always_ff @(posedge clk) begin
    if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (bist.check && (rdata != {256{bist.expect_value}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
