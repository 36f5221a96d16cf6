// Packet decoder: CONFIG writes, reserved packets and the configuration registers.
module rop_packet_decoder (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           entry_valid,     // entry e = 2 * port + index
  input  logic [3:0][1:0]      entry_type,
  input  logic [3:0][67:0]     entry_command,   // slot 0 bits [67:0]
  input  logic                 resolve_start,
  output logic [63:0]          active_clear_rgba,
  output logic [15:0]          active_clear_reveal,
  output logic [15:0]          active_epsilon,
  output logic [27:0]          active_tile_address,   // tile base [31:4]
  output logic                 active_error
);

  localparam logic [1:0] TYPE_CONFIG = 2'd1;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  localparam logic [63:0] RESET_CLEAR_RGBA = 64'h0;
  localparam logic [15:0] RESET_CLEAR_REVEAL = 16'h3C00;
  localparam logic [15:0] RESET_EPSILON = 16'h0400;

  // COMMAND PER PORT
  // At most one entry of a port holds a non-FRAGMENTS packet in a clock, because the
  // decoder releases such an entry in the clock after it is accepted.
  logic [1:0]        config_valid;
  logic [1:0]        reserved_valid;
  logic [1:0][67:0]  command;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      config_valid[p] = 1'b0;
      reserved_valid[p] = 1'b0;
      command[p] = entry_command[2 * p];
      for (int i = 0; i < 2; i++) begin
        if (entry_valid[2 * p + i] && (entry_type[2 * p + i] == TYPE_CONFIG)) begin
          config_valid[p] = 1'b1;
          command[p] = entry_command[2 * p + i];
        end
        if (entry_valid[2 * p + i] && (entry_type[2 * p + i] == TYPE_RESERVED)) begin
          reserved_valid[p] = 1'b1;
        end
      end
    end
  end

  // REGISTER WRITES
  logic [1:0] write_rgba;
  logic [1:0] write_reveal;
  logic [1:0] write_epsilon;
  logic [1:0] write_base;
  logic [1:0] rejected;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      write_rgba[p] = config_valid[p] && (command[p][67:64] == 4'd0);
      write_reveal[p] = config_valid[p] && (command[p][67:64] == 4'd1);
      write_epsilon[p] = config_valid[p] && (command[p][67:64] == 4'd2);
      write_base[p] = config_valid[p] && (command[p][67:64] == 4'd3) && (command[p][3:0] == 4'h0);
      rejected[p] = reserved_valid[p] || (config_valid[p] && ((command[p][67:66] != 2'b00) || ((command[p][67:64] == 4'd3) && (command[p][3:0] != 4'h0))));
    end
  end

  // PENDING REGISTERS
  // Port 0 is applied before port 1, so port 1 wins a write to the same register.
  logic [63:0] pending_clear_rgba;
  logic [15:0] pending_clear_reveal;
  logic [15:0] pending_epsilon;
  logic [27:0] pending_tile_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_clear_rgba <= RESET_CLEAR_RGBA;
      pending_clear_reveal <= RESET_CLEAR_REVEAL;
      pending_epsilon <= RESET_EPSILON;
      pending_tile_address <= 28'h0;
    end else begin
      if (write_rgba[1]) begin
        pending_clear_rgba <= command[1][63:0];
      end else if (write_rgba[0]) begin
        pending_clear_rgba <= command[0][63:0];
      end
      if (write_reveal[1]) begin
        pending_clear_reveal <= command[1][15:0];
      end else if (write_reveal[0]) begin
        pending_clear_reveal <= command[0][15:0];
      end
      if (write_epsilon[1]) begin
        pending_epsilon <= command[1][15:0];
      end else if (write_epsilon[0]) begin
        pending_epsilon <= command[0][15:0];
      end
      if (write_base[1]) begin
        pending_tile_address <= command[1][31:4];
      end else if (write_base[0]) begin
        pending_tile_address <= command[0][31:4];
      end
    end
  end

  // ERROR FLAG
  logic error_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else if (rejected != 2'b00) begin
      error_flag <= 1'b1;
    end
  end

  // ACTIVE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_clear_rgba <= RESET_CLEAR_RGBA;
      active_clear_reveal <= RESET_CLEAR_REVEAL;
      active_epsilon <= RESET_EPSILON;
      active_tile_address <= 28'h0;
      active_error <= 1'b0;
    end else if (resolve_start) begin
      active_clear_rgba <= pending_clear_rgba;
      active_clear_reveal <= pending_clear_reveal;
      active_epsilon <= pending_epsilon;
      active_tile_address <= pending_tile_address;
      active_error <= error_flag;
    end
  end

endmodule
