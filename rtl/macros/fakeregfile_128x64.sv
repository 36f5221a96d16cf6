// Behavioural model of the 128x64 register-file macro at its own pins, for simulation only.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,       // 1 writes the bit
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // READ PORT
  // The output holds its last word on a clock without a read.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // SAME-WORD COLLISION
  // A read and a write of one word at one edge return an undefined word in the macro.
  // The check starts at the 32nd clock edge, because until the bank reset reaches the lanes their
  // pipeline holds whatever state power-up left. Only a certain collision is flagged.
  int unsigned edges_seen = 0;

  always @(posedge rclk) begin
    if (edges_seen < 32)
      edges_seen <= edges_seen + 1;
    assert (edges_seen < 32 || !((ren_in === 1'b1) && (wen_in === 1'b1) && (raddr_in === waddr_in))) else $error("fakeregfile_128x64: read and write of word %0d at one edge", raddr_in);
  end

endmodule
