// Bank partition: port flops, root clock gate, clear sweep and the accumulation lanes.
module rop_bank #(
  parameter int LANES_PER_BANK = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic [3:0]                           scan_in,
  output logic [3:0]                           scan_out,
  input  logic                                 wake,

  // FRAGMENTS AND CREDITS
  input  logic [LANES_PER_BANK-1:0]            frag_valid,
  input  logic [LANES_PER_BANK*rop_pkg::lane_word_bits(LANES_PER_BANK)-1:0] frag_data,
  output logic [LANES_PER_BANK-1:0]            credit_return,
  output logic [LANES_PER_BANK-1:0]            credit_idle,

  // RESOLVE
  input  logic                                 rreq_valid,
  input  logic [rop_pkg::PAIR_INDEX_BITS-1:0]  rreq_index,
  output logic [rop_pkg::RESPONSE_BITS-1:0]    rrsp_data,
  input  logic [63:0]                          cfg_clear_rgba,
  input  logic [15:0]                          cfg_clear_reveal
);

  localparam int LANES = LANES_PER_BANK;
  localparam int INDEX_BITS = rop_pkg::index_bits(LANES);
  localparam int WORD_BITS = rop_pkg::lane_word_bits(LANES);
  localparam int SELECT_BITS = INDEX_BITS - 7;

  // The resolve response pairs the pixels of two lanes, so no other lane count is built.
  if (LANES_PER_BANK != 2) begin : g_unsupported
    $error("rop_bank: only LANES_PER_BANK = 2 is built and tested");
  end

  // Scan chains are stitched in the layout flow; the mode pins have no use in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] test_pins;
  /* verilator lint_on UNUSEDSIGNAL */

  assign test_pins = {test_mode, scan_in};
  assign scan_out = 4'h0;

  // PORT FLOPS
  logic                         rst_n_q;
  logic                         wake_q;
  logic [LANES-1:0]             frag_valid_q;
  logic [LANES*WORD_BITS-1:0]   frag_data_q;
  logic                         rreq_valid_q;
  logic [rop_pkg::PAIR_INDEX_BITS-1:0] rreq_index_q;
  logic [63:0]                  cfg_clear_rgba_q;
  logic [15:0]                  cfg_clear_reveal_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    wake_q <= wake;
    frag_valid_q <= frag_valid;
    frag_data_q <= frag_data;
    rreq_valid_q <= rreq_valid;
    rreq_index_q <= rreq_index;
    cfg_clear_rgba_q <= cfg_clear_rgba;
    cfg_clear_reveal_q <= cfg_clear_reveal;
  end

  // ROOT CLOCK GATE
  logic             gated_clk;
  logic             clock_enable;
  logic             sweep_running;
  logic             resolve_response;
  logic [LANES-1:0] lane_busy;

  assign clock_enable = wake_q || !rst_n_q || sweep_running || (frag_valid_q != '0) || rreq_valid_q || resolve_response || (lane_busy != '0);

  rop_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CLEAR SWEEP
  // Reset starts a sweep of 128 writes; the index covers every RGBA word in all RGBA
  // SRAMs at once and every revealage word under a full mask.
  logic                  sweep_active;
  logic                  sweep_writing;
  logic [6:0]            sweep_count;
  logic [INDEX_BITS-1:0] sweep_index;

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      sweep_active <= 1'b1;
      sweep_writing <= 1'b1;
      sweep_count <= 7'h0;
    end else begin
      sweep_writing <= sweep_active;
      if (sweep_active) begin
        sweep_active <= (sweep_count != 7'h7F);
        sweep_count <= sweep_count + 7'h1;
      end
    end
  end

  assign sweep_running = sweep_active || sweep_writing;
  assign sweep_index = {sweep_count, sweep_count[6 -: SELECT_BITS]};

  // RESOLVE READ
  // The request port flops address the macros directly; the word read at the next edge
  // goes from the macro outputs straight into the response port flops.
  logic [INDEX_BITS-1:0]          resolve_index;
  logic [LANES-1:0][rop_pkg::PIXEL_BITS-1:0] read_pixel;

  if (LANES == 1) begin : g_index_one_lane
    assign resolve_index = {rreq_index_q, 1'b0};
  end else begin : g_index_two_lanes
    assign resolve_index = rreq_index_q;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n_q) begin
      resolve_response <= 1'b0;
    end else begin
      resolve_response <= rreq_valid_q;
    end
  end

  // At one lane per bank the odd pixel of a pair lies in another revealage word of the
  // same macro, so only the even pixel is returned; that setting is not simulated.
  always_ff @(posedge clk) begin
    if (resolve_response) begin
      rrsp_data <= rop_pkg::RESPONSE_BITS'(read_pixel);
    end
  end

  // LANES
  logic [LANES-1:0] lane_pop;
  logic [LANES-1:0] lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rop_lane #(
      .INDEX_BITS (INDEX_BITS),
      .WORD_BITS  (WORD_BITS)
    ) u_lane (
      .clk           (gated_clk),
      .rst_n         (rst_n_q),
      .scan_en       (scan_en),
      .push          (frag_valid_q[lane]),
      .push_data     (frag_data_q[lane*WORD_BITS +: WORD_BITS]),
      .pop           (lane_pop[lane]),
      .idle          (lane_idle[lane]),
      .busy          (lane_busy[lane]),
      .sweep_write   (sweep_active),
      .sweep_index   (sweep_index),
      .resolve_read  (rreq_valid_q),
      .resolve_index (resolve_index),
      .clear_rgba    (cfg_clear_rgba_q),
      .clear_reveal  (cfg_clear_reveal_q),
      .read_pixel    (read_pixel[lane])
    );
  end

  // CREDIT PORT FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      credit_return <= '0;
      credit_idle <= '0;
    end else begin
      credit_return <= lane_pop;
      credit_idle <= lane_idle & ~frag_valid_q & {LANES{!sweep_running}};
    end
  end

endmodule
