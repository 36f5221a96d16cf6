// Lane input FIFO; the spine's credits keep it from overflowing.
module rop_lane_fifo #(
  parameter type ENTRY = logic,
  parameter int  DEPTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  ENTRY             push_data,
  input  logic             pop,
  output logic             head_valid,
  output ENTRY             head_data
);

  function automatic int pointer_bits(input int depth);
    int bits;
    bits = 1;
    while ((1 << bits) < depth) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int POINTER_BITS = pointer_bits(DEPTH);

  ENTRY                    entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entries[read_pointer];

endmodule
