// Quad port input: two-entry skid buffer written straight from the pins.
module rop_quad_input (
  input  logic               clk,
  input  logic               rst_port_n,
  input  logic               rst_n,
  input  logic               ports_open,
  input  logic               resolve_end,
  input  logic               quad_valid,
  input  logic [369:0]       quad_data,
  output logic               quad_ready,
  input  logic [1:0][3:0]    slot_sent,         // from the crossbar
  output logic [1:0]         entry_valid,
  output logic [1:0][1:0]    entry_type,
  output logic [1:0][3:0]    entry_pending,     // covered fragment slots not yet sent
  output logic [1:0][3:0][90:0] entry_slots,   // slots without the coverage bit
  output logic [1:0]         entry_alloc,       // entry written at this edge
  output logic               blocked            // TILE_END accepted, waiting for the resolve
);

  localparam logic [1:0] TYPE_FRAGMENTS = 2'd0;
  localparam logic [1:0] TYPE_TILE_END = 2'd2;

  // ACCEPT
  logic       accept;
  logic       write_select;
  logic       is_fragments;
  logic       is_tile_end;
  logic [3:0] coverage;

  assign accept = quad_valid && quad_ready;
  assign is_fragments = (quad_data[369:368] == TYPE_FRAGMENTS);
  assign is_tile_end = (quad_data[369:368] == TYPE_TILE_END);
  assign coverage = {quad_data[367], quad_data[275], quad_data[183], quad_data[91]};
  assign entry_alloc[0] = accept && !write_select;
  assign entry_alloc[1] = accept && write_select;

  // RELEASE
  // An entry that is not FRAGMENTS is taken by the decoder in its first clock.
  logic [1:0] release_entry;
  logic [1:0] valid_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      release_entry[e] = entry_valid[e] && ((entry_type[e] != TYPE_FRAGMENTS) || ((entry_pending[e] & ~slot_sent[e]) == 4'h0));
      valid_next[e] = (entry_valid[e] && !release_entry[e]) || entry_alloc[e];
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (entry_alloc[e]) begin
        entry_type[e] <= quad_data[369:368];
        for (int s = 0; s < 4; s++) begin
          entry_slots[e][s] <= quad_data[92 * s +: 91];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_pending <= '0;
    end else begin
      entry_valid <= valid_next;
      for (int e = 0; e < 2; e++) begin
        if (entry_alloc[e]) begin
          entry_pending[e] <= is_fragments ? coverage : 4'h0;
        end else if (entry_valid[e]) begin
          entry_pending[e] <= entry_pending[e] & ~slot_sent[e];
        end
      end
    end
  end

  // TILE END
  logic blocked_next;

  assign blocked_next = (blocked && !resolve_end) || (accept && is_tile_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b0;
      write_select <= 1'b0;
    end else begin
      blocked <= blocked_next;
      write_select <= valid_next[0];
    end
  end

  // READY
  // The flop is cleared by the synchronized reset one clock ahead of the logic behind it.
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= rst_n && ports_open && !blocked_next && !(valid_next[0] && valid_next[1]);
    end
  end

endmodule
