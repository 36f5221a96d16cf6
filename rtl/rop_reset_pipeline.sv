// Reset pipeline of the spine: port reset, logic reset, bank reset and the opening of the quad ports.
module rop_reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic lanes_idle,            // every lane idle, after the return station
  output logic rst_port_n,            // clears the ready and valid flops of the ports
  output logic rst_logic_n,           // one clock later, for the logic behind the ports
  output logic ports_open             // the reset clear sweep has ended in every bank
);

  // SYNCHRONIZER
  rop_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_port_n)
  );

  // LOGIC RESET
  always_ff @(posedge clk) begin
    rst_logic_n <= rst_port_n;
  end

  // SWEEP WAIT
  // credit_idle is ignored for eight clocks after release, so that a value from before the
  // bank reset (still in the bank's port flop or the return station) cannot open the ports.
  logic [2:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_logic_n) begin
      wait_count <= 3'd7;
      ports_open <= 1'b0;
    end else if (wait_count != 3'd0) begin
      wait_count <= wait_count - 3'd1;
    end else if (lanes_idle) begin
      ports_open <= 1'b1;
    end
  end

endmodule
