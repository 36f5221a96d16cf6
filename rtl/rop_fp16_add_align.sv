// First half of the binary16 adder: operand classes, alignment and the mantissa sum.
module rop_fp16_add_align (
  input  logic                  [15:0] a,
  input  logic                  [15:0] b,
  output rop_pkg::partial_sum_t        partial
);

  // OPERAND CLASSES
  logic a_nan;
  logic b_nan;
  logic a_infinite;
  logic b_infinite;

  assign a_nan = (a[14:10] == 5'h1F) && (a[9:0] != 10'h0);
  assign b_nan = (b[14:10] == 5'h1F) && (b[9:0] != 10'h0);
  assign a_infinite = (a[14:0] == rop_pkg::FP16_INFINITY);
  assign b_infinite = (b[14:0] == rop_pkg::FP16_INFINITY);

  // EXPONENT DISTANCE
  // Taken from the exponents alone, so it runs beside the full magnitude compare.
  logic [4:0] a_exponent;
  logic [4:0] b_exponent;
  logic [5:0] a_minus_b;
  logic [4:0] b_minus_a;
  logic [4:0] distance;
  logic [3:0] shift;

  assign a_exponent = (a[14:10] == 5'h0) ? 5'h1 : a[14:10];
  assign b_exponent = (b[14:10] == 5'h0) ? 5'h1 : b[14:10];
  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = b_exponent - a_exponent;
  assign distance = a_minus_b[5] ? b_minus_a : a_minus_b[4:0];
  assign shift = (distance > 5'd15) ? 4'd15 : distance[3:0];

  // ORDER BY MAGNITUDE
  logic        swap;
  logic [13:0] larger_mantissa;
  logic [13:0] smaller_mantissa;

  assign swap = (b[14:0] > a[14:0]);
  assign larger_mantissa = swap ? {b[14:10] != 5'h0, b[9:0], 3'b000} : {a[14:10] != 5'h0, a[9:0], 3'b000};
  assign smaller_mantissa = swap ? {a[14:10] != 5'h0, a[9:0], 3'b000} : {b[14:10] != 5'h0, b[9:0], 3'b000};

  // ALIGN
  // The three low places are guard, round and sticky.
  logic [27:0] shifted;
  logic [13:0] aligned;

  assign shifted = {smaller_mantissa, 14'h0} >> shift;
  assign aligned = {shifted[27:15], shifted[14] | (shifted[13:0] != 14'h0)};

  // ADD OR SUBTRACT
  always_comb begin
    partial.nan = a_nan || b_nan || (a_infinite && b_infinite && (a[15] != b[15]));
    partial.infinite = a_infinite || b_infinite;
    partial.sign = swap ? b[15] : a[15];
    partial.both_negative = a[15] && b[15];
    partial.exponent = a_minus_b[5] ? b_exponent : a_exponent;
    if (a[15] != b[15]) begin
      partial.raw_sum = {1'b0, larger_mantissa} - {1'b0, aligned};
    end else begin
      partial.raw_sum = {1'b0, larger_mantissa} + {1'b0, aligned};
    end
  end

endmodule
