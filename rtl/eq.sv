// Complex T/2 equalizer of EQ_TAPS taps. At each slot start the last word
// received is shifted into the delay line, and over the next eight cycles
// every tap's multiplier forms one real product a cycle for the pair
// e[2j], e[2j+1]. A pipelined adder tree sums the products, and the pair is
// released in cycle 6 of the following slot. The estimator fills the shadow
// taps through the tap port, and tap_swap copies them into the active taps.
module eq #(
  parameter int EQ_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_start,
  input  logic [2:0]  slot_cycle,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_word,
  input  logic [4:0]  tap_rd_index0,
  input  logic [4:0]  tap_rd_index1,
  output logic [31:0] tap_rd_data0,
  output logic [31:0] tap_rd_data1,
  input  logic        tap_wr_en,
  input  logic [4:0]  tap_wr_index,
  input  logic [31:0] tap_wr_data,
  input  logic        tap_swap,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [39:0] out_samples
);

  localparam int OFFSET = EQ_TAPS / 2 + 7;
  localparam int DELAY = (OFFSET + 1) / 2;
  localparam int LAG = 2 * DELAY - OFFSET;
  localparam int LINE = LAG + EQ_TAPS + 1;
  localparam int STAGES = EQ_TAPS > 16 ? 3 : 2;
  localparam int PRODUCT_WIDTH = 20;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 2 * STAGES;
  localparam int VALUE_WIDTH = SUM_WIDTH + 1;
  localparam int SCALED_WIDTH = VALUE_WIDTH - 8;
  localparam logic [11:0] FIRST_COUNT = 12'(64 + DELAY - 62);
  localparam logic [11:0] LAST_COUNT = 12'(3170 + DELAY - 62);

  // shadow taps, one gated bank per tap
  logic [31:0] shadow [EQ_TAPS];
  logic [31:0] shadow_read [32];

  for (genvar i = 0; i < EQ_TAPS; i++) begin : shadow_tap
    logic        write_clk;
    logic [31:0] value;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (tap_wr_en && tap_wr_index == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      value <= tap_wr_data;
    end

    assign shadow[i] = value;
  end

  // indices from EQ_TAPS up read zero
  for (genvar i = 0; i < 32; i++) begin : read_entry
    if (i < EQ_TAPS) begin : tap
      assign shadow_read[i] = shadow[i];
    end else begin : spare
      assign shadow_read[i] = 32'd0;
    end
  end

  assign tap_rd_data0 = shadow_read[tap_rd_index0];
  assign tap_rd_data1 = shadow_read[tap_rd_index1];

  // active taps
  logic              swap_clk;
  logic signed [11:0] active_re [EQ_TAPS];
  logic signed [11:0] active_im [EQ_TAPS];

  clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (tap_swap),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      active_re[i] <= shadow[i][15:4];
      active_im[i] <= shadow[i][31:20];
    end
  end

  // input hold
  logic        hold_clk;
  logic        hold_pending;
  logic        hold_first;
  logic        hold_last;
  logic [31:0] hold_word;
  logic        start;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_first <= 1'b0;
      hold_last  <= 1'b0;
    end else begin
      hold_first <= in_first;
      hold_last  <= in_last;
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_word <= in_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pending <= 1'b0;
    end else if (in_valid) begin
      hold_pending <= 1'b1;
    end else if (slot_start) begin
      hold_pending <= 1'b0;
    end
  end

  assign start = slot_start & hold_pending;

  // delay line, newest sample at position 0
  logic              line_clk;
  logic signed [7:0] line_re [LINE];
  logic signed [7:0] line_im [LINE];

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_re[0] <= hold_word[23:16];
    line_im[0] <= hold_word[31:24];
    line_re[1] <= hold_word[7:0];
    line_im[1] <= hold_word[15:8];
    for (int q = 2; q < LINE; q++) begin
      line_re[q] <= line_re[q - 2];
      line_im[q] <= line_im[q - 2];
    end
  end

  // word count within the packet
  logic        in_packet;
  logic        emitting;
  logic [11:0] word_count;
  logic [11:0] next_count;
  logic        pair_first;
  logic        pair_last;
  logic        pair_emit;

  assign next_count = hold_first ? 12'd0 : word_count + 12'd1;
  assign pair_first = in_packet & (next_count == FIRST_COUNT);
  assign pair_last = emitting & (next_count == LAST_COUNT);
  assign pair_emit = pair_first | (emitting & ~hold_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet  <= 1'b0;
      emitting   <= 1'b0;
      word_count <= 12'd0;
    end else if (start) begin
      in_packet  <= hold_first | (in_packet & ~hold_last);
      emitting   <= pair_first | (emitting & ~hold_first & ~pair_last);
      word_count <= next_count;
    end
  end

  // product steps, bit 2 picks the output sample, bits 1:0 the term
  logic       step_run;
  logic [2:0] step;
  logic       run_first;
  logic       run_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_run  <= 1'b0;
      step      <= 3'd0;
      run_first <= 1'b0;
      run_last  <= 1'b0;
    end else if (start & pair_emit) begin
      step_run  <= 1'b1;
      step      <= 3'd0;
      run_first <= pair_first;
      run_last  <= pair_last;
    end else if (step_run) begin
      step_run <= step != 3'd7;
      step     <= step + 3'd1;
    end
  end

  // tap operands, then the multipliers alone between registers
  logic                            select_late;
  logic                            select_sample_im;
  logic                            select_tap_im;
  logic signed [PRODUCT_WIDTH-1:0] product [EQ_TAPS];

  assign select_late = step[2];
  assign select_sample_im = step[1] ^ step[0];
  assign select_tap_im = step[0];

  for (genvar i = 0; i < EQ_TAPS; i++) begin : tap
    logic signed [7:0]  sample_re;
    logic signed [7:0]  sample_im;
    logic signed [7:0]  sample;
    logic signed [11:0] weight;

    assign sample_re = select_late ? line_re[LAG + i] : line_re[LAG + 1 + i];
    assign sample_im = select_late ? line_im[LAG + i] : line_im[LAG + 1 + i];

    always_ff @(posedge clk) begin
      sample <= select_sample_im ? sample_im : sample_re;
      weight <= select_tap_im ? active_im[i] : active_re[i];
    end

    always_ff @(posedge clk) begin
      product[i] <= sample * weight;
    end
  end

  // adder tree
  logic signed [SUM_WIDTH-1:0] tree_sum;

  eq_adder_tree #(
    .COUNT  (EQ_TAPS),
    .WIDTH  (PRODUCT_WIDTH),
    .STAGES (STAGES)
  ) u_tree (
    .clk   (clk),
    .terms (product),
    .sum   (tree_sum)
  );

  // step tags beside the operands, the products and the tree
  logic       tag_valid [STAGES + 2];
  logic [2:0] tag_step  [STAGES + 2];
  logic       final_first;
  logic       final_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= STAGES + 1; s++) begin
        tag_valid[s] <= 1'b0;
        tag_step[s]  <= 3'd0;
      end
    end else begin
      tag_valid[0] <= step_run;
      tag_step[0]  <= step;
      for (int s = 1; s <= STAGES + 1; s++) begin
        tag_valid[s] <= tag_valid[s - 1];
        tag_step[s]  <= tag_step[s - 1];
      end
    end
  end

  // The flags are taken at the last step, because the next word may start
  // and replace run_first in that same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_first <= 1'b0;
      final_last  <= 1'b0;
    end else if (step_run && step == 3'd7) begin
      final_first <= run_first;
      final_last  <= run_last;
    end
  end

  // real = rr - ii, imaginary = ri + ir, with the rounding half added first
  logic                           tree_valid;
  logic [2:0]                     tree_step;
  logic signed [VALUE_WIDTH-1:0]  partial;
  logic signed [VALUE_WIDTH-1:0]  value;

  assign tree_valid = tag_valid[STAGES + 1];
  assign tree_step = tag_step[STAGES + 1];

  always_ff @(posedge clk) begin
    partial <= VALUE_WIDTH'(tree_sum) + VALUE_WIDTH'(128);
  end

  assign value = tree_step[1] ? partial + VALUE_WIDTH'(tree_sum) : partial - VALUE_WIDTH'(tree_sum);

  // Parts are staged before saturation, which happens on the way out, to
  // keep the saturation out of the adder's cycle.
  logic signed [SCALED_WIDTH-1:0] staged [4];
  logic                           staged_first;
  logic                           staged_last;
  logic                           complete;
  logic                           result_ready;
  logic                           slot_open;
  logic                           release_pair;
  logic [9:0]                     saturated [4];

  always_ff @(posedge clk) begin
    if (tree_valid && tree_step[0]) begin
      staged[{tree_step[2], tree_step[1]}] <= value[VALUE_WIDTH-1:8];
    end
  end

  for (genvar part = 0; part < 4; part++) begin : saturate
    always_comb begin
      if (!staged[part][SCALED_WIDTH-1] && |staged[part][SCALED_WIDTH-2:9]) begin
        saturated[part] = 10'sd511;
      end else if (staged[part][SCALED_WIDTH-1] && !(&staged[part][SCALED_WIDTH-2:9])) begin
        saturated[part] = -10'sd512;
      end else begin
        saturated[part] = staged[part][9:0];
      end
    end
  end

  assign complete = tree_valid && tree_step == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_first <= 1'b0;
      staged_last  <= 1'b0;
    end else if (complete) begin
      staged_first <= final_first;
      staged_last  <= final_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
    end else if (slot_start) begin
      slot_open <= 1'b1;
    end else if (slot_cycle == 3'd7) begin
      slot_open <= 1'b0;
    end
  end

  // Release waits for cycle 6 of a later slot, so that at most one pair
  // reaches the matched filters in any slot. With three tree stages the
  // pair of the previous slot is complete just in time for it.
  assign release_pair = result_ready && slot_open && slot_cycle == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
    end else if (complete) begin
      result_ready <= 1'b1;
    end else if (release_pair) begin
      result_ready <= 1'b0;
    end
  end

  // output pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= release_pair;
      if (release_pair) begin
        out_first <= staged_first;
        out_last  <= staged_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_pair) begin
      out_samples <= {saturated[3], saturated[2], saturated[1], saturated[0]};
    end
  end

  // one word a slot, and each pair gone before the next completes
  word_per_slot: assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> !hold_pending || slot_start);
  pair_released: assert property (@(posedge clk) disable iff (!rst_n) complete |-> !result_ready);

endmodule
