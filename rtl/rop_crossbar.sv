// Crossbar from the four skid entries to the eight lanes, oldest fragment first, against lane credits.
module rop_crossbar (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ports_open,
  input  logic [3:0]           entry_alloc,     // entry e = 2 * port + index
  input  logic [3:0][3:0]      entry_pending,
  input  logic [3:0][3:0][90:0] entry_slots,
  output logic [3:0][3:0]      slot_sent,
  output logic [7:0]           lane_valid,
  output logic [7:0][87:0]     lane_data,
  input  logic [7:0]           credit_return,   // after the return station
  output logic [7:0]           lane_waiting,    // a skid entry holds a fragment for the lane
  output logic [7:0]           credits_home     // every credit of the lane is back
);

  localparam int CREDITS = rop_pkg::LANE_FIFO_DEPTH;
  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  // ACCEPTANCE ORDER
  // older[i][j] is set when entry i was accepted before entry j. A new entry is younger than
  // every entry already held, and port 0 is older than port 1 when both accept in one clock.
  logic [3:0][3:0] older;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i != j) begin
            if (entry_alloc[i] && entry_alloc[j]) begin
              older[i][j] <= (i < 2);
            end else if (entry_alloc[i]) begin
              older[i][j] <= 1'b0;
            end else if (entry_alloc[j]) begin
              older[i][j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // LANE OF EACH SLOT
  logic [3:0][3:0][2:0]  slot_lane;
  logic [3:0][3:0][87:0] slot_word;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 4; s++) begin
        slot_lane[e][s] = {entry_slots[e][s][86], entry_slots[e][s][81] ^ entry_slots[e][s][87], entry_slots[e][s][80]};
        slot_word[e][s] = {entry_slots[e][s][90:87], entry_slots[e][s][85:82], entry_slots[e][s][79:0]};
      end
    end
  end

  // REQUESTS
  logic [7:0][3:0][3:0] request;
  logic [7:0][3:0]      entry_has;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int e = 0; e < 4; e++) begin
        for (int s = 0; s < 4; s++) begin
          request[lane][e][s] = entry_pending[e][s] && (slot_lane[e][s] == 3'(lane));
        end
        entry_has[lane][e] = (request[lane][e] != 4'h0);
      end
      lane_waiting[lane] = (entry_has[lane] != 4'h0);
    end
  end

  // OLDEST SLOT PER LANE
  // Within an entry the lowest slot goes first, and an entry goes only when no older entry
  // waits for the same lane, so no slot passes an older one.
  logic [7:0][3:0]      entry_wins;
  logic [7:0][3:0][3:0] wins;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int e = 0; e < 4; e++) begin
        entry_wins[lane][e] = entry_has[lane][e];
        for (int f = 0; f < 4; f++) begin
          if (entry_has[lane][f] && older[f][e]) begin
            entry_wins[lane][e] = 1'b0;
          end
        end
        for (int s = 0; s < 4; s++) begin
          wins[lane][e][s] = entry_wins[lane][e] && request[lane][e][s];
          for (int t = 0; t < s; t++) begin
            if (request[lane][e][t]) begin
              wins[lane][e][s] = 1'b0;
            end
          end
        end
      end
    end
  end

  // CREDITS
  logic [7:0][COUNT_BITS-1:0] credit_count;
  logic [7:0]                 grant;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      grant[lane] = lane_waiting[lane] && (credit_count[lane] != '0);
      credits_home[lane] = (credit_count[lane] == COUNT_BITS'(CREDITS));
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_n || !ports_open) begin
        credit_count[lane] <= COUNT_BITS'(CREDITS);
      end else if (grant[lane] && !credit_return[lane]) begin
        credit_count[lane] <= credit_count[lane] - 1'b1;
      end else if (!grant[lane] && credit_return[lane]) begin
        credit_count[lane] <= credit_count[lane] + 1'b1;
      end
    end
  end

  // SLOTS SENT
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int s = 0; s < 4; s++) begin
        slot_sent[e][s] = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          if (wins[lane][e][s] && grant[lane]) begin
            slot_sent[e][s] = 1'b1;
          end
        end
      end
    end
  end

  // LANE REGISTERS
  logic [7:0][87:0] lane_data_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_data_next[lane] = '0;
      for (int e = 0; e < 4; e++) begin
        for (int s = 0; s < 4; s++) begin
          lane_data_next[lane] = lane_data_next[lane] | ({88{wins[lane][e][s]}} & slot_word[e][s]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 8'h0;
    end else begin
      lane_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (grant[lane]) begin
        lane_data[lane] <= lane_data_next[lane];
      end
    end
  end

endmodule
