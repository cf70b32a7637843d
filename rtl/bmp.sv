// Branch-metric precompute. Each symbol gives the 16 correlations
// C(u, c) = sum_k conj(beta_k(u, c)) y_k of the three matched-filter outputs
// with the cached pseudo-symbols. Only u = 0 and 1 are cached, because
// beta(3-u, 3-c) = conj(beta(u, c)), and the same four real products of a
// pulse serve both entries. One lane of 12 multipliers takes entry t and its
// mirror 15-t in cycle t of eight, starting in the slot start cycle, from
// operands registered the cycle before. Two more cycles form the four sums,
// round and saturate them, and the whole result moves to the output
// registers at once.
module bmp (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          slot_start,
  input  logic [2:0]    slot_cycle,
  input  logic          in_valid,
  input  logic          in_first,
  input  logic          in_last,
  input  logic          in_parity,
  input  logic [71:0]   in_y,
  input  logic [1151:0] pseudo,
  output logic          out_valid,
  output logic          out_first,
  output logic          out_last,
  output logic          out_parity,
  output logic [383:0]  out_c
);

  localparam int PULSES = 3;
  localparam int PAIRS = 8;

  // Sequence
  logic       pending;
  logic       start;
  logic       multiply_active;
  logic [2:0] multiply_pair;
  logic       hold;

  assign start = slot_start & pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (in_valid) begin
      pending <= 1'b1;
    end
  end

  // multiply_active covers pairs 1 to 7, pair 0 is multiplied in the start
  // cycle itself
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_active <= 1'b0;
      multiply_pair   <= 3'd0;
    end else if (start) begin
      multiply_active <= 1'b1;
      multiply_pair   <= 3'd1;
    end else if (multiply_active) begin
      multiply_active <= (multiply_pair != 3'd7);
      multiply_pair   <= multiply_pair + 3'd1;
    end
  end

  // The operands stay while the next cycle multiplies pair 1 to 7 of the
  // same word. In every other cycle they follow in_y and pair 0, so that a
  // word strobed before its slot start is in place for the start cycle.
  assign hold = start | (multiply_active & (multiply_pair != 3'd7));

  // Input word
  logic [71:0] y_work;
  logic        work_first;
  logic        work_last;
  logic        work_parity;

  always_ff @(posedge clk) begin
    if (!hold) begin
      y_work      <= in_y;
      work_first  <= in_first;
      work_last   <= in_last;
      work_parity <= in_parity;
    end
  end

  // Pseudo-symbol operands, pair 0 or the pair after the current one
  logic [2:0] select_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_pair <= 3'd1;
    end else if (hold) begin
      select_pair <= select_pair + 3'd1;
    end else begin
      select_pair <= 3'd1;
    end
  end

  // Multipliers
  logic signed [23:0] product_rr [PULSES];
  logic signed [23:0] product_ii [PULSES];
  logic signed [23:0] product_ri [PULSES];
  logic signed [23:0] product_ir [PULSES];

  for (genvar k = 0; k < PULSES; k++) begin : g_pulse
    logic [23:0]        entries [2 * PAIRS];
    logic [23:0]        beta;
    logic signed [11:0] beta_re;
    logic signed [11:0] beta_im;
    logic signed [11:0] y_re;
    logic signed [11:0] y_im;

    for (genvar p = 0; p < 2; p++) begin : g_parity
      for (genvar t = 0; t < PAIRS; t++) begin : g_pair
        assign entries[PAIRS * p + t] = pseudo[24 * (24 * p + 8 * k + t) +: 24];
      end
    end

    always_ff @(posedge clk) begin
      if (hold) begin
        beta <= entries[{work_parity, select_pair}];
      end else begin
        beta <= entries[{in_parity, 3'd0}];
      end
    end

    assign beta_re = beta[11:0];
    assign beta_im = beta[23:12];
    assign y_re    = y_work[24 * k +: 12];
    assign y_im    = y_work[24 * k + 12 +: 12];

    always_ff @(posedge clk) begin
      product_rr[k] <= beta_re * y_re;
      product_ii[k] <= beta_im * y_im;
      product_ri[k] <= beta_re * y_im;
      product_ir[k] <= beta_im * y_re;
    end
  end

  // Tags beside the products and the part sums
  logic       product_valid;
  logic [2:0] product_pair;
  logic       part_valid;
  logic [2:0] part_pair;
  logic       result_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_pair  <= 3'd0;
      part_valid    <= 1'b0;
      part_pair     <= 3'd0;
    end else begin
      product_valid <= start | multiply_active;
      product_pair  <= start ? 3'd0 : multiply_pair;
      part_valid    <= product_valid;
      part_pair     <= product_pair;
    end
  end

  assign result_load = part_valid & (part_pair == 3'd7);

  // Flags leave the work registers with pair 7, because in_y and its flags
  // are followed again from the next cycle on.
  logic result_first;
  logic result_last;
  logic result_parity;

  always_ff @(posedge clk) begin
    if (multiply_active && multiply_pair == 3'd7) begin
      result_first  <= work_first;
      result_last   <= work_last;
      result_parity <= work_parity;
    end
  end

  // Part sums over the three pulses, the rounding half added to two of them
  logic signed [24:0] sum_rr;
  logic signed [24:0] sum_ii;
  logic signed [24:0] sum_ri;
  logic signed [24:0] sum_ir;

  always_ff @(posedge clk) begin
    sum_rr <= 25'sd512 + product_rr[0] + product_rr[1] + product_rr[2];
    sum_ii <= product_ii[0] + product_ii[1] + product_ii[2];
    sum_ri <= 25'sd512 + product_ri[0] + product_ri[1] + product_ri[2];
    sum_ir <= product_ir[0] + product_ir[1] + product_ir[2];
  end

  // Final sums, rounding and saturation
  function automatic logic [11:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      saturate = 12'h7FF;
    end else if (value < -16'sd2047) begin
      saturate = 12'h801;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // Entry t takes conj(beta) y and its mirror 15-t takes beta y. Each of
  // the four parts is rounded from its own sum, because negating a rounded
  // or saturated value would not give the same result.
  logic signed [25:0] direct_real_sum;
  logic signed [25:0] direct_imag_sum;
  logic signed [25:0] mirror_real_sum;
  logic signed [25:0] mirror_imag_sum;
  logic [23:0]        direct_result;
  logic [23:0]        mirror_result;

  assign direct_real_sum = 26'(sum_rr) + 26'(sum_ii);
  assign direct_imag_sum = 26'(sum_ri) - 26'(sum_ir);
  assign mirror_real_sum = 26'(sum_rr) - 26'(sum_ii);
  assign mirror_imag_sum = 26'(sum_ri) + 26'(sum_ir);

  assign direct_result = {saturate(direct_imag_sum[25:10]), saturate(direct_real_sum[25:10])};
  assign mirror_result = {saturate(mirror_imag_sum[25:10]), saturate(mirror_real_sum[25:10])};

  // Staging of pairs 0 to 6, entries 0 to 6 and 15 down to 9
  logic [23:0] staged_direct [PAIRS - 1];
  logic [23:0] staged_mirror [PAIRS - 1];

  for (genvar t = 0; t < PAIRS - 1; t++) begin : g_stage
    always_ff @(posedge clk) begin
      if (part_valid && part_pair == 3'(t)) begin
        staged_direct[t] <= direct_result;
        staged_mirror[t] <= mirror_result;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (result_load) begin
      for (int t = 0; t < PAIRS - 1; t++) begin
        out_c[24 * t +: 24]        <= staged_direct[t];
        out_c[24 * (15 - t) +: 24] <= staged_mirror[t];
      end
      out_c[24 * 7 +: 24] <= direct_result;
      out_c[24 * 8 +: 24] <= mirror_result;
      out_first  <= result_first;
      out_last   <= result_last;
      out_parity <= result_parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_load;
    end
  end

  // The operands follow in_y up to the cycle before a slot start.
  no_word_at_start: assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && slot_start));

endmodule
