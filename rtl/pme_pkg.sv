// Corbina-PME shared types

package pme_pkg;

  // token kinds from the decoder to the copy engine
  typedef enum logic [1:0] {
    TOKEN_LITERALS = 2'd0,
    TOKEN_COPY     = 2'd1,
    TOKEN_START    = 2'd2,
    TOKEN_END      = 2'd3
  } token_kind_t;

  // body status codes, as the end-of-body record reports them
  localparam logic [7:0] STATUS_OK            = 8'd0;
  localparam logic [7:0] STATUS_BAD_HEADER    = 8'd1;
  localparam logic [7:0] STATUS_BAD_BLOCK     = 8'd2;
  localparam logic [7:0] STATUS_BAD_STORED    = 8'd3;
  localparam logic [7:0] STATUS_BAD_CODE      = 8'd4;
  localparam logic [7:0] STATUS_BAD_DISTANCE  = 8'd5;
  localparam logic [7:0] STATUS_TRUNCATED     = 8'd6;
  localparam logic [7:0] STATUS_BAD_TRAILER   = 8'd7;
  localparam logic [7:0] STATUS_BAD_KEEP      = 8'd8;

  // table targets of a configuration access
  localparam logic [1:0] TABLE_CLASS     = 2'd0;
  localparam logic [1:0] TABLE_AUTOMATON = 2'd1;
  localparam logic [1:0] TABLE_PATTERN   = 2'd2;

  // BIST broadcast to every memory wrapper
  typedef struct packed {
    logic       active;
    logic       clear;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       wdata;
    logic       check;
    logic       expect_value;
  } bist_ctrl_t;

  // macro indexes of the BIST result
  localparam int MACRO_WINDOW0   = 0;
  localparam int MACRO_WINDOW1   = 1;
  localparam int MACRO_WINDOW2   = 2;
  localparam int MACRO_WINDOW3   = 3;
  localparam int MACRO_AUTOMATON0 = 4;
  localparam int MACRO_AUTOMATON1 = 5;
  localparam int MACRO_BITMAP_EVEN = 6;
  localparam int MACRO_BITMAP_ODD  = 7;
  localparam int MACRO_PATTERN   = 8;
  localparam int MACRO_HUFFMAN   = 9;

endpackage
