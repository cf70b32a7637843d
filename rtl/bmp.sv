// Branch-metric precompute. Each symbol gives the 16 correlations
// C(u, c) = sum_k conj(beta_k(u, c)) y_k of the three matched-filter outputs
// with the cached pseudo-symbols. Only u = 0 and 1 are cached, because
// beta(3-u, 3-c) = conj(beta(u, c)), and the same four real products of a
// pulse serve both entries. One lane of 12 multipliers takes entry t and its
// mirror 15-t in cycle t of eight, the next cycle forms the four sums, rounds
// and saturates them, and the whole result moves to the output registers at
// once, two cycles after the slot.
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

  // Input capture
  logic        pending;
  logic        start;
  logic [71:0] y_work;
  logic        work_first;
  logic        work_last;
  logic        work_parity;

  assign start = slot_start & (pending | in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (in_valid) begin
      pending <= 1'b1;
    end
  end

  // The producer holds its result until its next strobe, so the word is
  // read at slot start even when it was strobed earlier.
  always_ff @(posedge clk) begin
    if (start) begin
      y_work      <= in_y;
      work_first  <= in_first;
      work_last   <= in_last;
      work_parity <= in_parity;
    end
  end

  // Sequence
  logic       multiply_active;
  logic [2:0] multiply_pair;
  logic       sum_active;
  logic [2:0] sum_pair;
  logic       sum_first;
  logic       sum_last;
  logic       sum_parity;
  logic       result_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_active <= 1'b0;
      multiply_pair   <= 3'd0;
      sum_active      <= 1'b0;
      sum_pair        <= 3'd0;
    end else begin
      if (start) begin
        multiply_active <= 1'b1;
        multiply_pair   <= 3'd0;
      end else if (multiply_active) begin
        multiply_active <= (multiply_pair != 3'd7);
        multiply_pair   <= multiply_pair + 3'd1;
      end
      sum_active <= multiply_active;
      sum_pair   <= multiply_pair;
    end
  end

  // Flags follow the last pair, because a new start reloads the work flags
  // while the last sums are still being formed.
  always_ff @(posedge clk) begin
    if (multiply_active && multiply_pair == 3'd7) begin
      sum_first  <= work_first;
      sum_last   <= work_last;
      sum_parity <= work_parity;
    end
  end

  assign result_load = sum_active & (sum_pair == 3'd7);

  // Multipliers
  logic signed [23:0] product_rr [PULSES];
  logic signed [23:0] product_ii [PULSES];
  logic signed [23:0] product_ri [PULSES];
  logic signed [23:0] product_ir [PULSES];

  for (genvar k = 0; k < PULSES; k++) begin : g_pulse
    logic [5:0]         index;
    logic signed [11:0] beta_re;
    logic signed [11:0] beta_im;
    logic signed [11:0] y_re;
    logic signed [11:0] y_im;

    assign index   = 6'(24 * work_parity) + 6'(8 * k) + 6'(multiply_pair);
    assign beta_re = pseudo[24 * index +: 12];
    assign beta_im = pseudo[24 * index + 12 +: 12];
    assign y_re    = y_work[24 * k +: 12];
    assign y_im    = y_work[24 * k + 12 +: 12];

    always_ff @(posedge clk) begin
      product_rr[k] <= beta_re * y_re;
      product_ii[k] <= beta_im * y_im;
      product_ri[k] <= beta_re * y_im;
      product_ir[k] <= beta_im * y_re;
    end
  end

  // Sums, rounding and saturation
  function automatic logic [11:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      saturate = 12'h7FF;
    end else if (value < -17'sd2047) begin
      saturate = 12'h801;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // Entry t takes conj(beta) y and its mirror 15-t takes beta y. Each of
  // the four parts is rounded from its own sum, because negating a rounded
  // or saturated value would not give the same result.
  logic signed [26:0] direct_real_sum;
  logic signed [26:0] direct_imag_sum;
  logic signed [26:0] mirror_real_sum;
  logic signed [26:0] mirror_imag_sum;
  logic [23:0]        direct_result;
  logic [23:0]        mirror_result;

  assign direct_real_sum = 27'sd512
                         + product_rr[0] + product_ii[0]
                         + product_rr[1] + product_ii[1]
                         + product_rr[2] + product_ii[2];
  assign direct_imag_sum = 27'sd512
                         + product_ri[0] - product_ir[0]
                         + product_ri[1] - product_ir[1]
                         + product_ri[2] - product_ir[2];
  assign mirror_real_sum = 27'sd512
                         + product_rr[0] - product_ii[0]
                         + product_rr[1] - product_ii[1]
                         + product_rr[2] - product_ii[2];
  assign mirror_imag_sum = 27'sd512
                         + product_ri[0] + product_ir[0]
                         + product_ri[1] + product_ir[1]
                         + product_ri[2] + product_ir[2];

  assign direct_result = {saturate(direct_imag_sum[26:10]), saturate(direct_real_sum[26:10])};
  assign mirror_result = {saturate(mirror_imag_sum[26:10]), saturate(mirror_real_sum[26:10])};

  // Staging of pairs 0 to 6, entries 0 to 6 and 15 down to 9
  logic [23:0] staged_direct [PAIRS - 1];
  logic [23:0] staged_mirror [PAIRS - 1];

  for (genvar t = 0; t < PAIRS - 1; t++) begin : g_stage
    always_ff @(posedge clk) begin
      if (sum_active && sum_pair == 3'(t)) begin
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
      out_first  <= sum_first;
      out_last   <= sum_last;
      out_parity <= sum_parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_load;
    end
  end

endmodule
