// One accumulation lane: FIFO, hazard check, RGBA and revealage SRAMs and the FP16 datapath.
module rop_lane #(
  parameter int INDEX_BITS = 8,
  parameter int WORD_BITS = rop_pkg::INDEX_LSB + INDEX_BITS
) (
  input  logic                          clk,            // gated bank clock
  input  logic                          rst_n,
  input  logic                          scan_en,

  // FRAGMENTS
  input  logic                          push,
  input  logic [WORD_BITS-1:0]          push_data,
  output logic                          pop,            // a fragment leaves the FIFO
  output logic                          idle,           // no fragment in L0 to L5
  output logic                          busy,           // a fragment in L0 to L5 or a write in L5

  // CLEAR SWEEP AND RESOLVE
  input  logic                          sweep_write,
  input  logic [INDEX_BITS-1:0]         sweep_index,
  input  logic                          resolve_read,
  input  logic [INDEX_BITS-1:0]         resolve_index,
  input  logic [63:0]                   clear_rgba,
  input  logic [15:0]                   clear_reveal,
  output logic [rop_pkg::PIXEL_BITS-1:0] read_pixel     // word read at the last edge, revealage field and RGBA
);

  localparam int SELECT_BITS = INDEX_BITS - 7;   // RGBA SRAM number in the index
  localparam int RGBA_SRAMS = 1 << SELECT_BITS;
  localparam int REVEAL_WORD_BITS = INDEX_BITS - 2;

  // L0 ONE MINUS ALPHA, FIRST HALF
  // The first half of 1 - alpha is taken before the FIFO, so that the head only
  // carries it into L2 and the scoreboard path stays short.
  logic [15:0]           push_alpha;
  rop_pkg::partial_sum_t push_one_minus_alpha;

  assign push_alpha = push_data[rop_pkg::ALPHA_LSB +: rop_pkg::ALPHA_BITS];

  rop_fp16_add_align u_one_minus_align (
    .a       (rop_pkg::FP16_ONE),
    .b       ({~push_alpha[15], push_alpha[14:0]}),
    .partial (push_one_minus_alpha)
  );

  // L0 FIFO AND L1 HEAD
  typedef struct packed {
    logic [INDEX_BITS-1:0]          index;
    rop_pkg::partial_sum_t          one_minus_alpha;
    logic [rop_pkg::COLOR_BITS-1:0] color;
  } entry_t;

  entry_t push_entry;
  logic   head_valid;
  entry_t head;

  assign push_entry.index = push_data[rop_pkg::INDEX_LSB +: INDEX_BITS];
  assign push_entry.one_minus_alpha = push_one_minus_alpha;
  assign push_entry.color = push_data[rop_pkg::COLOR_LSB +: rop_pkg::COLOR_BITS];

  rop_lane_fifo #(
    .ENTRY (entry_t),
    .DEPTH (rop_pkg::LANE_FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_entry),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head)
  );

  // L1 HAZARD CHECK
  logic                       issue;
  logic                       read;
  logic [1:0]                 forward;
  logic [5:2]                 stage_valid;
  logic [5:2][INDEX_BITS-1:0] stage_index;
  logic                       l2_valid;
  logic                       l3_valid;
  logic                       l4_valid;
  logic                       l5_valid;
  logic                       l5_write;
  logic [INDEX_BITS-1:0]      l2_index;
  logic [INDEX_BITS-1:0]      l3_index;
  logic [INDEX_BITS-1:0]      l4_index;
  logic [INDEX_BITS-1:0]      l5_index;

  assign stage_valid = {l5_valid, l4_valid, l3_valid, l2_valid};
  assign stage_index = {l5_index, l4_index, l3_index, l2_index};

  rop_scoreboard #(
    .INDEX_BITS (INDEX_BITS)
  ) u_scoreboard (
    .head_valid  (head_valid),
    .head_index  (head.index),
    .stage_valid (stage_valid),
    .stage_index (stage_index),
    .write_valid (l5_write),
    .issue       (issue),
    .read        (read),
    .forward     (forward)
  );

  assign pop = issue;

  // L2 REGISTER
  logic [63:0]           l2_color;
  rop_pkg::partial_sum_t l2_one_minus_alpha;
  logic [1:0]            l2_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      l2_index <= head.index;
      l2_color <= head.color;
      l2_one_minus_alpha <= head.one_minus_alpha;
      l2_forward <= forward;
    end
  end

  // READ PORT
  // A resolve read takes the port only while the lane is empty.
  logic                        read_any;
  logic [INDEX_BITS-1:0]       read_index;
  logic [SELECT_BITS-1:0]      rgba_select;
  logic [1:0]                  field_select;
  logic [RGBA_SRAMS-1:0][63:0] rgba_data;
  logic [63:0]                 reveal_data;

  assign read_any = resolve_read || read;
  assign read_index = resolve_read ? resolve_index : head.index;

  always_ff @(posedge clk) begin
    if (read_any) begin
      rgba_select <= read_index[SELECT_BITS-1:0];
      field_select <= read_index[INDEX_BITS-1 -: 2];
    end
  end

  assign read_pixel = {reveal_data[16*field_select +: 16], rgba_data[rgba_select]};

  // L2 ONE MINUS ALPHA, SECOND HALF
  logic [15:0] one_minus_alpha;

  rop_fp16_add_round u_one_minus_round (
    .partial (l2_one_minus_alpha),
    .sum     (one_minus_alpha)
  );

  // L2 FORWARDING
  // The sum of a fragment three or four clocks ahead is in L5 or L6 while this one is
  // in L2, so it is taken here. One two clocks ahead reaches L5 only with this one in L3.
  logic [63:0] l5_rgba;
  logic [15:0] l5_reveal;
  logic [79:0] l6_pixel;
  logic [79:0] l2_accumulated;

  always_comb begin
    case (l2_forward)
      2'd2: l2_accumulated = {l5_reveal, l5_rgba};
      2'd3: l2_accumulated = l6_pixel;
      default: l2_accumulated = read_pixel;
    endcase
  end

  // L3 REGISTER
  logic [63:0] l3_color;
  logic        l3_forward_l5;
  logic [15:0] l3_one_minus_alpha;
  logic [79:0] l3_accumulated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_valid) begin
      l3_index <= l2_index;
      l3_color <= l2_color;
      l3_forward_l5 <= (l2_forward == 2'd1);
      l3_one_minus_alpha <= one_minus_alpha;
      l3_accumulated <= l2_accumulated;
    end
  end

  // L3 ACCUMULATE, FIRST HALF
  logic [79:0]                 accumulated;
  rop_pkg::partial_sum_t [3:0] partial_sum;
  rop_pkg::partial_product_t   partial_reveal;

  assign accumulated = l3_forward_l5 ? {l5_reveal, l5_rgba} : l3_accumulated;

  for (genvar channel = 0; channel < 4; channel++) begin : g_align
    rop_fp16_add_align u_align (
      .a       (accumulated[16*channel +: 16]),
      .b       (l3_color[16*channel +: 16]),
      .partial (partial_sum[channel])
    );
  end

  rop_fp16_mul_product u_reveal_product (
    .a       (accumulated[79:64]),
    .b       (l3_one_minus_alpha),
    .partial (partial_reveal)
  );

  // L4 REGISTER
  rop_pkg::partial_sum_t [3:0] l4_partial_sum;
  rop_pkg::partial_product_t   l4_partial_reveal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= l3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l3_valid) begin
      l4_index <= l3_index;
      l4_partial_sum <= partial_sum;
      l4_partial_reveal <= partial_reveal;
    end
  end

  // L4 ACCUMULATE, SECOND HALF
  logic [63:0] sum;
  logic [15:0] reveal_product;

  for (genvar channel = 0; channel < 4; channel++) begin : g_round
    rop_fp16_add_round u_round (
      .partial (l4_partial_sum[channel]),
      .sum     (sum[16*channel +: 16])
    );
  end

  rop_fp16_mul_round u_reveal_round (
    .partial (l4_partial_reveal),
    .product (reveal_product)
  );

  // L5 WRITE REGISTER
  // Besides the sums it carries the clear of a resolve read, loaded at the read edge,
  // and the sweep writes, which fill every RGBA SRAM and a whole revealage word.
  logic l5_sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l5_valid <= 1'b0;
      l5_write <= 1'b0;
      l5_sweep <= 1'b0;
    end else begin
      l5_valid <= l4_valid;
      l5_write <= l4_valid || resolve_read || sweep_write;
      l5_sweep <= sweep_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_write) begin
      l5_index <= sweep_index;
      l5_rgba <= rop_pkg::RESET_CLEAR_RGBA;
      l5_reveal <= rop_pkg::RESET_CLEAR_REVEAL;
    end else if (resolve_read) begin
      l5_index <= resolve_index;
      l5_rgba <= clear_rgba;
      l5_reveal <= clear_reveal;
    end else if (l4_valid) begin
      l5_index <= l4_index;
      l5_rgba <= sum;
      l5_reveal <= reveal_product;
    end
  end

  // L6 FORWARDING SOURCE
  always_ff @(posedge clk) begin
    if (l5_valid) begin
      l6_pixel <= {l5_reveal, l5_rgba};
    end
  end

  // WRITE PORT
  logic [63:0] reveal_mask;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      reveal_mask[16*field +: 16] = {16{l5_sweep || (l5_index[INDEX_BITS-1 -: 2] == 2'(field))}};
    end
  end

  // RGBA SRAMS
  for (genvar sram = 0; sram < RGBA_SRAMS; sram++) begin : g_rgba
    rop_sram_128x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_any && (read_index[SELECT_BITS-1:0] == SELECT_BITS'(sram))),
      .read_address  (read_index[INDEX_BITS-1:SELECT_BITS]),
      .read_data     (rgba_data[sram]),
      .write_enable  (l5_write && (l5_sweep || (l5_index[SELECT_BITS-1:0] == SELECT_BITS'(sram)))),
      .write_address (l5_index[INDEX_BITS-1:SELECT_BITS]),
      .write_data    (l5_rgba),
      .write_mask    ({64{1'b1}})
    );
  end

  // REVEALAGE SRAM
  if (REVEAL_WORD_BITS == 6) begin : g_reveal_64
    rop_sram_64x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_any),
      .read_address  (read_index[REVEAL_WORD_BITS-1:0]),
      .read_data     (reveal_data),
      .write_enable  (l5_write),
      .write_address (l5_index[REVEAL_WORD_BITS-1:0]),
      .write_data    ({4{l5_reveal}}),
      .write_mask    (reveal_mask)
    );
  end else begin : g_reveal_128
    rop_sram_128x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_any),
      .read_address  (read_index[REVEAL_WORD_BITS-1:0]),
      .read_data     (reveal_data),
      .write_enable  (l5_write),
      .write_address (l5_index[REVEAL_WORD_BITS-1:0]),
      .write_data    ({4{l5_reveal}}),
      .write_mask    (reveal_mask)
    );
  end

  // STATUS
  assign idle = !head_valid && !l2_valid && !l3_valid && !l4_valid && !l5_valid;
  assign busy = !idle || l5_write;

endmodule
