// Radix-4 restoring division step: two quotient bits from a remainder below the divisor.
module rop_divide_step (
  input  logic [10:0] remainder,          // below the divisor
  input  logic [10:0] divisor,
  input  logic [12:0] triple,             // three times the divisor
  output logic [1:0]  digit,
  output logic [10:0] remainder_next
);

  // CANDIDATES
  // 4r - d, 4r - 2d and 4r - 3d are formed at once, and the largest one that is not
  // negative is the new remainder.
  logic [13:0] quadruple;
  logic [10:0] once_difference;
  logic [10:0] twice_difference;
  logic [10:0] thrice_difference;
  logic        once_borrow;
  logic        twice_borrow;
  logic        thrice_borrow;

  assign quadruple = {1'b0, remainder, 2'b00};

  rop_prefix_subtract #(.WIDTH(14), .KEEP(11)) u_once (
    .minuend    (quadruple),
    .subtrahend ({3'b000, divisor}),
    .difference (once_difference),
    .borrow     (once_borrow)
  );

  rop_prefix_subtract #(.WIDTH(14), .KEEP(11)) u_twice (
    .minuend    (quadruple),
    .subtrahend ({2'b00, divisor, 1'b0}),
    .difference (twice_difference),
    .borrow     (twice_borrow)
  );

  rop_prefix_subtract #(.WIDTH(14), .KEEP(11)) u_thrice (
    .minuend    (quadruple),
    .subtrahend ({1'b0, triple}),
    .difference (thrice_difference),
    .borrow     (thrice_borrow)
  );

  // SELECT
  always_comb begin
    if (!thrice_borrow) begin
      digit = 2'd3;
      remainder_next = thrice_difference;
    end else if (!twice_borrow) begin
      digit = 2'd2;
      remainder_next = twice_difference;
    end else if (!once_borrow) begin
      digit = 2'd1;
      remainder_next = once_difference;
    end else begin
      digit = 2'd0;
      remainder_next = quadruple[10:0];
    end
  end

endmodule
