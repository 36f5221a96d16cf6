// Same-pixel hazard check of the lane head against the fragments in L2 to L5.
module rop_scoreboard #(
  parameter int INDEX_BITS = 8
) (
  input  logic                       head_valid,
  input  logic [INDEX_BITS-1:0]      head_index,
  input  logic [5:2]                 stage_valid,   // fragment in L2 .. L5
  input  logic [5:2][INDEX_BITS-1:0] stage_index,
  input  logic                       write_valid,   // L5 writes the macros at the coming edge
  output logic                       issue,         // head moves to L2
  output logic                       read,          // head reads the macros at the coming edge
  output logic [1:0]                 forward        // 0 read word, 1 L5 in L3, 2 L5 in L2, 3 L6 in L2
);

  // PIXEL MATCHES
  logic [5:2] match;

  always_comb begin
    for (int stage = 2; stage <= 5; stage++) begin
      match[stage] = stage_valid[stage] && (stage_index[stage] == head_index);
    end
  end

  // REVEALAGE WORD CONFLICT
  // A head of another pixel whose revealage word L5 writes at this edge waits one clock,
  // so that no read meets a write to its own word.
  logic word_conflict;

  assign word_conflict = write_valid && (stage_index[5][INDEX_BITS-3:0] == head_index[INDEX_BITS-3:0]);

  // DECISION
  // The newest older fragment to the same pixel decides. In L2 its sum would come too
  // late; in L3 to L5 its sum is forwarded and the head issues no read.
  logic forwarded;

  assign forwarded = match[3] || match[4] || match[5];
  assign issue = head_valid && !match[2] && (forwarded || !word_conflict);
  assign read = issue && !forwarded;

  always_comb begin
    if (match[3]) begin
      forward = 2'd1;
    end else if (match[4]) begin
      forward = 2'd2;
    end else if (match[5]) begin
      forward = 2'd3;
    end else begin
      forward = 2'd0;
    end
  end

endmodule
