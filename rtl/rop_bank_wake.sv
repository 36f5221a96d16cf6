// Wake registers of the four banks, held while the spine has work for a bank.
module rop_bank_wake (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       resolve_start,
  input  logic       resolve_active,
  input  logic [7:0] lane_waiting,        // a skid entry holds a fragment for the lane
  input  logic [7:0] credits_home,
  input  logic [7:0] lane_idle,           // credit_idle after the return station
  output logic [3:0] wake                 // to the wire stations
);

  // A fragment is granted at the earliest at the edge that first loads wake for its bank, so
  // wake reaches the bank pin no later than the fragment. Requests follow the start by a clock.
  logic [3:0] wake_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wake_next[b] = resolve_start || resolve_active || (lane_waiting[2 * b +: 2] != 2'b00) || (credits_home[2 * b +: 2] != 2'b11) || (lane_idle[2 * b +: 2] != 2'b11);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 4'h0;
    end else begin
      wake <= wake_next;
    end
  end

endmodule
