`timescale 1ns / 1ps

module scan_shift_tb;

`include "config.svh"

  localparam real PERIOD_NS = 10.0;     // shift clock, 100 MHz

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs are held at 0. No reset is applied: the flops start unknown, and the chains
  // must fill them.
`ifdef SCAN_SHIFT_TOP
  mielec_rop dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .quad0_valid   (1'b0),
    .quad0_data    ('0),
    .quad1_valid   (1'b0),
    .quad1_data    ('0),
    .resolve_ready (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  rop_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .wake             (1'b0),
    .frag_valid       ('0),
    .frag_data        ('0),
    .rreq_valid       (1'b0),
    .rreq_index       ('0),
    .cfg_clear_rgba   ('0),
    .cfg_clear_reveal ('0)
  );
`endif

`include "probes.svh"

  // SHIFT
  // Each sample of scan_out is taken a quarter period after the falling edge, before the next input
  // bit is applied, so both settle a quarter period ahead of the rising edge.
  string trace_name;
  integer trace;
  integer seed = 1;
  logic [31:0] random_word;
  logic [CHAINS-1:0] sample;
  integer high_samples = 0;
  integer unknown_late = 0;
  integer unknown_early = 0;
  integer reported = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "trace.txt";
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "cannot open %s", trace_name);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 4);
      check_enables(cycle);
      sample = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_word = $random(seed);
        scan_in[chain] = random_word[16];
      end
      $fdisplay(trace, "%b %b", scan_in, sample);
      #(PERIOD_NS / 4);
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end

    $fclose(trace);
    $display("SRAM ENABLES macros %0d high %0d unknown after fill %0d unknown before fill %0d",
             SRAMS, high_samples, unknown_late, unknown_early);
    $display("SHIFT DONE cycles %0d", CYCLES);
    $finish;
  end

  // SRAM ENABLES
  // The wrappers must hold every macro enable at 0 while scan_en is 1. Before the longest chain is
  // full, an enable may be unknown only where its cone still holds unknown flops.
  task automatic check_enables(input int cycle);
    for (int index = 0; index < SRAMS; index++) begin
      if (sram_read_enable[index] === 1'b1 || sram_write_enable[index] === 1'b1) begin
        high_samples++;
        if (reported < 10)
          $display("SRAM ENABLE high at cycle %0d: %s ren %b wen %b", cycle, sram_name[index],
                   sram_read_enable[index], sram_write_enable[index]);
        reported++;
      end else if (sram_read_enable[index] !== 1'b0 || sram_write_enable[index] !== 1'b0) begin
        if (cycle > LONGEST) begin
          unknown_late++;
          if (reported < 10)
            $display("SRAM ENABLE unknown at cycle %0d: %s ren %b wen %b", cycle, sram_name[index],
                     sram_read_enable[index], sram_write_enable[index]);
          reported++;
        end else begin
          unknown_early++;
        end
      end
    end
  endtask

endmodule
