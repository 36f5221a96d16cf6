// First half of the binary16 multiplier: operand classes, exponent sum and mantissa product.
module rop_fp16_mul_product (
  input  logic                      [15:0] a,
  input  logic                      [15:0] b,
  output rop_pkg::partial_product_t        partial
);

  // OPERAND CLASSES
  logic a_nan;
  logic b_nan;
  logic a_infinite;
  logic b_infinite;
  logic a_zero;
  logic b_zero;

  assign a_nan = (a[14:10] == 5'h1F) && (a[9:0] != 10'h0);
  assign b_nan = (b[14:10] == 5'h1F) && (b[9:0] != 10'h0);
  assign a_infinite = (a[14:0] == rop_pkg::FP16_INFINITY);
  assign b_infinite = (b[14:0] == rop_pkg::FP16_INFINITY);
  assign a_zero = (a[14:0] == 15'h0);
  assign b_zero = (b[14:0] == 15'h0);

  // EXPONENT AND MANTISSA PRODUCT
  // The exponent is biased so that a product with its leading one at bit 21 needs no shift.
  logic [4:0]  a_exponent;
  logic [4:0]  b_exponent;
  logic [10:0] a_mantissa;
  logic [10:0] b_mantissa;

  assign a_exponent = (a[14:10] == 5'h0) ? 5'h1 : a[14:10];
  assign b_exponent = (b[14:10] == 5'h0) ? 5'h1 : b[14:10];
  assign a_mantissa = {a[14:10] != 5'h0, a[9:0]};
  assign b_mantissa = {b[14:10] != 5'h0, b[9:0]};

  always_comb begin
    partial.nan = a_nan || b_nan || (a_infinite && b_zero) || (b_infinite && a_zero);
    partial.infinite = a_infinite || b_infinite;
    partial.zero = a_zero || b_zero;
    partial.sign = a[15] ^ b[15];
    partial.exponent = {2'b00, a_exponent} + {2'b00, b_exponent} - 7'd14;
    partial.mantissa_product = a_mantissa * b_mantissa;
  end

endmodule
