package probe_counts;

  longint idle_bank_clocks;           // bank clocks checked with the slice quiet
  longint requests_in_shift;          // SRAM requests that met scan_en at a macro edge
  longint held_words;                 // bank data pins checked while their valid was low

endpackage

// ROOT GATES OF AN IDLE SLICE
// Quiet means both ports ready, no valid at any port, rst_n high and scan_en low. The spine sees
// every lane drained within 96 clocks of the last fragment (the bound behind a resolve start at
// a+2). wake then falls through its register, the wire station and the bank's port flop, and the
// enable is low at the next edge, so after 100 quiet clocks every root gate must be closed.
module idle_gate_probe #(
  parameter int QUIET_CLOCKS = 100
) (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [1:0] quad_valid,
  input logic [1:0] quad_ready,
  input logic       resolve_valid,
  input logic [3:0] gate_enable      // sw, nw, se, ne
);

  string test_name;
  int quiet;
  longint checked;

  initial begin
    quiet = 0;
    checked = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || scan_en !== 1'b0 || quad_valid !== 2'b00 || quad_ready !== 2'b11 || resolve_valid !== 1'b0)
      quiet = 0;
    else if (quiet < QUIET_CLOCKS)
      quiet++;

    if (quiet >= QUIET_CLOCKS) begin
      checked++;
      probe_counts::idle_bank_clocks += 4;
      if (gate_enable !== 4'h0)
        $error("idle_gate_probe: root gate enable %b (sw nw se ne) after %0d quiet clocks", gate_enable, QUIET_CLOCKS);
    end
  end

  final begin
    $display("PROBE %0d idle bank clocks, %0d SRAM requests in shift, %0d held bank words checked",
             probe_counts::idle_bank_clocks, probe_counts::requests_in_shift, probe_counts::held_words);
    if (test_name == "idle" && checked < 2000)
      $error("idle_gate_probe: only %0d quiet clocks checked in the idle run", checked);
    if (test_name == "scan" && probe_counts::requests_in_shift == 0)
      $error("sram_scan_probe: no SRAM request met scan_en in the scan run");
  end

endmodule

// WAKE AT THE ROOT GATE
// The wake port flop is a term of the root gate's enable, so the gate is open in every clock after
// an edge that sampled wake high.
module wake_gate_probe (
  input logic clk,
  input logic wake,
  input logic gate_enable
);

  logic wake_sampled;

  initial wake_sampled = 1'b0;

  always @(posedge clk) begin
    if (wake_sampled && gate_enable !== 1'b1)
      $error("wake_gate_probe: root gate enable %b in the clock after wake was sampled high", gate_enable);
    wake_sampled = (wake === 1'b1);
  end

endmodule

// SRAM ENABLES IN SHIFT
// Sampled at the macro's own clock, which is where an enable acts.
module sram_scan_probe (
  input logic clk,
  input logic scan_en,
  input logic read_enable,
  input logic write_enable,
  input logic macro_read,
  input logic macro_write
);

  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      if (read_enable === 1'b1 || write_enable === 1'b1)
        probe_counts::requests_in_shift++;
      if (macro_read !== 1'b0 || macro_write !== 1'b0)
        $error("sram_scan_probe: read enable %b, write enable %b at the macro with scan_en high", macro_read, macro_write);
    end
  end

endmodule

// SPINE DATA STATIONS
// The spine's stations load a data bus only with its valid, so a bank data pin must hold its
// word in every clock whose valid is low.
module station_hold_probe (
  input logic         clk,
  input logic [1:0]   frag_valid,
  input logic [175:0] frag_data,
  input logic         rreq_valid,
  input logic [7:0]   rreq_index
);

  logic         started;
  logic [175:0] last_frag_data;
  logic [7:0]   last_rreq_index;

  initial started = 1'b0;

  always @(posedge clk) begin
    if (started) begin
      for (int lane = 0; lane < 2; lane++)
        if (frag_valid[lane] === 1'b0) begin
          probe_counts::held_words++;
          if (frag_data[88*lane +: 88] !== last_frag_data[88*lane +: 88])
            $error("station_hold_probe: frag_data of lane %0d changed from %h to %h with frag_valid low", lane,
                   last_frag_data[88*lane +: 88], frag_data[88*lane +: 88]);
        end
      if (rreq_valid === 1'b0) begin
        probe_counts::held_words++;
        if (rreq_index !== last_rreq_index)
          $error("station_hold_probe: rreq_index changed from %h to %h with rreq_valid low", last_rreq_index, rreq_index);
      end
    end
    started = 1'b1;
    last_frag_data = frag_data;
    last_rreq_index = rreq_index;
  end

endmodule

bind mielec_rop idle_gate_probe u_idle_gate_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .quad_valid    ({quad1_valid, quad0_valid}),
  .quad_ready    ({quad1_ready, quad0_ready}),
  .resolve_valid (resolve_valid),
  .gate_enable   ({u_bank_sw.clock_enable, u_bank_nw.clock_enable, u_bank_se.clock_enable, u_bank_ne.clock_enable})
);

bind rop_sram_64x64 sram_scan_probe u_scan_probe (
  .clk          (clk),
  .scan_en      (scan_en),
  .read_enable  (read_enable),
  .write_enable (write_enable),
  .macro_read   (u_macro.ren_in),
  .macro_write  (u_macro.wen_in)
);

bind rop_sram_128x64 sram_scan_probe u_scan_probe (
  .clk          (clk),
  .scan_en      (scan_en),
  .read_enable  (read_enable),
  .write_enable (write_enable),
  .macro_read   (u_macro.ren_in),
  .macro_write  (u_macro.wen_in)
);

bind rop_bank wake_gate_probe u_wake_probe (
  .clk         (clk),
  .wake        (wake),
  .gate_enable (clock_enable)
);

bind rop_bank station_hold_probe u_hold_probe (
  .clk        (clk),
  .frag_valid (frag_valid),
  .frag_data  (frag_data),
  .rreq_valid (rreq_valid),
  .rreq_index (rreq_index)
);
