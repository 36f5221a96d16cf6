// A sync reset that overrides the enable moves into the enable, so a clock gate built from it still resets.
(* techmap_celltype = "$sdffe" *)
module fold_reset_sdffe #(
    parameter WIDTH = 1,
    parameter CLK_POLARITY = 1'b1,
    parameter EN_POLARITY = 1'b1,
    parameter SRST_POLARITY = 1'b1,
    parameter SRST_VALUE = 0
) (
    input CLK,
    input EN,
    input SRST,
    input [WIDTH-1:0] D,
    output [WIDTH-1:0] Q
);
    wire reset = SRST_POLARITY ? SRST : ~SRST;
    wire enable = EN_POLARITY ? EN : ~EN;
    wire [WIDTH-1:0] reset_value = SRST_VALUE;

    \$dffe #(
        .WIDTH(WIDTH),
        .CLK_POLARITY(CLK_POLARITY),
        .EN_POLARITY(1'b1)
    ) _TECHMAP_REPLACE_ (
        .CLK(CLK),
        .EN(enable | reset),
        .D(reset ? reset_value : D),
        .Q(Q)
    );
endmodule
