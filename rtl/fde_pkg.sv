// Shared widths and formats
package fde_pkg;

  // feature and cell coordinates
  localparam int X_BITS = 14;
  localparam int Y_BITS = 15;
  localparam int CX_BITS = 10;
  localparam int CY_BITS = 11;
  localparam int CLASS_BITS = 3;
  localparam int ORIENT_BITS = 3;

  // tag ring
  localparam int TAG_BITS = 5;
  localparam int TAGS = 32;

  // entry word
  localparam int ENTRY_BITS = 23;
  localparam int SLOTS = 5;
  localparam int OVERFLOW_BIT = 115;

  // lookup slot, from bit 0
  localparam int LK_WORD1 = 0;
  localparam int LK_WORD2 = 8;
  localparam int LK_CY = 16;
  localparam int LK_RX = 27;
  localparam int LK_RY = 33;
  localparam int LK_CLASS = 39;
  localparam int LK_TAG = 42;
  localparam int LK_INDEX = 47;
  localparam int LK_TAGGED = 49;
  localparam int LK_BITS = 50;

  // bank record
  localparam int REC_BITS = 34;

  // flow control
  localparam int FE_BEATS = 11;
  localparam int STOP_THRESHOLD = 4;
  localparam int QUEUE_DEPTH = 6;
  localparam int RESERVATIONS = 8;

  // record kinds
  localparam logic [1:0] KIND_UNMATCHED = 2'd0;
  localparam logic [1:0] KIND_MISSING = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  typedef struct packed {
    logic multi;
    logic [1:0] index;
    logic [TAG_BITS-1:0] tag;
    logic [CLASS_BITS-1:0] class_id;
    logic signed [5:0] ry;
    logic signed [5:0] rx;
    logic [CY_BITS-1:0] cy;
    logic [7:0] word2;
    logic [7:0] word1;
  } lookup_t;

  typedef struct packed {
    logic [3:0] oy;
    logic [3:0] ox;
    logic [CY_BITS-1:0] cy;
    logic alt;
    logic [CLASS_BITS-1:0] class_id;
  } entry_t;

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse8[i] = value[7-i];
    end
  endfunction

  // hash input u = cy[b+5:b-2]
  function automatic logic [7:0] hash_u(input logic [CY_BITS-1:0] cy, input int bank_bits);
    logic [CY_BITS+1:0] wide;
    wide = {cy, 2'b00};
    hash_u = wide[bank_bits+7 -: 8];
  endfunction

  function automatic logic [7:0] home_word(input logic [CX_BITS-1:0] cx,
                                           input logic [CY_BITS-1:0] cy,
                                           input int bank_bits);
    home_word = cx[9:2] ^ hash_u(cy, bank_bits);
  endfunction

  function automatic logic [7:0] alternate_word(input logic [CX_BITS-1:0] cx,
                                                input logic [CY_BITS-1:0] cy,
                                                input int bank_bits);
    logic [7:0] column;
    column = cx[9:2];
    alternate_word = {column[6:0], column[7]} ^ reverse8(hash_u(cy, bank_bits)) ^ 8'h01;
  endfunction

  // cx[9:2] of an entry from its word, the inverse of both hashes
  function automatic logic [7:0] column_of_word(input logic [7:0] word,
                                                input logic alt,
                                                input logic [CY_BITS-1:0] cy,
                                                input int bank_bits);
    logic [7:0] rotated;
    rotated = word ^ reverse8(hash_u(cy, bank_bits)) ^ 8'h01;
    if (alt) begin
      column_of_word = {rotated[0], rotated[7:1]};
    end else begin
      column_of_word = word ^ hash_u(cy, bank_bits);
    end
  endfunction

  function automatic logic [3:0] bank_of(input logic [CX_BITS-1:0] cx,
                                         input logic [CY_BITS-1:0] cy,
                                         input int bank_bits);
    case (bank_bits)
      4: bank_of = {cy[1:0], cx[1:0]};
      3: bank_of = {1'b0, cy[0], cx[1:0]};
      default: bank_of = {2'b00, cx[1:0]};
    endcase
  endfunction

endpackage
