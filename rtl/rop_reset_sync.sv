// Reset synchronizer for the asynchronous top-level reset, bypassed in test mode.
module rop_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // SYNCHRONIZER
  // Both edges of rst_n pass the two flops, so neither flop has an asynchronous clear.
  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= rst_n;
    second_q <= first_q;
  end

  // TEST BYPASS
  assign rst_sync_n = test_mode ? rst_n : second_q;

endmodule
