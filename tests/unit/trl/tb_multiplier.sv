// Exhaustive check of trl_multiplier against the plain product.
module tb_multiplier;

  logic [5:0]  digit_one;
  logic [5:0]  digit_two;
  logic [5:0]  digit_negative;
  logic [11:0] multiplicand;
  logic [17:0] product;
  int          errors;
  int          checked;

  trl_multiplier dut (.*);

  initial begin
    errors  = 0;
    checked = 0;

    for (int a = -2048; a < 2048; a++) begin
      for (int b = -2048; b < 2048; b++) begin
        logic [11:0]        operand;
        logic signed [23:0] expected;

        // Booth digits as trl encodes them, digit i from bits 2i+1, 2i and 2i-1
        operand      = 12'(b);
        multiplicand = 12'(a);
        for (int i = 0; i < 6; i++) begin
          logic high;
          logic middle;
          logic low;
          high   = operand[2 * i + 1];
          middle = operand[2 * i];
          low    = (i == 0) ? 1'b0 : operand[2 * i - 1];
          digit_one[i]      = middle ^ low;
          digit_two[i]      = (high & ~middle & ~low) | (~high & middle & low);
          digit_negative[i] = high;
        end
        #1;

        expected = 24'(a * b);
        checked++;
        if (product !== expected[23:6]) begin
          errors++;
          if (errors <= 5) begin
            $display("- %0d x %0d gives %h, expected %h", a, b, product, expected[23:6]);
          end
        end
      end
    end

    if (errors == 0) begin
      $display("PASS trl_multiplier: %0d operand pairs", checked);
    end else begin
      $display("FAIL trl_multiplier: %0d errors", errors);
    end
    $finish;
  end

endmodule
