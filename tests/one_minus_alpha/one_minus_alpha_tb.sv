`timescale 1ns/1ps

module one_minus_alpha_tb;

  logic [15:0]           alpha;
  rop_pkg::partial_sum_t partial;
  logic [15:0]           design_sum;
  logic [15:0]           changed_sum;

  // As in the lane: 1 - alpha, aligned before the FIFO and rounded in L2
  rop_fp16_add_align u_align (
    .a       (rop_pkg::FP16_ONE),
    .b       ({~alpha[15], alpha[14:0]}),
    .partial (partial)
  );

  rop_fp16_add_round u_design (
    .partial (partial),
    .sum     (design_sum)
  );

  rop_fp16_add_round_changed u_changed (
    .partial (partial),
    .sum     (changed_sum)
  );

  initial begin
    int differing;
    differing = 0;
    for (int value = 0; value < 65536; value++) begin
      alpha = 16'(value);
      #1;
      if (changed_sum !== design_sum) begin
        if (differing < 5)
          $display("alpha %h: 1 - alpha %h, changed %h", alpha, design_sum, changed_sum);
        differing++;
      end
    end
    $display("ENUMERATION %0d of 65536 alpha values differ", differing);
    if (differing == 0)
      $display("ENUMERATION PASS");
    else
      $display("ENUMERATION FAIL");
    $finish;
  end

endmodule
