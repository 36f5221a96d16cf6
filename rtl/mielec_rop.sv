// Mielec-ROP top level: the spine and four bank partitions.
module mielec_rop (
  input  logic         clk,
  input  logic         rst_n,

  // QUAD PORTS
  input  logic         quad0_valid,
  output logic         quad0_ready,
  input  logic [369:0] quad0_data,
  input  logic         quad1_valid,
  output logic         quad1_ready,
  input  logic [369:0] quad1_data,

  // RESOLVE PORT
  output logic         resolve_valid,
  input  logic         resolve_ready,
  output logic [159:0] resolve_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Output register and buffer entries. A credit is taken by the request register at edge 0
  // and comes back to it at edge 13: beat in the output register at 11, transfer at 12.
  localparam int OUTPUT_BEATS = 13;

  // RESET
  logic       rst_port_n;
  logic       rst_logic_n;
  logic       ports_open;
  logic [7:0] lane_idle;

  rop_reset_pipeline u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .lanes_idle  (lane_idle == 8'hFF),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n),
    .ports_open  (ports_open)
  );

  // QUAD INPUTS
  logic                  resolve_end;
  logic [3:0]            entry_valid;
  logic [3:0][1:0]       entry_type;
  logic [3:0][3:0]       entry_pending;
  logic [3:0][3:0][90:0] entry_slots;
  logic [3:0]            entry_alloc;
  logic [3:0][3:0]       slot_sent;
  logic [1:0]            blocked;

  rop_quad_input u_quad_input0 (
    .clk           (clk),
    .rst_port_n    (rst_port_n),
    .rst_n         (rst_logic_n),
    .ports_open    (ports_open),
    .resolve_end   (resolve_end),
    .quad_valid    (quad0_valid),
    .quad_data     (quad0_data),
    .quad_ready    (quad0_ready),
    .slot_sent     (slot_sent[1:0]),
    .entry_valid   (entry_valid[1:0]),
    .entry_type    (entry_type[1:0]),
    .entry_pending (entry_pending[1:0]),
    .entry_slots   (entry_slots[1:0]),
    .entry_alloc   (entry_alloc[1:0]),
    .blocked       (blocked[0])
  );

  rop_quad_input u_quad_input1 (
    .clk           (clk),
    .rst_port_n    (rst_port_n),
    .rst_n         (rst_logic_n),
    .ports_open    (ports_open),
    .resolve_end   (resolve_end),
    .quad_valid    (quad1_valid),
    .quad_data     (quad1_data),
    .quad_ready    (quad1_ready),
    .slot_sent     (slot_sent[3:2]),
    .entry_valid   (entry_valid[3:2]),
    .entry_type    (entry_type[3:2]),
    .entry_pending (entry_pending[3:2]),
    .entry_slots   (entry_slots[3:2]),
    .entry_alloc   (entry_alloc[3:2]),
    .blocked       (blocked[1])
  );

  // PACKET DECODER
  logic            resolve_start;
  logic [3:0][67:0] entry_command;
  logic [63:0]     active_clear_rgba;
  logic [15:0]     active_clear_reveal;
  logic [15:0]     active_epsilon;
  logic [27:0]     active_tile_address;
  logic            active_error;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_command[e] = entry_slots[e][0][67:0];
    end
  end

  rop_packet_decoder u_decoder (
    .clk                 (clk),
    .rst_n               (rst_logic_n),
    .entry_valid         (entry_valid),
    .entry_type          (entry_type),
    .entry_command       (entry_command),
    .resolve_start       (resolve_start),
    .active_clear_rgba   (active_clear_rgba),
    .active_clear_reveal (active_clear_reveal),
    .active_epsilon      (active_epsilon),
    .active_tile_address (active_tile_address),
    .active_error        (active_error)
  );

  // CROSSBAR
  logic [7:0]       lane_valid;
  logic [7:0][87:0] lane_data;
  logic [7:0]       lane_credit_return;
  logic [7:0]       lane_waiting;
  logic [7:0]       credits_home;

  rop_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_logic_n),
    .ports_open    (ports_open),
    .entry_alloc   (entry_alloc),
    .entry_pending (entry_pending),
    .entry_slots   (entry_slots),
    .slot_sent     (slot_sent),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .credit_return (lane_credit_return),
    .lane_waiting  (lane_waiting),
    .credits_home  (credits_home)
  );

  // RESOLVE SEQUENCER
  logic       resolve_active;
  logic       beat_written;
  logic       beat_sent;
  logic [3:0] request_valid;
  logic [7:0] request_index;
  logic [3:0] response_capture;
  logic [3:0] response_select;
  logic       response_valid;

  rop_resolve_sequencer #(
    .OUTPUT_BEATS (OUTPUT_BEATS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_logic_n),
    .tiles_ended      (blocked == 2'b11),
    .skid_empty       (entry_valid == 4'h0),
    .lanes_drained    ((credits_home == 8'hFF) && (lane_idle == 8'hFF)),
    .beat_written     (beat_written),
    .beat_sent        (beat_sent),
    .resolve_start    (resolve_start),
    .resolve_end      (resolve_end),
    .resolve_active   (resolve_active),
    .request_valid    (request_valid),
    .request_index    (request_index),
    .response_capture (response_capture),
    .response_select  (response_select),
    .response_valid   (response_valid)
  );

  // WAKE
  logic [3:0] wake;

  rop_bank_wake u_wake (
    .clk            (clk),
    .rst_n          (rst_logic_n),
    .resolve_start  (resolve_start),
    .resolve_active (resolve_active),
    .lane_waiting   (lane_waiting),
    .credits_home   (credits_home),
    .lane_idle      (lane_idle),
    .wake           (wake)
  );

  // WIRE STATIONS
  // One flop stage on every bus to and from every bank, so that all banks see equal latency.
  // The clear values are reloaded while the ports are closed after reset and during a resolve.
  logic                  configuration_load;
  logic [3:0]            bank_rst_n;
  logic [3:0]            bank_wake;
  logic [3:0][1:0]       bank_frag_valid;
  logic [3:0][175:0]     bank_frag_data;
  logic [3:0]            bank_rreq_valid;
  logic [3:0][7:0]       bank_rreq_index;
  logic [3:0][63:0]      bank_clear_rgba;
  logic [3:0][15:0]      bank_clear_reveal;
  logic [3:0][1:0]       bank_credit_return;
  logic [3:0][1:0]       bank_credit_idle;
  logic [3:0][159:0]     bank_rrsp_data;
  logic [3:0][159:0]     response;

  assign configuration_load = resolve_active || !ports_open;

  for (genvar b = 0; b < 4; b++) begin : gen_station

    // SPINE TO BANK
    rop_wire_station #(.WIDTH(5)) u_control (
      .clk    (clk),
      .enable (1'b1),
      .d      ({rst_logic_n, wake[b], request_valid[b], lane_valid[2 * b + 1], lane_valid[2 * b]}),
      .q      ({bank_rst_n[b], bank_wake[b], bank_rreq_valid[b], bank_frag_valid[b]})
    );

    rop_wire_station #(.WIDTH(88)) u_lane0 (
      .clk    (clk),
      .enable (lane_valid[2 * b]),
      .d      (lane_data[2 * b]),
      .q      (bank_frag_data[b][87:0])
    );

    rop_wire_station #(.WIDTH(88)) u_lane1 (
      .clk    (clk),
      .enable (lane_valid[2 * b + 1]),
      .d      (lane_data[2 * b + 1]),
      .q      (bank_frag_data[b][175:88])
    );

    rop_wire_station #(.WIDTH(8)) u_request (
      .clk    (clk),
      .enable (request_valid[b]),
      .d      (request_index),
      .q      (bank_rreq_index[b])
    );

    rop_wire_station #(.WIDTH(80)) u_clear (
      .clk    (clk),
      .enable (configuration_load),
      .d      ({active_clear_reveal, active_clear_rgba}),
      .q      ({bank_clear_reveal[b], bank_clear_rgba[b]})
    );

    // BANK TO SPINE
    rop_wire_station #(.WIDTH(4)) u_credit (
      .clk    (clk),
      .enable (1'b1),
      .d      ({bank_credit_idle[b], bank_credit_return[b]}),
      .q      ({lane_idle[2 * b +: 2], lane_credit_return[2 * b +: 2]})
    );

    rop_wire_station #(.WIDTH(160)) u_response (
      .clk    (clk),
      .enable (response_capture[b]),
      .d      (bank_rrsp_data[b]),
      .q      (response[b])
    );

  end

  // BANKS
  // Chain i runs from scan_in[i] through chains 2 * (i % 2) and 2 * (i % 2) + 1 of bank i / 2
  // to scan_out[i]. The layout flow inserts the spine segment after the bank, ahead of scan_out[i].
  logic [3:0][3:0] bank_scan_in;
  logic [3:0][3:0] bank_scan_out;

  for (genvar b = 0; b < 4; b++) begin : gen_scan
    assign bank_scan_in[b] = {bank_scan_out[b][2], scan_in[2 * b + 1], bank_scan_out[b][0], scan_in[2 * b]};
    assign scan_out[2 * b] = bank_scan_out[b][1];
    assign scan_out[2 * b + 1] = bank_scan_out[b][3];
  end

  rop_bank u_bank_ne (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (bank_scan_in[0]),
    .scan_out         (bank_scan_out[0]),
    .wake             (bank_wake[0]),
    .frag_valid       (bank_frag_valid[0]),
    .frag_data        (bank_frag_data[0]),
    .credit_return    (bank_credit_return[0]),
    .credit_idle      (bank_credit_idle[0]),
    .rreq_valid       (bank_rreq_valid[0]),
    .rreq_index       (bank_rreq_index[0]),
    .rrsp_data        (bank_rrsp_data[0]),
    .cfg_clear_rgba   (bank_clear_rgba[0]),
    .cfg_clear_reveal (bank_clear_reveal[0])
  );

  rop_bank u_bank_se (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (bank_scan_in[1]),
    .scan_out         (bank_scan_out[1]),
    .wake             (bank_wake[1]),
    .frag_valid       (bank_frag_valid[1]),
    .frag_data        (bank_frag_data[1]),
    .credit_return    (bank_credit_return[1]),
    .credit_idle      (bank_credit_idle[1]),
    .rreq_valid       (bank_rreq_valid[1]),
    .rreq_index       (bank_rreq_index[1]),
    .rrsp_data        (bank_rrsp_data[1]),
    .cfg_clear_rgba   (bank_clear_rgba[1]),
    .cfg_clear_reveal (bank_clear_reveal[1])
  );

  rop_bank u_bank_nw (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (bank_scan_in[2]),
    .scan_out         (bank_scan_out[2]),
    .wake             (bank_wake[2]),
    .frag_valid       (bank_frag_valid[2]),
    .frag_data        (bank_frag_data[2]),
    .credit_return    (bank_credit_return[2]),
    .credit_idle      (bank_credit_idle[2]),
    .rreq_valid       (bank_rreq_valid[2]),
    .rreq_index       (bank_rreq_index[2]),
    .rrsp_data        (bank_rrsp_data[2]),
    .cfg_clear_rgba   (bank_clear_rgba[2]),
    .cfg_clear_reveal (bank_clear_reveal[2])
  );

  rop_bank u_bank_sw (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (bank_scan_in[3]),
    .scan_out         (bank_scan_out[3]),
    .wake             (bank_wake[3]),
    .frag_valid       (bank_frag_valid[3]),
    .frag_data        (bank_frag_data[3]),
    .credit_return    (bank_credit_return[3]),
    .credit_idle      (bank_credit_idle[3]),
    .rreq_valid       (bank_rreq_valid[3]),
    .rreq_index       (bank_rreq_index[3]),
    .rrsp_data        (bank_rrsp_data[3]),
    .cfg_clear_rgba   (bank_clear_rgba[3]),
    .cfg_clear_reveal (bank_clear_reveal[3])
  );

  // NORMALIZERS
  logic [1:0][79:0] response_pixel;
  logic [1:0]       normalized_valid;
  logic [1:0][63:0] normalized_pixel;

  always_comb begin
    response_pixel = '0;
    for (int b = 0; b < 4; b++) begin
      if (response_select[b]) begin
        response_pixel = response_pixel | response[b];
      end
    end
  end

  rop_normalizer u_normalizer_even (
    .clk       (clk),
    .rst_n     (rst_logic_n),
    .in_valid  (response_valid),
    .pixel     (response_pixel[0]),
    .epsilon   (active_epsilon),
    .out_valid (normalized_valid[0]),
    .out_pixel (normalized_pixel[0])
  );

  rop_normalizer u_normalizer_odd (
    .clk       (clk),
    .rst_n     (rst_logic_n),
    .in_valid  (response_valid),
    .pixel     (response_pixel[1]),
    .epsilon   (active_epsilon),
    .out_valid (normalized_valid[1]),
    .out_pixel (normalized_pixel[1])
  );

  // RESOLVE OUTPUT
  logic beat_valid;

  assign beat_valid = (normalized_valid == 2'b11);
  assign beat_written = beat_valid;

  rop_resolve_output #(
    .OUTPUT_BEATS (OUTPUT_BEATS)
  ) u_output (
    .clk           (clk),
    .rst_port_n    (rst_port_n),
    .rst_n         (rst_logic_n),
    .resolve_start (resolve_start),
    .tile_address  (active_tile_address),
    .error_flag    (active_error),
    .beat_valid    (beat_valid),
    .beat_pixels   (normalized_pixel),
    .beat_sent     (beat_sent),
    .resolve_valid (resolve_valid),
    .resolve_ready (resolve_ready),
    .resolve_data  (resolve_data)
  );

endmodule
