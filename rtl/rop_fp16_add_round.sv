// Second half of the binary16 adder: normalize, round to nearest even and pack.
module rop_fp16_add_round (
  input  rop_pkg::partial_sum_t        partial,
  output logic                  [15:0] sum
);

  // NORMALIZE
  // A marker bit at the place of exponent 1 stops the left shift there, which leaves
  // a subnormal result without a compare after the count.
  logic [4:0]  limit;
  logic [15:1] marked;
  logic [3:0]  left_shift;
  logic [7:1]  count_byte;
  logic [3:1]  count_nibble;
  logic        count_top;
  logic [13:0] normalized;
  logic [5:0]  result_exponent;
  logic [10:0] mantissa;
  logic        guard;
  logic        sticky;

  assign limit = partial.exponent - 5'd1;
  assign marked = {partial.raw_sum[13:0], 1'b1} | ((limit > 5'd13) ? 15'h0 : (15'h4000 >> limit));

  always_comb begin
    left_shift[3] = (marked[15:8] == 8'h0);
    count_byte = left_shift[3] ? marked[7:1] : marked[15:9];
    left_shift[2] = (count_byte[7:4] == 4'h0);
    count_nibble = left_shift[2] ? count_byte[3:1] : count_byte[7:5];
    left_shift[1] = (count_nibble[3:2] == 2'h0);
    count_top = left_shift[1] ? count_nibble[1] : count_nibble[3];
    left_shift[0] = !count_top;
  end

  assign normalized = partial.raw_sum[13:0] << left_shift;

  always_comb begin
    if (partial.raw_sum[14]) begin
      result_exponent = {1'b0, partial.exponent} + 6'd1;
      mantissa = partial.raw_sum[14:4];
      guard = partial.raw_sum[3];
      sticky = (partial.raw_sum[2:0] != 3'h0);
    end else begin
      result_exponent = {1'b0, partial.exponent} - {2'b00, left_shift};
      mantissa = normalized[13:3];
      guard = normalized[2];
      sticky = (normalized[1:0] != 2'h0);
    end
  end

  // ROUND AND PACK
  logic        round_up;
  logic [4:0]  exponent_field;
  logic [14:0] rounded;
  logic        result_sign;

  assign round_up = guard && (sticky || mantissa[0]);
  assign exponent_field = mantissa[10] ? result_exponent[4:0] : 5'h0;
  assign rounded = {exponent_field, mantissa[9:0]} + {14'h0, round_up};
  assign result_sign = (partial.raw_sum == 15'h0) ? partial.both_negative : partial.sign;

  always_comb begin
    if (partial.nan) begin
      sum = rop_pkg::FP16_NAN;
    end else if (partial.infinite || (result_exponent == 6'd31)) begin
      sum = {partial.sign, rop_pkg::FP16_INFINITY};
    end else begin
      sum = {result_sign, rounded};
    end
  end

endmodule
