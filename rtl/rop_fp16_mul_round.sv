// Second half of the binary16 multiplier: normalize, round to nearest even and pack.
module rop_fp16_mul_round (
  input  rop_pkg::partial_product_t        partial,
  output logic                      [15:0] product
);

  // NORMALIZE
  // A positive exponent allows a left shift down to exponent 1, stopped by a marker bit;
  // a lower one needs a right shift into the subnormal range with the lost bits as sticky.
  logic        underflow;
  logic [6:0]  limit;
  logic [31:1] marked;
  logic [4:0]  left_shift;
  logic [15:1] count_half;
  logic [7:1]  count_byte;
  logic [3:1]  count_nibble;
  logic        count_top;
  logic [3:0]  right_shift;
  logic [21:0] shifted_left;
  logic [35:0] shifted_right;
  logic [6:0]  result_exponent;
  logic [10:0] mantissa;
  logic        guard;
  logic        sticky;

  assign underflow = partial.exponent[6] || (partial.exponent == 7'd0);
  assign limit = partial.exponent - 7'd1;
  assign marked = {partial.mantissa_product, 9'h1FF} | ((limit > 7'd21) ? 31'h0 : (31'h4000_0000 >> limit[4:0]));

  always_comb begin
    left_shift[4] = (marked[31:16] == 16'h0);
    count_half = left_shift[4] ? marked[15:1] : marked[31:17];
    left_shift[3] = (count_half[15:8] == 8'h0);
    count_byte = left_shift[3] ? count_half[7:1] : count_half[15:9];
    left_shift[2] = (count_byte[7:4] == 4'h0);
    count_nibble = left_shift[2] ? count_byte[3:1] : count_byte[7:5];
    left_shift[1] = (count_nibble[3:2] == 2'h0);
    count_top = left_shift[1] ? count_nibble[1] : count_nibble[3];
    left_shift[0] = !count_top;
  end

  assign right_shift = 4'(7'd1 - partial.exponent);
  assign shifted_left = partial.mantissa_product << left_shift;
  assign shifted_right = {partial.mantissa_product, 14'h0} >> right_shift;

  always_comb begin
    if (underflow) begin
      result_exponent = 7'd1;
      mantissa = shifted_right[35:25];
      guard = shifted_right[24];
      sticky = (shifted_right[23:0] != 24'h0);
    end else begin
      result_exponent = partial.exponent - {2'b00, left_shift};
      mantissa = shifted_left[21:11];
      guard = shifted_left[10];
      sticky = (shifted_left[9:0] != 10'h0);
    end
  end

  // ROUND AND PACK
  logic        round_up;
  logic [4:0]  exponent_field;
  logic [14:0] rounded;

  assign round_up = guard && (sticky || mantissa[0]);
  assign exponent_field = mantissa[10] ? result_exponent[4:0] : 5'h0;
  assign rounded = {exponent_field, mantissa[9:0]} + {14'h0, round_up};

  always_comb begin
    if (partial.nan) begin
      product = rop_pkg::FP16_NAN;
    end else if (partial.infinite || (!partial.zero && (result_exponent >= 7'd31))) begin
      product = {partial.sign, rop_pkg::FP16_INFINITY};
    end else if (partial.zero) begin
      product = {partial.sign, 15'h0};
    end else begin
      product = {partial.sign, rounded};
    end
  end

endmodule
