// Constants shared by the spine and the bank partitions.
package rop_pkg;

  // LANE FIFO
  // Covers the credit loop at one fragment per clock: spine counter, wire station, bank
  // port flop, FIFO, credit port flop, wire station back, with two entries of margin.
  localparam int LANE_FIFO_DEPTH = 10;

  // LANE WORD
  localparam int COLOR_LSB = 0;           // R [15:0], G [31:16], B [47:32], A [63:48]
  localparam int COLOR_BITS = 64;
  localparam int ALPHA_LSB = 64;
  localparam int ALPHA_BITS = 16;
  localparam int INDEX_LSB = 80;          // pixel index in the lane

  function automatic int index_bits(input int lanes_per_bank);
    return (lanes_per_bank == 1) ? 9 : 8;
  endfunction

  function automatic int lane_word_bits(input int lanes_per_bank);
    return INDEX_LSB + index_bits(lanes_per_bank);
  endfunction

  // RESOLVE INTERFACE
  localparam int PAIR_INDEX_BITS = 8;     // {y[4:1], x[5:2]}
  localparam int PIXEL_BITS = 80;         // [63:0] RGBA, [79:64] revealage
  localparam int RESPONSE_BITS = 160;     // [79:0] pixel x even, [159:80] pixel x odd

  // FP16 CONSTANTS
  localparam logic [15:0] FP16_ONE = 16'h3C00;
  localparam logic [15:0] FP16_NAN = 16'h7E00;
  localparam logic [14:0] FP16_INFINITY = 15'h7C00;

  // FP16 PIPELINE REGISTERS
  typedef struct packed {
    logic        nan;
    logic        infinite;
    logic        sign;                  // sign of the larger operand
    logic        both_negative;         // sign of an exact zero
    logic [4:0]  exponent;              // of the larger operand, at least 1
    logic [14:0] raw_sum;               // carry, hidden bit, fraction, guard, round, sticky
  } partial_sum_t;

  typedef struct packed {
    logic        nan;
    logic        infinite;
    logic        zero;
    logic        sign;
    logic [6:0]  exponent;              // two's complement, for a leading one at bit 21
    logic [21:0] mantissa_product;
  } partial_product_t;

  // RESET CLEAR VALUES
  localparam logic [63:0] RESET_CLEAR_RGBA = 64'h0;
  localparam logic [15:0] RESET_CLEAR_REVEAL = FP16_ONE;

endpackage
