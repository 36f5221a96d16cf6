// Subtractor with a parallel-prefix carry chain, for the divider's remainder steps.
module rop_prefix_subtract #(
  parameter int WIDTH = 8,
  parameter int KEEP = WIDTH              // low difference bits brought out
) (
  input  logic [WIDTH-1:0] minuend,
  input  logic [WIDTH-1:0] subtrahend,
  output logic [KEEP-1:0]  difference,
  output logic             borrow         // minuend below subtrahend, unsigned
);

  // The difference is minuend + ~subtrahend + 1. The carries are formed in a Kogge-Stone
  // tree, so that a remainder step costs a logarithmic rather than a linear carry path.
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  always_comb begin
    generate_bit = minuend & ~subtrahend;
    propagate_bit = minuend ^ ~subtrahend;
    group_generate = generate_bit;
    group_propagate = propagate_bit;
    group_generate[0] = generate_bit[0] | propagate_bit[0];
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
    end
  end

  always_comb begin
    difference[0] = !propagate_bit[0];
    for (int i = 1; i < KEEP; i++) begin
      difference[i] = propagate_bit[i] ^ group_generate[i - 1];
    end
  end

  assign borrow = !group_generate[WIDTH - 1];

endmodule
