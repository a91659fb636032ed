// ASAP7 sequential cells for netlist simulation

// Flip-flops update in the nonblocking region, after every clock buffer and
// gate of the same edge has settled. Zero-delay primitives would otherwise let
// a flop on a gated clock see the new value of a flop on the root clock.

`define PME_DFFHQN(NAME) \
module NAME (output logic QN, input logic D, input logic CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define PME_SDFH(NAME) \
module NAME (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(posedge CLK) QN <= SE ? ~SI : ~D; \
endmodule

// set wins over reset, as in the Liberty function
`define PME_DFFASRHQN(NAME) \
module NAME (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= 1'b0; \
    else if (!RESETN) QN <= 1'b1; \
    else QN <= ~D; \
endmodule

`define PME_DLL(NAME) \
module NAME (output logic Q, input logic D, input logic CLK); \
  always_latch if (!CLK) Q = D; \
endmodule

`define PME_DHL(NAME) \
module NAME (output logic Q, input logic D, input logic CLK); \
  always_latch if (CLK) Q = D; \
endmodule

`define PME_ICG(NAME) \
module NAME (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable_latched; \
  always_latch if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

// Build every cell for each threshold voltage
`define PME_SEQ_CELLS(VT) \
`PME_DFFHQN(DFFHQNx1_ASAP7_75t_``VT) \
`PME_DFFHQN(DFFHQNx2_ASAP7_75t_``VT) \
`PME_DFFHQN(DFFHQNx3_ASAP7_75t_``VT) \
`PME_SDFH(SDFHx1_ASAP7_75t_``VT) \
`PME_SDFH(SDFHx2_ASAP7_75t_``VT) \
`PME_SDFH(SDFHx3_ASAP7_75t_``VT) \
`PME_SDFH(SDFHx4_ASAP7_75t_``VT) \
`PME_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_``VT) \
`PME_DLL(DLLx1_ASAP7_75t_``VT) \
`PME_DLL(DLLx2_ASAP7_75t_``VT) \
`PME_DLL(DLLx3_ASAP7_75t_``VT) \
`PME_DHL(DHLx1_ASAP7_75t_``VT) \
`PME_DHL(DHLx2_ASAP7_75t_``VT) \
`PME_DHL(DHLx3_ASAP7_75t_``VT) \
`PME_ICG(ICGx1_ASAP7_75t_``VT) \
`PME_ICG(ICGx2_ASAP7_75t_``VT) \
`PME_ICG(ICGx3_ASAP7_75t_``VT) \
`PME_ICG(ICGx4_ASAP7_75t_``VT)

`PME_SEQ_CELLS(R)
`PME_SEQ_CELLS(L)
`PME_SEQ_CELLS(SL)
