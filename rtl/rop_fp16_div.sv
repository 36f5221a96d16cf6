// IEEE binary16 division, round to nearest even, in five register stages.
module rop_fp16_div (
  input  logic        clk,
  input  logic [4:0]  stage_enable,       // loads the register of each stage
  input  logic [15:0] dividend,
  input  logic [15:0] divisor,
  output logic [15:0] quotient            // after the fifth stage register
);

  // CLASSIFY
  logic dividend_nan;
  logic dividend_infinite;
  logic dividend_zero;
  logic divisor_nan;
  logic divisor_infinite;
  logic divisor_zero;

  assign dividend_nan = (dividend[14:10] == 5'h1F) && (dividend[9:0] != 10'h0);
  assign dividend_infinite = (dividend[14:0] == 15'h7C00);
  assign dividend_zero = (dividend[14:0] == 15'h0);
  assign divisor_nan = (divisor[14:10] == 5'h1F) && (divisor[9:0] != 10'h0);
  assign divisor_infinite = (divisor[14:0] == 15'h7C00);
  assign divisor_zero = (divisor[14:0] == 15'h0);

  // NORMALIZE
  // Subnormal operands are shifted up to a leading one, and their exponents go below 1.
  logic [3:0]         dividend_shift;
  logic [3:0]         divisor_shift;
  logic [10:0]        dividend_mantissa;
  logic [10:0]        divisor_mantissa;
  logic [4:0]         dividend_exponent;
  logic [4:0]         divisor_exponent;

  always_comb begin
    dividend_shift = 4'd0;
    divisor_shift = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (dividend[i]) begin
        dividend_shift = 4'(10 - i);
      end
      if (divisor[i]) begin
        divisor_shift = 4'(10 - i);
      end
    end
    if (dividend[14:10] != 5'h0) begin
      dividend_shift = 4'd0;
    end
    if (divisor[14:10] != 5'h0) begin
      divisor_shift = 4'd0;
    end
  end

  assign dividend_mantissa = {dividend[14:10] != 5'h0, dividend[9:0]} << dividend_shift;
  assign divisor_mantissa = {divisor[14:10] != 5'h0, divisor[9:0]} << divisor_shift;
  assign dividend_exponent = (dividend[14:10] == 5'h0) ? 5'd1 : dividend[14:10];
  assign divisor_exponent = (divisor[14:10] == 5'h0) ? 5'd1 : divisor[14:10];

  // STAGE 1
  logic        nan_1;
  logic        infinite_1;
  logic        zero_1;
  logic        sign_1;
  logic [4:0]  dividend_exponent_1;
  logic [4:0]  divisor_exponent_1;
  logic [3:0]  dividend_shift_1;
  logic [3:0]  divisor_shift_1;
  logic [10:0] dividend_1;
  logic [10:0] divisor_1;

  always_ff @(posedge clk) begin
    if (stage_enable[0]) begin
      nan_1 <= dividend_nan || divisor_nan || (dividend_infinite && divisor_infinite) || (dividend_zero && divisor_zero);
      infinite_1 <= dividend_infinite || divisor_zero;
      zero_1 <= divisor_infinite || dividend_zero;
      sign_1 <= dividend[15] ^ divisor[15];
      dividend_exponent_1 <= dividend_exponent;
      divisor_exponent_1 <= divisor_exponent;
      dividend_shift_1 <= dividend_shift;
      divisor_shift_1 <= divisor_shift;
      dividend_1 <= dividend_mantissa;
      divisor_1 <= divisor_mantissa;
    end
  end

  // PRESCALE
  // A dividend below the divisor is doubled, so the quotient lies in [1, 2) and its
  // leading bit is 1. Both remainders are formed at once and the compare picks one.
  logic [10:0] single_remainder;
  logic [10:0] doubled_remainder;
  logic        dividend_below;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        doubled_borrow;                // never set: twice a normalized mantissa exceeds any divisor
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] first_remainder;

  rop_prefix_subtract #(.WIDTH(12), .KEEP(11)) u_single (
    .minuend    ({1'b0, dividend_1}),
    .subtrahend ({1'b0, divisor_1}),
    .difference (single_remainder),
    .borrow     (dividend_below)
  );

  rop_prefix_subtract #(.WIDTH(12), .KEEP(11)) u_doubled (
    .minuend    ({dividend_1, 1'b0}),
    .subtrahend ({1'b0, divisor_1}),
    .difference (doubled_remainder),
    .borrow     (doubled_borrow)
  );

  assign first_remainder = dividend_below ? doubled_remainder : single_remainder;

  // FIRST FRACTION BIT
  logic [10:0] second_difference;
  logic        second_borrow;
  logic [10:0] second_remainder;

  rop_prefix_subtract #(.WIDTH(12), .KEEP(11)) u_second (
    .minuend    ({first_remainder, 1'b0}),
    .subtrahend ({1'b0, divisor_1}),
    .difference (second_difference),
    .borrow     (second_borrow)
  );

  assign second_remainder = second_borrow ? {first_remainder[9:0], 1'b0} : second_difference;

  // STAGE 2
  logic        nan_2;
  logic        infinite_2;
  logic        zero_2;
  logic        sign_2;
  logic [7:0]  exponent_2;
  logic [10:0] divisor_2;
  logic [12:0] triple_2;
  logic [10:0] remainder_2;
  logic        bits_2;                        // fraction bits from the top

  always_ff @(posedge clk) begin
    if (stage_enable[1]) begin
      nan_2 <= nan_1;
      infinite_2 <= infinite_1;
      zero_2 <= zero_1;
      sign_2 <= sign_1;
      exponent_2 <= 8'(dividend_exponent_1) - 8'(dividend_shift_1) - 8'(divisor_exponent_1) + 8'(divisor_shift_1) + 8'd15 - 8'(dividend_below);
      divisor_2 <= divisor_1;
      triple_2 <= {2'b00, divisor_1} + {1'b0, divisor_1, 1'b0};
      remainder_2 <= second_remainder;
      bits_2 <= !second_borrow;
    end
  end

  // STAGES 3 AND 4
  // Two radix-4 steps in each stage give four more fraction bits.
  logic [1:0]  digit_3a;
  logic [1:0]  digit_3b;
  logic [10:0] remainder_3a;
  logic [10:0] remainder_3b;

  rop_divide_step u_step_3a (
    .remainder      (remainder_2),
    .divisor        (divisor_2),
    .triple         (triple_2),
    .digit          (digit_3a),
    .remainder_next (remainder_3a)
  );

  rop_divide_step u_step_3b (
    .remainder      (remainder_3a),
    .divisor        (divisor_2),
    .triple         (triple_2),
    .digit          (digit_3b),
    .remainder_next (remainder_3b)
  );

  logic        nan_3;
  logic        infinite_3;
  logic        zero_3;
  logic        sign_3;
  logic [7:0]  exponent_3;
  logic [10:0] divisor_3;
  logic [12:0] triple_3;
  logic [10:0] remainder_3;
  logic [4:0]  bits_3;

  always_ff @(posedge clk) begin
    if (stage_enable[2]) begin
      nan_3 <= nan_2;
      infinite_3 <= infinite_2;
      zero_3 <= zero_2;
      sign_3 <= sign_2;
      exponent_3 <= exponent_2;
      divisor_3 <= divisor_2;
      triple_3 <= triple_2;
      remainder_3 <= remainder_3b;
      bits_3 <= {bits_2, digit_3a, digit_3b};
    end
  end

  logic [1:0]  digit_4a;
  logic [1:0]  digit_4b;
  logic [10:0] remainder_4a;
  logic [10:0] remainder_4b;

  rop_divide_step u_step_4a (
    .remainder      (remainder_3),
    .divisor        (divisor_3),
    .triple         (triple_3),
    .digit          (digit_4a),
    .remainder_next (remainder_4a)
  );

  rop_divide_step u_step_4b (
    .remainder      (remainder_4a),
    .divisor        (divisor_3),
    .triple         (triple_3),
    .digit          (digit_4b),
    .remainder_next (remainder_4b)
  );

  logic        nan_4;
  logic        infinite_4;
  logic        zero_4;
  logic        sign_4;
  logic [7:0]  exponent_4;
  logic [10:0] divisor_4;
  logic [12:0] triple_4;
  logic [10:0] remainder_4;
  logic [8:0]  bits_4;

  always_ff @(posedge clk) begin
    if (stage_enable[3]) begin
      nan_4 <= nan_3;
      infinite_4 <= infinite_3;
      zero_4 <= zero_3;
      sign_4 <= sign_3;
      exponent_4 <= exponent_3;
      divisor_4 <= divisor_3;
      triple_4 <= triple_3;
      remainder_4 <= remainder_4b;
      bits_4 <= {bits_3, digit_4a, digit_4b};
    end
  end

  // STAGE 5
  // The last radix-4 step gives the lowest fraction bit and the guard bit, and the
  // remainder that is left becomes the sticky bit.
  logic [1:0]  digit_5;
  logic [10:0] remainder_5;

  rop_divide_step u_step_5 (
    .remainder      (remainder_4),
    .divisor        (divisor_4),
    .triple         (triple_4),
    .digit          (digit_5),
    .remainder_next (remainder_5)
  );

  // The exponent is known since stage 2, so the subnormal shift is prepared here as well.
  logic              subnormal_4;
  logic              overflow_4;
  logic [3:0]        right_shift_4;
  logic signed [7:0] exponent_signed_4;

  assign exponent_signed_4 = exponent_4;
  assign subnormal_4 = (exponent_signed_4 <= 8'sd0);
  assign overflow_4 = (exponent_signed_4 >= 8'sd31);

  always_comb begin
    if (!subnormal_4) begin
      right_shift_4 = 4'd0;
    end else if (exponent_signed_4 <= -8'sd11) begin
      right_shift_4 = 4'd12;
    end else begin
      right_shift_4 = 4'(8'sd1 - exponent_signed_4);
    end
  end

  logic        nan_5;
  logic        infinite_5;
  logic        zero_5;
  logic        sign_5;
  logic [4:0]  exponent_field_5;
  logic        overflow_5;
  logic [3:0]  right_shift_5;
  logic [10:0] bits_5;                        // fraction bits [9:0] and the guard bit
  logic        sticky_5;

  always_ff @(posedge clk) begin
    if (stage_enable[4]) begin
      nan_5 <= nan_4;
      infinite_5 <= infinite_4;
      zero_5 <= zero_4;
      sign_5 <= sign_4;
      exponent_field_5 <= subnormal_4 ? 5'h0 : exponent_4[4:0];
      overflow_5 <= overflow_4;
      right_shift_5 <= right_shift_4;
      bits_5 <= {bits_4, digit_5};
      sticky_5 <= (remainder_5 != 11'h0);
    end
  end

  // DENORMALIZE
  // Eleven significand bits and the guard bit are shifted right for a subnormal result, and
  // what falls out joins the sticky bit.
  logic [22:0] shifted;
  logic [9:0]  kept;
  logic        kept_guard;
  logic        kept_sticky;

  assign shifted = 23'({1'b1, bits_5, 12'h0} >> right_shift_5);
  assign kept = shifted[22:13];
  assign kept_guard = shifted[12];
  assign kept_sticky = sticky_5 || (shifted[11:0] != 12'h0);

  // ROUND AND PACK
  // A carry out of the fraction moves a subnormal to the smallest normal, and the largest
  // finite value to infinity.
  logic        round_up;
  logic [14:0] rounded;

  assign round_up = kept_guard && (kept_sticky || kept[0]);
  assign rounded = {exponent_field_5, kept} + {14'h0, round_up};

  always_comb begin
    if (nan_5) begin
      quotient = 16'h7E00;
    end else if (infinite_5 || overflow_5) begin
      quotient = {sign_5, 15'h7C00};
    end else if (zero_5) begin
      quotient = {sign_5, 15'h0};
    end else begin
      quotient = {sign_5, rounded};
    end
  end

endmodule
