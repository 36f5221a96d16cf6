// Pipeline flop stage on a bus between the spine and a bank.
module rop_wire_station #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (enable) begin
      q <= d;
    end
  end

endmodule
