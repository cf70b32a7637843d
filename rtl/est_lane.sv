// One MAC lane of the estimator: a complex product with a sign on each of its
// four real products, left in carry-save form. Each real product is a radix-4
// Booth array of nine rows with the sign extension folded into a constant,
// and the eighteen rows of each component are reduced to three words by five
// full-adder levels. The multipliers arrive already recoded into Booth digits, with the
// sign of each product applied to the digit signs, and the lane ends in
// registers, so no carry chain is in this stage.
module est_lane (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic [15:0]        b_re,
  input  logic [15:0]        b_im,
  input  logic [7:0]         minus_rr,
  input  logic [7:0]         minus_ii,
  input  logic [7:0]         minus_ri,
  input  logic [7:0]         minus_ir,
  output logic [39:0]        real_word0,
  output logic [39:0]        real_word1,
  output logic [39:0]        real_word2,
  output logic [39:0]        imag_word0,
  output logic [39:0]        imag_word1,
  output logic [39:0]        imag_word2
);

  // Sign-extension constant: minus 2^(17 + 2j) for every row j, modulo 2^40.
  localparam logic [39:0] EXTENSION = -(40'h5555 << 17);

  // Row j of a product, with the carry-in of row j - 1 in its free bits.
  // Digit j of the multiplier is {two, one} in bits 2j + 1 and 2j, and its
  // sign, already that of the product, is bit j of minus.
  function automatic logic [39:0] booth_row(input logic signed [15:0] multiplicand,
                                            input logic [15:0] digits,
                                            input logic [7:0] minus_bits,
                                            input int digit);
    logic        one;
    logic        two;
    logic        minus;
    logic        minus_before;
    logic [16:0] magnitude;
    logic [17:0] row;
    one          = digits[2 * digit];
    two          = digits[2 * digit + 1];
    minus        = minus_bits[digit];
    minus_before = (digit > 0) & minus_bits[(digit + 7) % 8];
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
  logic [39:0] real_words [3];
  logic [39:0] imag_words [3];

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      real_rows[digit]     = booth_row(a_re, b_re, minus_rr, digit);
      real_rows[digit + 9] = booth_row(a_im, b_im, minus_ii, digit);
      imag_rows[digit]     = booth_row(a_re, b_im, minus_ri, digit);
      imag_rows[digit + 9] = booth_row(a_im, b_re, minus_ir, digit);
    end
    real_rows[8]  = EXTENSION | (40'(minus_rr[7]) << 14);
    real_rows[17] = EXTENSION | (40'(minus_ii[7]) << 14);
    imag_rows[8]  = EXTENSION | (40'(minus_ri[7]) << 14);
    imag_rows[17] = EXTENSION | (40'(minus_ir[7]) << 14);
  end

  // eighteen rows to three in five full-adder levels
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
      pair = full_add(level[0], level[1], level[2]);
      if (component == 0) begin
        real_words[0] = pair[39:0];
        real_words[1] = pair[79:40];
        real_words[2] = level[3];
      end else begin
        imag_words[0] = pair[39:0];
        imag_words[1] = pair[79:40];
        imag_words[2] = level[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    real_word0 <= real_words[0];
    real_word1 <= real_words[1];
    real_word2 <= real_words[2];
    imag_word0 <= imag_words[0];
    imag_word1 <= imag_words[1];
    imag_word2 <= imag_words[2];
  end

endmodule
