// One MAC lane of the estimator: a complex product with a sign on each of its
// four real products, left in carry-save form. Each real product is a radix-4
// Booth array of nine rows with the sign extension folded into a constant,
// and the eighteen rows of each component are reduced to two by full-adder
// levels. The lane ends in registers, so no carry chain is in this stage.
module est_lane (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               negate_rr,
  input  logic               negate_ii,
  input  logic               negate_ri,
  input  logic               negate_ir,
  output logic [39:0]        real_sum,
  output logic [39:0]        real_carry,
  output logic [39:0]        imag_sum,
  output logic [39:0]        imag_carry
);

  // Sign-extension constant: minus 2^(17 + 2j) for every row j, modulo 2^40.
  localparam logic [39:0] EXTENSION = -(40'h5555 << 17);

  // Row j of a*b or -(a*b), with the carry-in of row j - 1 in its free bits
  function automatic logic [39:0] booth_row(input logic signed [15:0] multiplicand,
                                            input logic signed [15:0] multiplier,
                                            input logic negate,
                                            input int digit);
    logic [16:0] low_bits;
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic        minus;
    logic        minus_before;
    logic [16:0] magnitude;
    logic [17:0] row;
    low_bits     = {multiplier, 1'b0};
    triplet      = low_bits[2 * digit +: 3];
    one          = triplet[1] ^ triplet[0];
    two          = (triplet == 3'b100) | (triplet == 3'b011);
    minus        = triplet[2] ^ negate;
    minus_before = (digit > 0) & (low_bits[2 * digit] ^ negate);
    magnitude    = one ? {multiplicand[15], multiplicand} : (two ? {multiplicand, 1'b0} : 17'd0);
    row          = {magnitude[16], magnitude} ^ {18{minus}};
    booth_row    = (40'({~row[17], row[16:0]}) << (2 * digit)) | (40'(minus_before) << (2 * digit - 2));
  endfunction

  function automatic logic [79:0] full_add(input logic [39:0] first,
                                           input logic [39:0] second,
                                           input logic [39:0] third);
    full_add[39:0]  = first ^ second ^ third;
    full_add[79:40] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic [39:0] real_rows [18];
  logic [39:0] imag_rows [18];
  logic [39:0] real_pair [2];
  logic [39:0] imag_pair [2];

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      real_rows[digit]     = booth_row(a_re, b_re, negate_rr, digit);
      real_rows[digit + 9] = booth_row(a_im, b_im, negate_ii, digit);
      imag_rows[digit]     = booth_row(a_re, b_im, negate_ri, digit);
      imag_rows[digit + 9] = booth_row(a_im, b_re, negate_ir, digit);
    end
    real_rows[8]  = EXTENSION | (40'(b_re[15] ^ negate_rr) << 14);
    real_rows[17] = EXTENSION | (40'(b_im[15] ^ negate_ii) << 14);
    imag_rows[8]  = EXTENSION | (40'(b_im[15] ^ negate_ri) << 14);
    imag_rows[17] = EXTENSION | (40'(b_re[15] ^ negate_ir) << 14);
  end

  // eighteen rows to two in six full-adder levels
  always_comb begin
    logic [39:0] level [36];
    logic [79:0] pair;
    for (int component = 0; component < 2; component++) begin
      for (int row = 0; row < 18; row++) begin
        level[row] = (component == 0) ? real_rows[row] : imag_rows[row];
      end
      for (int group = 0; group < 6; group++) begin
        pair = full_add(level[3 * group], level[3 * group + 1], level[3 * group + 2]);
        level[18 + 2 * group]     = pair[39:0];
        level[18 + 2 * group + 1] = pair[79:40];
      end
      for (int group = 0; group < 4; group++) begin
        pair = full_add(level[18 + 3 * group], level[19 + 3 * group], level[20 + 3 * group]);
        level[2 * group]     = pair[39:0];
        level[2 * group + 1] = pair[79:40];
      end
      for (int group = 0; group < 2; group++) begin
        pair = full_add(level[3 * group], level[3 * group + 1], level[3 * group + 2]);
        level[18 + 2 * group]     = pair[39:0];
        level[18 + 2 * group + 1] = pair[79:40];
      end
      level[22] = level[6];
      level[23] = level[7];
      for (int group = 0; group < 2; group++) begin
        pair = full_add(level[18 + 3 * group], level[19 + 3 * group], level[20 + 3 * group]);
        level[2 * group]     = pair[39:0];
        level[2 * group + 1] = pair[79:40];
      end
      pair      = full_add(level[0], level[1], level[2]);
      level[18] = pair[39:0];
      level[19] = pair[79:40];
      pair      = full_add(level[18], level[19], level[3]);
      if (component == 0) begin
        real_pair[0] = pair[39:0];
        real_pair[1] = pair[79:40];
      end else begin
        imag_pair[0] = pair[39:0];
        imag_pair[1] = pair[79:40];
      end
    end
  end

  always_ff @(posedge clk) begin
    real_sum   <= real_pair[0];
    real_carry <= real_pair[1];
    imag_sum   <= imag_pair[0];
    imag_carry <= imag_pair[1];
  end

endmodule
