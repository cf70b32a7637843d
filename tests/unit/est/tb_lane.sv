// Unit testbench of one estimator lane against the four signed products.
`timescale 1ns / 1ps

module tb_lane;

  localparam int VECTORS = 200000;

  logic               clk = 1'b0;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic [3:0]         negate;
  logic [39:0]        real_word [3];
  logic [39:0]        imag_word [3];

  // same recoding as stage O of the estimator
  function automatic logic [15:0] booth_digits(input logic [15:0] multiplier);
    logic [16:0] low_bits;
    logic [2:0]  triplet;
    low_bits = {multiplier, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      triplet = low_bits[2 * digit +: 3];
      booth_digits[2 * digit]     = triplet[1] ^ triplet[0];
      booth_digits[2 * digit + 1] = (triplet == 3'b100) | (triplet == 3'b011);
    end
  endfunction

  function automatic logic [7:0] booth_signs(input logic [15:0] multiplier, input logic flip);
    for (int digit = 0; digit < 8; digit++) begin
      booth_signs[digit] = multiplier[2 * digit + 1] ^ flip;
    end
  endfunction

  est_lane dut (
    .clk        (clk),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (booth_digits(b_re)),
    .b_im       (booth_digits(b_im)),
    .minus_rr   (booth_signs(b_re, negate[3])),
    .minus_ii   (booth_signs(b_im, negate[2])),
    .minus_ri   (booth_signs(b_im, negate[1])),
    .minus_ir   (booth_signs(b_re, negate[0])),
    .real_word0 (real_word[0]),
    .real_word1 (real_word[1]),
    .real_word2 (real_word[2]),
    .imag_word0 (imag_word[0]),
    .imag_word1 (imag_word[1]),
    .imag_word2 (imag_word[2])
  );

  // full-scale corners half of the time
  function automatic logic signed [15:0] operand();
    case ($urandom % 8)
      0: operand = -16'sh8000;
      1: operand = 16'sh7FFF;
      2: operand = 16'sh0000;
      3: operand = -16'sh0001;
      default: operand = 16'($urandom);
    endcase
  endfunction

  function automatic logic signed [39:0] term(input logic signed [15:0] first,
                                              input logic signed [15:0] second,
                                              input logic flip);
    term = flip ? -40'(first * second) : 40'(first * second);
  endfunction

  initial begin
    int errors;
    logic [39:0] expect_re;
    logic [39:0] expect_im;
    errors = 0;
    for (int vector = 0; vector < VECTORS; vector++) begin
      a_re   = operand();
      a_im   = operand();
      b_re   = operand();
      b_im   = operand();
      negate = 4'($urandom);
      expect_re = term(a_re, b_re, negate[3]) + term(a_im, b_im, negate[2]);
      expect_im = term(a_re, b_im, negate[1]) + term(a_im, b_re, negate[0]);
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      if ((real_word[0] + real_word[1] + real_word[2] !== expect_re)
          || (imag_word[0] + imag_word[1] + imag_word[2] !== expect_im)) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR a (%0d, %0d) b (%0d, %0d) signs %b", a_re, a_im, b_re, b_im, negate);
        end
      end
    end
    if (errors == 0) begin
      $display("PASS est lane, %0d vectors", VECTORS);
    end else begin
      $display("FAIL est lane, %0d errors", errors);
      $fatal(1, "est lane test failed");
    end
    $finish;
  end

endmodule
