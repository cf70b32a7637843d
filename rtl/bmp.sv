// Branch-metric precompute. Each symbol gives the 16 correlations
// C(u, c) = sum_k conj(beta_k(u, c)) y_k of the three matched-filter outputs
// with the cached pseudo-symbols. Only u = 0 and 1 are cached, because
// beta(3-u, 3-c) = conj(beta(u, c)), and the same four real dot products
// over the pulses serve both entries. Entry t and its mirror 15-t are
// formed in cycle t of eight, starting in the slot start cycle, as four
// carry-save Booth trees. The next cycle combines them into the four sums of
// the two entries, and the one after that rounds and saturates them. The
// whole result moves to the output registers at once.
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

  // Input word, y_k kept as the radix-4 Booth digits of its six parts
  // (I and Q of each pulse), digit i from bits 2i+1, 2i and 2i-1
  logic [5:0] digit_one [2 * PULSES];
  logic [5:0] digit_two [2 * PULSES];
  logic [5:0] digit_negative [2 * PULSES];
  logic       work_first;
  logic       work_last;
  logic       work_parity;

  for (genvar part = 0; part < 2 * PULSES; part++) begin : g_part
    logic [11:0] value;

    assign value = in_y[12 * part +: 12];

    for (genvar i = 0; i < 6; i++) begin : g_digit
      logic high;
      logic middle;
      logic low;

      assign high   = value[2 * i + 1];
      assign middle = value[2 * i];

      if (i == 0) begin : g_first
        assign low = 1'b0;
      end else begin : g_other
        assign low = value[2 * i - 1];
      end

      always_ff @(posedge clk) begin
        if (!hold) begin
          digit_one[part][i]      <= middle ^ low;
          digit_two[part][i]      <= (high & ~middle & ~low) | (~high & middle & low);
          digit_negative[part][i] <= high;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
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

  // Pseudo-symbol registers
  logic signed [11:0] beta_re [PULSES];
  logic signed [11:0] beta_im [PULSES];

  for (genvar k = 0; k < PULSES; k++) begin : g_pulse
    logic [23:0] entries [2 * PAIRS];
    logic [23:0] beta;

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

    assign beta_re[k] = beta[11:0];
    assign beta_im[k] = beta[23:12];
  end

  // Carry-save adder, one full adder a bit
  localparam int WIDTH = 26;

  function automatic logic [2 * WIDTH - 1:0] compress(input logic [WIDTH - 1:0] a,
                                                      input logic [WIDTH - 1:0] b,
                                                      input logic [WIDTH - 1:0] d);
    logic [WIDTH - 1:0] sum;
    logic [WIDTH - 1:0] carry;
    sum   = a ^ b ^ d;
    carry = (a & b) | (a & d) | (b & d);
    compress = {carry[WIDTH - 2:0], 1'b0, sum};
  endfunction

  // Rows left after each level of a tree of 19 rows: 13, 9, 6, 4, 3, 2
  localparam int ROWS = 19;
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Dot products over the pulses, kind 0 to 3 = beta_re y_re, beta_im y_im,
  // beta_re y_im and beta_im y_re, each a tree of the 18 Booth rows of its
  // three products and one row for the last negative digits and the
  // rounding half. Sums are taken modulo 2^26, which is exact, because no
  // entry sum leaves the 26-bit range.
  logic [WIDTH - 1:0] dot_sum [4];
  logic [WIDTH - 1:0] dot_carry [4];

  for (genvar q = 0; q < 4; q++) begin : g_dot
    localparam int Y_PART = (q == 0 || q == 3) ? 0 : 1;

    logic [WIDTH - 1:0] tree [LEVELS + 1][ROWS];
    logic [1:0]         last_negatives;

    for (genvar k = 0; k < PULSES; k++) begin : g_product
      logic [WIDTH - 1:0] multiple_one;
      logic [WIDTH - 1:0] multiple_two;

      if (q == 0 || q == 2) begin : g_real
        assign multiple_one = WIDTH'(beta_re[k]);
      end else begin : g_imag
        assign multiple_one = WIDTH'(beta_im[k]);
      end

      assign multiple_two = multiple_one << 1;

      // Each negative digit adds its one into a free low bit of the next row.
      for (genvar i = 0; i < 6; i++) begin : g_row
        logic [WIDTH - 1:0] selected;
        logic [WIDTH - 1:0] shifted;

        always_comb begin
          if (digit_one[2 * k + Y_PART][i]) begin
            selected = multiple_one;
          end else if (digit_two[2 * k + Y_PART][i]) begin
            selected = multiple_two;
          end else begin
            selected = '0;
          end
        end

        assign shifted = (selected ^ {WIDTH{digit_negative[2 * k + Y_PART][i]}}) << (2 * i);

        if (i == 0) begin : g_first
          assign tree[0][6 * k + i] = shifted;
        end else begin : g_other
          assign tree[0][6 * k + i] = shifted
                                    | (WIDTH'(digit_negative[2 * k + Y_PART][i - 1]) << (2 * i - 2));
        end
      end
    end

    assign last_negatives = 2'(digit_negative[Y_PART][5])
                          + 2'(digit_negative[2 + Y_PART][5])
                          + 2'(digit_negative[4 + Y_PART][5]);

    if (q == 0 || q == 2) begin : g_rounding
      assign tree[0][ROWS - 1] = (WIDTH'(last_negatives) << 10) | WIDTH'(512);
    end else begin : g_plain
      assign tree[0][ROWS - 1] = WIDTH'(last_negatives) << 10;
    end

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int COUNT = rows_at(l);

      for (genvar g = 0; g < COUNT / 3; g++) begin : g_group
        logic [2 * WIDTH - 1:0] vectors;

        assign vectors = compress(tree[l][3 * g], tree[l][3 * g + 1], tree[l][3 * g + 2]);
        assign tree[l + 1][2 * g]     = vectors[WIDTH - 1:0];
        assign tree[l + 1][2 * g + 1] = vectors[2 * WIDTH - 1:WIDTH];
      end

      for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
        assign tree[l + 1][2 * (COUNT / 3) + r] = tree[l][3 * (COUNT / 3) + r];
      end
    end

    always_ff @(posedge clk) begin
      dot_sum[q]   <= tree[LEVELS][0];
      dot_carry[q] <= tree[LEVELS][1];
    end
  end

  // Tags beside the dot products and the entry sums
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

  // Entry sums, 0 to 3 = direct real, direct imaginary, mirror real and
  // mirror imaginary: dot products 0 + 1, 2 - 3, 0 - 1 and 2 + 3. Entry t
  // takes conj(beta) y and its mirror 15-t takes beta y. A difference adds
  // the inverted vectors and two ones in the free bit 0 of the carries.
  // Only bits 25:10 are kept, with the carry out of bits 9:0.
  logic [15:0] entry_sum [4];
  logic [15:0] entry_carry [4];
  logic        entry_low_carry [4];

  for (genvar m = 0; m < 4; m++) begin : g_entry
    localparam int FIRST = (m == 0 || m == 2) ? 0 : 2;
    localparam bit SUBTRACT = (m == 1 || m == 2);

    logic [WIDTH - 1:0]     second_sum;
    logic [WIDTH - 1:0]     second_carry;
    logic [2 * WIDTH - 1:0] level_a;
    logic [2 * WIDTH - 1:0] level_b;
    logic [WIDTH - 1:0]     low_sum;
    logic [WIDTH - 1:0]     low_carry;
    logic [5:0]             bottom;
    logic [5:0]             top_zero;
    logic [5:0]             top_one;

    if (SUBTRACT) begin : g_difference
      assign second_sum   = ~dot_sum[FIRST + 1];
      assign second_carry = ~dot_carry[FIRST + 1];
    end else begin : g_sum
      assign second_sum   = dot_sum[FIRST + 1];
      assign second_carry = dot_carry[FIRST + 1];
    end

    assign level_a   = compress(dot_sum[FIRST], dot_carry[FIRST], second_sum);
    assign low_carry = {level_a[2 * WIDTH - 1:WIDTH + 1], SUBTRACT};
    assign level_b   = compress(level_a[WIDTH - 1:0], low_carry, second_carry);
    assign low_sum   = level_b[WIDTH - 1:0];

    // carry out of bits 9:0, selected in two halves
    assign bottom   = {1'b0, low_sum[4:0]} + {1'b0, level_b[WIDTH + 4:WIDTH]} + 6'(SUBTRACT);
    assign top_zero = {1'b0, low_sum[9:5]} + {1'b0, level_b[WIDTH + 9:WIDTH + 5]};
    assign top_one  = {1'b0, low_sum[9:5]} + {1'b0, level_b[WIDTH + 9:WIDTH + 5]} + 6'd1;

    always_ff @(posedge clk) begin
      entry_sum[m]       <= low_sum[25:10];
      entry_carry[m]     <= level_b[2 * WIDTH - 1:WIDTH + 10];
      entry_low_carry[m] <= bottom[5] ? top_one[5] : top_zero[5];
    end
  end

  // Rounding and saturation. The 16-bit additions are split into four
  // carry-select parts of 4 bits to keep their carry chains short.
  function automatic logic [15:0] add_select(input logic [15:0] a, input logic [15:0] b,
                                             input logic carry_in);
    logic [4:0] part_zero;
    logic [4:0] part_one;
    logic [4:0] part;
    logic       carry;
    carry = carry_in;
    for (int n = 0; n < 4; n++) begin
      part_zero = {1'b0, a[4 * n +: 4]} + {1'b0, b[4 * n +: 4]};
      part_one  = {1'b0, a[4 * n +: 4]} + {1'b0, b[4 * n +: 4]} + 5'd1;
      part      = carry ? part_one : part_zero;
      add_select[4 * n +: 4] = part[3:0];
      carry     = part[4];
    end
  endfunction

  function automatic logic [11:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      saturate = 12'h7FF;
    end else if (value < -16'sd2047) begin
      saturate = 12'h801;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // Each of the four parts is rounded from its own sum, because negating a
  // rounded or saturated value would not give the same result.
  logic [11:0] entry_result [4];
  logic [23:0] direct_result;
  logic [23:0] mirror_result;

  for (genvar m = 0; m < 4; m++) begin : g_result
    assign entry_result[m] = saturate(add_select(entry_sum[m], entry_carry[m], entry_low_carry[m]));
  end

  assign direct_result = {entry_result[1], entry_result[0]};
  assign mirror_result = {entry_result[3], entry_result[2]};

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
