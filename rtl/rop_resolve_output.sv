// Resolve output: sideband, output register and the buffer that absorbs resolve_ready low.
module rop_resolve_output #(
  parameter int OUTPUT_BEATS = 13         // output register and buffer entries together
) (
  input  logic         clk,
  input  logic         rst_port_n,
  input  logic         rst_n,
  input  logic         resolve_start,
  input  logic [27:0]  tile_address,      // active tile base [31:4], loaded at the resolve start
  input  logic         error_flag,
  input  logic         beat_valid,
  input  logic [127:0] beat_pixels,       // [63:0] pixel x even, [127:64] pixel x odd
  output logic         beat_sent,
  output logic         resolve_valid,
  input  logic         resolve_ready,
  output logic [159:0] resolve_data
);

  localparam int ENTRIES = OUTPUT_BEATS - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // FIRST BEAT
  // Beats enter in raster pair order, so a count of written beats marks the first of a tile.
  // The start waits for every beat of the previous resolve to be written.
  logic [9:0] written;
  logic       first;

  always_ff @(posedge clk) begin
    if (!rst_n || resolve_start) begin
      written <= 10'd0;
    end else if (beat_valid) begin
      written <= written + 10'd1;
    end
  end

  assign first = (written == 10'd0);

  // BUFFER
  logic [128:0]                   beat;
  logic [ENTRIES-1:0][128:0]      entry;
  logic [POINTER_BITS-1:0]        write_pointer;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [COUNT_BITS-1:0]          count;
  logic                           output_free;
  logic                           load_from_buffer;
  logic                           load_from_beat;
  logic                           push;

  assign beat = {first, beat_pixels};
  assign beat_sent = resolve_valid && resolve_ready;
  assign output_free = !resolve_valid || resolve_ready;
  assign load_from_buffer = output_free && (count != '0);
  assign load_from_beat = output_free && (count == '0) && beat_valid;
  assign push = beat_valid && !load_from_beat;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && (write_pointer == POINTER_BITS'(i))) begin
        entry[i] <= beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load_from_buffer) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !load_from_buffer) begin
        count <= count + 1'b1;
      end else if (!push && load_from_buffer) begin
        count <= count - 1'b1;
      end
    end
  end

  // SIDEBAND
  // The first beat of a tile takes the tile base and error flag latched at its resolve start.
  // The next start comes only after the tile's last request, by which time this beat has
  // long left the buffer, so the active registers still hold this tile's values.
  logic [128:0] next_beat;
  logic [9:0]   pair;
  logic [9:0]   next_pair;
  logic [27:0]  next_address;
  logic         next_error;

  assign next_beat = load_from_buffer ? entry[read_pointer] : beat;
  assign next_pair = next_beat[128] ? 10'd0 : pair + 10'd1;
  assign next_address = next_beat[128] ? tile_address : resolve_data[155:128] + 28'd1;
  assign next_error = next_beat[128] ? error_flag : resolve_data[159];

  // OUTPUT REGISTER
  // resolve_valid is cleared by the synchronized reset one clock ahead of the logic behind it.
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      resolve_valid <= 1'b0;
    end else if (output_free) begin
      resolve_valid <= load_from_buffer || load_from_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_buffer || load_from_beat) begin
      pair <= next_pair;
      resolve_data <= {next_error, next_pair[4:0] == 5'h1F, next_pair == 10'h3FF, next_beat[128], next_address, next_beat[127:0]};
    end
  end

endmodule
