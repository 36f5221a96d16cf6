`timescale 1ns/1ps

module fourstate_tb;

  localparam real PERIOD_NS = 1.0417;
  localparam int RESET_CLOCKS = 8;
  localparam int READY_LIMIT = 400;             // clocks after release for ready to rise
  localparam int RUN_LIMIT = 3000;

  logic         clk;
  logic         rst_n;
  logic [1:0]   quad_valid;
  logic [1:0]   quad_ready;
  logic [369:0] quad_data [2];
  logic         resolve_valid;
  logic         resolve_ready;
  logic [159:0] resolve_data;
  logic [7:0]   scan_out;

  mielec_rop dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .quad0_valid   (quad_valid[0]),
    .quad0_ready   (quad_ready[0]),
    .quad0_data    (quad_data[0]),
    .quad1_valid   (quad_valid[1]),
    .quad1_ready   (quad_ready[1]),
    .quad1_data    (quad_data[1]),
    .resolve_valid (resolve_valid),
    .resolve_ready (resolve_ready),
    .resolve_data  (resolve_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CONTROLS UNDER CHECK
  // Top handshake outputs, then each bank's control inputs and outputs in the order ne, se, nw, sw
  logic [2:0]     top_controls;
  logic [3:0][8:0] bank_controls;

  assign top_controls = {resolve_valid, quad_ready};
  assign bank_controls[0] = {dut.u_bank_ne.rst_n, dut.u_bank_ne.wake, dut.u_bank_ne.frag_valid, dut.u_bank_ne.rreq_valid,
                             dut.u_bank_ne.credit_return, dut.u_bank_ne.credit_idle};
  assign bank_controls[1] = {dut.u_bank_se.rst_n, dut.u_bank_se.wake, dut.u_bank_se.frag_valid, dut.u_bank_se.rreq_valid,
                             dut.u_bank_se.credit_return, dut.u_bank_se.credit_idle};
  assign bank_controls[2] = {dut.u_bank_nw.rst_n, dut.u_bank_nw.wake, dut.u_bank_nw.frag_valid, dut.u_bank_nw.rreq_valid,
                             dut.u_bank_nw.credit_return, dut.u_bank_nw.credit_idle};
  assign bank_controls[3] = {dut.u_bank_sw.rst_n, dut.u_bank_sw.wake, dut.u_bank_sw.frag_valid, dut.u_bank_sw.rreq_valid,
                             dut.u_bank_sw.credit_return, dut.u_bank_sw.credit_idle};

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // MONITOR
  // Every edge from m, the first that samples rst_n high, must see known controls
  int cycle;
  int release_edge;
  int unknown_count;
  int beats;
  bit checking;

  string bank_names [4] = '{"u_bank_ne", "u_bank_se", "u_bank_nw", "u_bank_sw"};

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(top_controls)) begin
        unknown_count++;
        $display("FOURSTATE FAIL: quad_ready %b, resolve_valid %b unknown at edge m+%0d",
                 quad_ready, resolve_valid, cycle - release_edge);
      end
      for (int b = 0; b < 4; b++)
        if ($isunknown(bank_controls[b])) begin
          unknown_count++;
          $display("FOURSTATE FAIL: %s controls {rst_n, wake, frag_valid, rreq_valid, credit_return, credit_idle} = %b at edge m+%0d",
                   bank_names[b], bank_controls[b], cycle - release_edge);
        end
      if (unknown_count > 20)
        finish_check();
    end
    if (resolve_valid === 1'b1 && resolve_ready)
      beats++;
  end

  task automatic finish_check();
    if (unknown_count == 0) begin
      $display("four-state check: edges m to m+%0d, %0d beats", cycle - release_edge, beats);
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("four-state check: %0d unknown controls", unknown_count);
    $fatal(1, "FOURSTATE FAIL");
  endtask

  // STIMULUS
  // Packet data stays unknown whenever valid is low, since it must not reach any control
  task automatic send(logic [369:0] packet0, logic [369:0] packet1);
    quad_data[0] = packet0;
    quad_data[1] = packet1;
    quad_valid = 2'b11;
    do
      @(posedge clk);
    while (quad_ready !== 2'b11);
    @(negedge clk);
    quad_valid = 2'b00;
    quad_data[0] = 'x;
    quad_data[1] = 'x;
  endtask

  function automatic logic [91:0] fragment(int x, int y);
    return {1'b1, 5'(y), 6'(x), 16'h3800, 16'h3400, 16'h3000, 16'h2C00, 16'h2800};
  endfunction

  function automatic logic [369:0] quad(int x, int y);
    return {2'd0, fragment(x + 1, y + 1), fragment(x, y + 1), fragment(x + 1, y), fragment(x, y)};
  endfunction

  initial begin
    cycle = 0;
    release_edge = 0;
    unknown_count = 0;
    beats = 0;
    checking = 1'b0;
    quad_valid = 2'b00;
    quad_data[0] = 'x;
    quad_data[1] = 'x;
    resolve_ready = 1'b1;

    // Reset from the unknown start, released between edges. +skip_reset leaves it out.
    rst_n = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;
    repeat (RESET_CLOCKS) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b1;
    release_edge = cycle + 1;
    checking = 1'b1;

    // Ports open after the clear sweep
    repeat (READY_LIMIT) begin
      @(negedge clk);
      if (quad_ready === 2'b11)
        break;
    end
    if (quad_ready !== 2'b11) begin
      $display("FOURSTATE FAIL: quad ready %b at m+%0d", quad_ready, cycle - release_edge);
      unknown_count++;
      finish_check();
    end

    // A short tile on both ports, then its resolve with resolve_ready toggling
    for (int i = 0; i < 8; i++)
      send(quad(4 * i, 2 * (i % 4)), quad(4 * i + 2, 2 * (i % 4)));
    send({2'd1, 300'd0, 4'd2, 64'h0000_0000_0000_2000}, {2'd0, 368'd0});
    send({2'd2, 368'd0}, {2'd2, 368'd0});
    fork
      repeat (RUN_LIMIT) begin
        @(negedge clk);
        resolve_ready = ($urandom_range(0, 3) != 0);
      end
      wait (beats == 1024);
    join_any
    disable fork;
    resolve_ready = 1'b1;
    repeat (40) @(posedge clk);
    if (beats != 1024) begin
      $display("FOURSTATE FAIL: %0d of 1024 beats came", beats);
      unknown_count++;
    end
    finish_check();
  end

endmodule
