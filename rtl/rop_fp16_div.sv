// IEEE binary16 division, round to nearest even, in five register stages.
module rop_fp16_div (
  input  logic        clk,
  input  logic [4:0]  stage_enable,       // loads the register of each stage
  input  logic [15:0] dividend,
  input  logic        divisor_sign,
  input  logic [10:0] divisor_mantissa,   // shifted up to a leading one unless zero
  input  logic [4:0]  divisor_exponent,   // 1 for a subnormal
  input  logic [3:0]  divisor_shift,      // left shift of a subnormal mantissa
  input  logic        divisor_nan,
  input  logic        divisor_infinite,
  input  logic        divisor_zero,
  output logic [15:0] quotient            // fifth stage register
);

  // CLASSIFY
  logic dividend_nan;
  logic dividend_infinite;
  logic dividend_zero;

  assign dividend_nan = (dividend[14:10] == 5'h1F) && (dividend[9:0] != 10'h0);
  assign dividend_infinite = (dividend[14:0] == 15'h7C00);
  assign dividend_zero = (dividend[14:0] == 15'h0);

  // NORMALIZE
  // A subnormal dividend is shifted up to a leading one, and its exponent goes below 1.
  logic [3:0]  dividend_shift;
  logic [10:0] dividend_mantissa;
  logic [4:0]  dividend_exponent;

  always_comb begin
    dividend_shift = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (dividend[i]) begin
        dividend_shift = 4'(10 - i);
      end
    end
    if (dividend[14:10] != 5'h0) begin
      dividend_shift = 4'd0;
    end
  end

  assign dividend_mantissa = {dividend[14:10] != 5'h0, dividend[9:0]} << dividend_shift;
  assign dividend_exponent = (dividend[14:10] == 5'h0) ? 5'd1 : dividend[14:10];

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
      sign_1 <= dividend[15] ^ divisor_sign;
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

  // The subnormal shift and the exponent field are prepared from the exponent, which is
  // known since stage 2, so that stage 5 only places the last digit and rounds.
  logic              subnormal_3;
  logic              overflow_3;
  logic [3:0]        right_shift_3;
  logic signed [7:0] exponent_signed_3;

  assign exponent_signed_3 = exponent_3;
  assign subnormal_3 = (exponent_signed_3 <= 8'sd0);
  assign overflow_3 = (exponent_signed_3 >= 8'sd31);

  always_comb begin
    if (!subnormal_3) begin
      right_shift_3 = 4'd0;
    end else if (exponent_signed_3 <= -8'sd11) begin
      right_shift_3 = 4'd12;
    end else begin
      right_shift_3 = 4'(8'sd1 - exponent_signed_3);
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
  logic [4:0]  exponent_field_4;
  logic        overflow_4;
  logic [3:0]  right_shift_4;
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
      exponent_field_4 <= subnormal_3 ? 5'h0 : exponent_3[4:0];
      overflow_4 <= overflow_3;
      right_shift_4 <= right_shift_3;
      divisor_4 <= divisor_3;
      triple_4 <= triple_3;
      remainder_4 <= remainder_4b;
      bits_4 <= {bits_3, digit_4a, digit_4b};
    end
  end

  // LAST STEP
  // The last radix-4 step gives the lowest fraction bit and the guard bit. The remainder
  // is zero exactly when four times the old one equals the chosen multiple, so the sticky
  // bit comes from equality compares beside the step instead of after it.
  logic [1:0]  digit_5;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] remainder_5;                   // zero test taken from the compares
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] quadruple_4;
  logic        exact_5;

  rop_divide_step u_step_5 (
    .remainder      (remainder_4),
    .divisor        (divisor_4),
    .triple         (triple_4),
    .digit          (digit_5),
    .remainder_next (remainder_5)
  );

  assign quadruple_4 = {1'b0, remainder_4, 2'b00};
  assign exact_5 = (remainder_4 == 11'h0)
                || (quadruple_4 == {3'b000, divisor_4})
                || (quadruple_4 == {2'b00, divisor_4, 1'b0})
                || (quadruple_4 == {1'b0, triple_4});

  // DENORMALIZE
  // The leading one and the nine fraction bits known from stage 4 are shifted right for a
  // subnormal result while the last step runs. The two late bits are then placed by the
  // shift amount, and what falls out joins the sticky bit.
  logic [22:0] shifted_4;
  logic [9:0]  kept_4;
  logic        guard_4;
  logic        sticky_4;
  logic [13:0] upper_4;
  logic [13:0] upper_increment_4;

  assign shifted_4 = 23'({1'b1, bits_4, 14'h0} >> right_shift_4);
  assign kept_4 = shifted_4[22:13];
  assign guard_4 = shifted_4[12];
  assign sticky_4 = (shifted_4[11:0] != 12'h0);
  assign upper_4 = {exponent_field_4, kept_4[9:1]};
  assign upper_increment_4 = upper_4 + 14'd1;

  logic kept_low;
  logic guard;
  logic sticky;

  assign kept_low = kept_4[0] || ((right_shift_4 == 4'd0) && digit_5[1]);
  assign guard = guard_4 || ((right_shift_4 == 4'd0) && digit_5[0]) || ((right_shift_4 == 4'd1) && digit_5[1]);
  assign sticky = sticky_4 || !exact_5 || ((right_shift_4 != 4'd0) && digit_5[0]) || ((right_shift_4 > 4'd1) && digit_5[1]);

  // ROUND AND PACK
  // A carry out of the fraction moves a subnormal to the smallest normal, and the largest
  // finite value to infinity.
  logic        round_up;
  logic [14:0] rounded;

  assign round_up = guard && (sticky || kept_low);
  assign rounded = {(round_up && kept_low) ? upper_increment_4 : upper_4, kept_low ^ round_up};

  always_ff @(posedge clk) begin
    if (stage_enable[4]) begin
      if (nan_4) begin
        quotient <= 16'h7E00;
      end else if (infinite_4 || overflow_4) begin
        quotient <= {sign_4, 15'h7C00};
      end else if (zero_4) begin
        quotient <= {sign_4, 15'h0};
      end else begin
        quotient <= {sign_4, rounded};
      end
    end
  end

endmodule
