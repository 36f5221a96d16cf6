// IEEE binary16 subtraction, round to nearest even, in two register stages.
module rop_fp16_sub (
  input  logic        clk,
  input  logic [1:0]  stage_enable,       // loads the aligned operands, then the sum
  input  logic [15:0] minuend,
  input  logic [15:0] subtrahend,
  output logic [15:0] difference          // after the second register
);

  // OPERANDS
  // The difference is computed as minuend plus the negated subtrahend.
  logic [15:0] x;
  logic [15:0] y;
  logic        x_nan;
  logic        y_nan;
  logic        x_infinite;
  logic        y_infinite;

  assign x = minuend;
  assign y = {!subtrahend[15], subtrahend[14:0]};
  assign x_nan = (x[14:10] == 5'h1F) && (x[9:0] != 10'h0);
  assign y_nan = (y[14:10] == 5'h1F) && (y[9:0] != 10'h0);
  assign x_infinite = (x[14:0] == 15'h7C00);
  assign y_infinite = (y[14:0] == 15'h7C00);

  // ORDER BY MAGNITUDE
  logic        swap;
  logic [15:0] larger;
  logic [14:0] smaller;

  assign swap = (y[14:0] > x[14:0]);
  assign larger = swap ? y : x;
  assign smaller = swap ? x[14:0] : y[14:0];

  // ALIGN
  // Three bits below the last place: guard, round and sticky.
  logic [4:0]  larger_exponent;
  logic [4:0]  smaller_exponent;
  logic [4:0]  distance;
  logic [3:0]  shift;
  logic [13:0] larger_mantissa;
  logic [13:0] smaller_mantissa;
  logic [27:0] shifted;
  logic [13:0] aligned;

  assign larger_exponent = (larger[14:10] == 5'h0) ? 5'h1 : larger[14:10];
  assign smaller_exponent = (smaller[14:10] == 5'h0) ? 5'h1 : smaller[14:10];
  assign distance = larger_exponent - smaller_exponent;
  assign shift = (distance > 5'd15) ? 4'd15 : distance[3:0];
  assign larger_mantissa = {larger[14:10] != 5'h0, larger[9:0], 3'b000};
  assign smaller_mantissa = {smaller[14:10] != 5'h0, smaller[9:0], 3'b000};
  assign shifted = {smaller_mantissa, 14'h0} >> shift;
  assign aligned = {shifted[27:15], shifted[14] || (shifted[13:0] != 14'h0)};

  // STAGE REGISTER
  logic        nan_q;
  logic        infinite_q;
  logic        sign_q;
  logic        subtract_q;
  logic [4:0]  exponent_q;
  logic [13:0] larger_q;
  logic [13:0] aligned_q;

  always_ff @(posedge clk) begin
    if (stage_enable[0]) begin
      nan_q <= x_nan || y_nan || (x_infinite && y_infinite && (x[15] != y[15]));
      infinite_q <= x_infinite || y_infinite;
      sign_q <= larger[15];
      subtract_q <= (x[15] != y[15]);
      exponent_q <= larger_exponent;
      larger_q <= larger_mantissa;
      aligned_q <= aligned;
    end
  end

  // ADD OR SUBTRACT
  logic [14:0] raw_sum;

  assign raw_sum = subtract_q ? ({1'b0, larger_q} - {1'b0, aligned_q}) : ({1'b0, larger_q} + {1'b0, aligned_q});

  // SUM REGISTER
  logic        nan_sum_q;
  logic        infinite_sum_q;
  logic        sign_sum_q;
  logic        subtract_sum_q;
  logic [4:0]  exponent_sum_q;
  logic [14:0] sum;

  always_ff @(posedge clk) begin
    if (stage_enable[1]) begin
      nan_sum_q <= nan_q;
      infinite_sum_q <= infinite_q;
      sign_sum_q <= sign_q;
      subtract_sum_q <= subtract_q;
      exponent_sum_q <= exponent_q;
      sum <= raw_sum;
    end
  end

  // NORMALIZE
  // The left shift stops at exponent 1, which leaves a subnormal result.
  logic [3:0]  leading_zeros;
  logic [3:0]  left_shift;
  logic [13:0] normalized;
  logic [5:0]  result_exponent;
  logic [10:0] mantissa;
  logic        guard;
  logic        sticky;

  always_comb begin
    leading_zeros = 4'd14;
    for (int i = 0; i < 14; i++) begin
      if (sum[i]) begin
        leading_zeros = 4'(13 - i);
      end
    end
  end

  assign left_shift = ({1'b0, leading_zeros} < exponent_sum_q) ? leading_zeros : 4'(exponent_sum_q - 5'd1);
  assign normalized = sum[13:0] << left_shift;

  always_comb begin
    if (sum[14]) begin
      result_exponent = {1'b0, exponent_sum_q} + 6'd1;
      mantissa = sum[14:4];
      guard = sum[3];
      sticky = (sum[2:0] != 3'h0);
    end else begin
      result_exponent = {1'b0, exponent_sum_q} - {2'b00, left_shift};
      mantissa = normalized[13:3];
      guard = normalized[2];
      sticky = (normalized[1:0] != 2'h0);
    end
  end

  // ROUND AND PACK
  // An exact zero is +0 unless both operands were zeros of the same negative sign.
  logic        round_up;
  logic [4:0]  exponent_field;
  logic [14:0] rounded;
  logic        result_sign;

  assign round_up = guard && (sticky || mantissa[0]);
  assign exponent_field = mantissa[10] ? result_exponent[4:0] : 5'h0;
  assign rounded = {exponent_field, mantissa[9:0]} + {14'h0, round_up};
  assign result_sign = ((sum == 15'h0) && subtract_sum_q) ? 1'b0 : sign_sum_q;

  always_comb begin
    if (nan_sum_q) begin
      difference = 16'h7E00;
    end else if (infinite_sum_q || (result_exponent >= 6'd31)) begin
      difference = {sign_sum_q, 15'h7C00};
    end else begin
      difference = {result_sign, rounded};
    end
  end

endmodule
