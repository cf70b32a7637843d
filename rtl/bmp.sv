// Branch-metric precompute. Each symbol gives the 16 correlations
// C(u, c) = sum_k conj(beta_k(u, c)) y_k of the three matched-filter outputs
// with the cached pseudo-symbols. Two lanes of 12 multipliers each take one
// entry a cycle for eight cycles, the products are registered, and the next
// cycle adds the six products of each part, rounds and saturates. The whole
// result moves to the output registers at once, two cycles after the slot.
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
  input  logic [2303:0] pseudo,
  output logic          out_valid,
  output logic          out_first,
  output logic          out_last,
  output logic          out_parity,
  output logic [383:0]  out_c
);

  localparam int LANES = 2;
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
  logic signed [23:0] product_rr [LANES][PULSES];
  logic signed [23:0] product_ii [LANES][PULSES];
  logic signed [23:0] product_ri [LANES][PULSES];
  logic signed [23:0] product_ir [LANES][PULSES];

  for (genvar h = 0; h < LANES; h++) begin : g_lane
    for (genvar k = 0; k < PULSES; k++) begin : g_pulse
      logic [4:0]         entry;
      logic [6:0]         index;
      logic signed [11:0] beta_re;
      logic signed [11:0] beta_im;
      logic signed [11:0] y_re;
      logic signed [11:0] y_im;

      assign entry   = {multiply_pair, 1'b0} + 5'(h);
      assign index   = 7'(48 * work_parity) + 7'(16 * k) + 7'(entry);
      assign beta_re = pseudo[24 * index +: 12];
      assign beta_im = pseudo[24 * index + 12 +: 12];
      assign y_re    = y_work[24 * k +: 12];
      assign y_im    = y_work[24 * k + 12 +: 12];

      always_ff @(posedge clk) begin
        product_rr[h][k] <= beta_re * y_re;
        product_ii[h][k] <= beta_im * y_im;
        product_ri[h][k] <= beta_re * y_im;
        product_ir[h][k] <= beta_im * y_re;
      end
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

  logic [23:0] lane_result [LANES];

  for (genvar h = 0; h < LANES; h++) begin : g_sum
    logic signed [26:0] real_sum;
    logic signed [26:0] imag_sum;
    logic signed [11:0] real_part;
    logic signed [11:0] imag_part;

    assign real_sum = 27'sd512
                    + product_rr[h][0] + product_ii[h][0]
                    + product_rr[h][1] + product_ii[h][1]
                    + product_rr[h][2] + product_ii[h][2];
    assign imag_sum = 27'sd512
                    + product_ri[h][0] - product_ir[h][0]
                    + product_ri[h][1] - product_ir[h][1]
                    + product_ri[h][2] - product_ir[h][2];

    assign real_part = saturate(real_sum[26:10]);
    assign imag_part = saturate(imag_sum[26:10]);

    assign lane_result[h] = {imag_part, real_part};
  end

  // Staging of pairs 0 to 6
  logic [23:0] staged [14];

  for (genvar t = 0; t < PAIRS - 1; t++) begin : g_stage
    always_ff @(posedge clk) begin
      if (sum_active && sum_pair == 3'(t)) begin
        staged[2 * t]     <= lane_result[0];
        staged[2 * t + 1] <= lane_result[1];
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (result_load) begin
      for (int e = 0; e < 14; e++) begin
        out_c[24 * e +: 24] <= staged[e];
      end
      out_c[24 * 14 +: 24] <= lane_result[0];
      out_c[24 * 15 +: 24] <= lane_result[1];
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
