// Normalizer for one pixel: color divided by max(accumulated alpha, epsilon), alpha from revealage.
module rop_normalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [79:0] pixel,              // [63:0] accumulated RGBA, [79:64] revealage
  input  logic [15:0] epsilon,
  output logic        out_valid,          // five clocks after in_valid
  output logic [63:0] out_pixel           // RGBA16F
);

  // DIVISOR
  // IEEE greater-than: false for a NaN operand, and +0 equals -0.
  logic [15:0] alpha;
  logic [15:0] alpha_key;
  logic [15:0] epsilon_key;
  logic        alpha_nan;
  logic        epsilon_nan;
  logic        both_zero;
  logic        alpha_greater;

  assign alpha = pixel[63:48];
  assign alpha_nan = (alpha[14:0] > 15'h7C00);
  assign epsilon_nan = (epsilon[14:0] > 15'h7C00);
  assign both_zero = (alpha[14:0] == 15'h0) && (epsilon[14:0] == 15'h0);
  assign alpha_key = alpha[15] ? {1'b0, ~alpha[14:0]} : {1'b1, alpha[14:0]};
  assign epsilon_key = epsilon[15] ? {1'b0, ~epsilon[14:0]} : {1'b1, epsilon[14:0]};
  // The key compare is a prefix tree over (greater, equal) pairs, four levels deep, because
  // it sits in front of the divisor select in the first stage.
  logic [15:0] key_greater;
  logic [15:0] key_equal;

  always_comb begin
    key_greater = alpha_key & ~epsilon_key;
    key_equal = ~(alpha_key ^ epsilon_key);
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      for (int i = 15; i >= distance; i--) begin
        key_greater[i] = key_greater[i] | (key_equal[i] & key_greater[i - distance]);
        key_equal[i] = key_equal[i] & key_equal[i - distance];
      end
    end
  end

  assign alpha_greater = !alpha_nan && !epsilon_nan && !both_zero && key_greater[15];

  // Both candidates are classified and normalized beside the compare, which then only
  // selects between them.
  logic [1:0][15:0] candidate;
  logic [1:0][10:0] candidate_mantissa;
  logic [1:0][4:0]  candidate_exponent;
  logic [1:0][3:0]  candidate_shift;
  logic [1:0]       candidate_nan;
  logic [1:0]       candidate_infinite;
  logic [1:0]       candidate_zero;

  assign candidate = {alpha, epsilon};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      candidate_shift[k] = 4'd0;
      for (int i = 0; i < 10; i++) begin
        if (candidate[k][i]) begin
          candidate_shift[k] = 4'(10 - i);
        end
      end
      if (candidate[k][14:10] != 5'h0) begin
        candidate_shift[k] = 4'd0;
      end
      candidate_mantissa[k] = {candidate[k][14:10] != 5'h0, candidate[k][9:0]} << candidate_shift[k];
      candidate_exponent[k] = (candidate[k][14:10] == 5'h0) ? 5'd1 : candidate[k][14:10];
      candidate_nan[k] = (candidate[k][14:10] == 5'h1F) && (candidate[k][9:0] != 10'h0);
      candidate_infinite[k] = (candidate[k][14:0] == 15'h7C00);
      candidate_zero[k] = (candidate[k][14:0] == 15'h0);
    end
  end

  logic        divisor_sign;
  logic [10:0] divisor_mantissa;
  logic [4:0]  divisor_exponent;
  logic [3:0]  divisor_shift;
  logic        divisor_nan;
  logic        divisor_infinite;
  logic        divisor_zero;

  assign divisor_sign = alpha_greater ? alpha[15] : epsilon[15];
  assign divisor_mantissa = candidate_mantissa[alpha_greater];
  assign divisor_exponent = candidate_exponent[alpha_greater];
  assign divisor_shift = candidate_shift[alpha_greater];
  assign divisor_nan = candidate_nan[alpha_greater];
  assign divisor_infinite = candidate_infinite[alpha_greater];
  assign divisor_zero = candidate_zero[alpha_greater];

  // VALID PIPELINE
  logic [5:1] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 5'h0;
    end else begin
      valid_q <= {valid_q[4:1], in_valid};
    end
  end

  assign out_valid = valid_q[5];

  // COLOR
  logic [4:0] stage_enable;

  assign stage_enable = {valid_q[4:1], in_valid};

  for (genvar c = 0; c < 3; c++) begin : gen_color
    rop_fp16_div u_div (
      .clk          (clk),
      .stage_enable (stage_enable),
      .dividend         (pixel[16 * c +: 16]),
      .divisor_sign     (divisor_sign),
      .divisor_mantissa (divisor_mantissa),
      .divisor_exponent (divisor_exponent),
      .divisor_shift    (divisor_shift),
      .divisor_nan      (divisor_nan),
      .divisor_infinite (divisor_infinite),
      .divisor_zero     (divisor_zero),
      .quotient         (out_pixel[16 * c +: 16])
    );
  end

  // ALPHA
  // The subtraction runs in stages 2 and 3, and its result waits in stages 4 and 5.
  logic [15:0]      revealage_q;
  logic [15:0]      alpha_difference;
  logic [5:4][15:0] alpha_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      revealage_q <= pixel[79:64];
    end
  end

  rop_fp16_sub u_alpha (
    .clk          (clk),
    .stage_enable (valid_q[2:1]),
    .minuend      (16'h3C00),
    .subtrahend   (revealage_q),
    .difference   (alpha_difference)
  );

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      alpha_q[4] <= alpha_difference;
    end
    if (valid_q[4]) begin
      alpha_q[5] <= alpha_q[4];
    end
  end

  assign out_pixel[63:48] = alpha_q[5];

endmodule
