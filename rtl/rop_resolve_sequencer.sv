// Resolve sequencer: start condition, raster read requests against output credits, and the end.
module rop_resolve_sequencer #(
  parameter int OUTPUT_BEATS = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tiles_ended,          // both ports have accepted TILE_END
  input  logic        skid_empty,
  input  logic        lanes_drained,        // credits home and credit_idle on every lane
  input  logic        beat_written,         // a beat entered the output buffer
  input  logic        beat_sent,            // a beat left on the resolve port
  output logic        resolve_start,
  output logic        resolve_end,
  output logic        resolve_active,
  output logic [3:0]  request_valid,        // one per bank
  output logic [7:0]  request_index,
  output logic [3:0]  response_capture,     // loads the return station of a bank
  output logic [3:0]  response_select,      // bank of the response in the return station
  output logic        response_valid
);

  localparam int COUNT_BITS = $clog2(OUTPUT_BEATS + 1);

  // The bank writes the clear values one clock after the read, so the last write is made
  // four edges after the last request register; the resolve ends at the edge after it.
  localparam logic [2:0] DRAIN_CLOCKS = 3'd4;

  // STATE
  logic                  issuing;
  logic                  draining;
  logic [2:0]            drain_count;
  logic [9:0]            pair;
  logic [COUNT_BITS-1:0] credit_count;
  logic [COUNT_BITS-1:0] in_flight;
  logic                  issue;
  logic                  last_issue;

  assign resolve_start = !issuing && !draining && tiles_ended && skid_empty && lanes_drained && (in_flight == '0);
  assign issue = issuing && (credit_count != '0);
  assign last_issue = issue && (pair == 10'd1023);
  assign resolve_end = draining && (drain_count == 3'd0);
  assign resolve_active = issuing || draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      draining <= 1'b0;
      drain_count <= 3'd0;
    end else begin
      if (resolve_start) begin
        issuing <= 1'b1;
      end else if (last_issue) begin
        issuing <= 1'b0;
      end
      if (last_issue) begin
        draining <= 1'b1;
        drain_count <= DRAIN_CLOCKS;
      end else if (resolve_end) begin
        draining <= 1'b0;
      end else if (draining) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_start) begin
      pair <= 10'd0;
    end else if (issue) begin
      pair <= pair + 10'd1;
    end
  end

  // OUTPUT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= COUNT_BITS'(OUTPUT_BEATS);
      in_flight <= '0;
    end else begin
      if (issue && !beat_sent) begin
        credit_count <= credit_count - 1'b1;
      end else if (!issue && beat_sent) begin
        credit_count <= credit_count + 1'b1;
      end
      if (issue && !beat_written) begin
        in_flight <= in_flight + 1'b1;
      end else if (!issue && beat_written) begin
        in_flight <= in_flight - 1'b1;
      end
    end
  end

  // REQUEST REGISTER
  // Pair p holds pixels (2 * p[4:0], p[9:5]) and (2 * p[4:0] + 1, p[9:5]), both in the bank
  // {y[0], x[1] ^ y[1]}, at index {y[4:1], x[5:2]}.
  logic [1:0] bank;

  assign bank = {pair[5], pair[0] ^ pair[6]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 4'h0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        request_valid[b] <= issue && (bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_index <= {pair[9:6], pair[4:1]};
    end
  end

  // RESPONSE SLOTS
  // Request register at edge 0, station 1, bank request flop 2, macro 3, bank response flop 4,
  // return station 5.
  logic [3:0] tag_station;
  logic [3:0] tag_bank_request;
  logic [3:0] tag_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_station <= 4'h0;
      tag_bank_request <= 4'h0;
      tag_macro <= 4'h0;
      response_capture <= 4'h0;
      response_select <= 4'h0;
    end else begin
      tag_station <= request_valid;
      tag_bank_request <= tag_station;
      tag_macro <= tag_bank_request;
      response_capture <= tag_macro;
      response_select <= response_capture;
    end
  end

  assign response_valid = (response_select != 4'h0);

endmodule
