// 12 x 12 signed multiplier on radix-4 Booth digits that were encoded a cycle
// earlier, keeping bits 23:6 of the product.
module trl_multiplier (
  input  logic [5:0]  digit_one,
  input  logic [5:0]  digit_two,
  input  logic [5:0]  digit_negative,
  input  logic [11:0] multiplicand,
  output logic [17:0] product
);

  localparam int WIDTH = 24;
  localparam int ROWS = 7;
  localparam int LEVELS = 4;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic logic [2 * WIDTH - 1:0] compress(input logic [WIDTH - 1:0] a,
                                                      input logic [WIDTH - 1:0] b,
                                                      input logic [WIDTH - 1:0] c);
    logic [WIDTH - 1:0] sum;
    logic [WIDTH - 1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [12:0]        multiple_one;
  logic [12:0]        multiple_two;
  logic [WIDTH - 1:0] tree [LEVELS + 1][ROWS];
  logic [WIDTH - 1:0] total;

  assign multiple_one = 13'(signed'(multiplicand));
  assign multiple_two = {multiplicand, 1'b0};

  // Booth rows of 13 bits. Each row has its sign bit inverted, which adds
  // 2^12 in place of a sign extension, and the last row takes away all six
  // (2^24 - 1365 * 2^12). Each negative digit adds its one into a free low
  // bit of the next row, and the last one goes into the constant row.
  for (genvar i = 0; i < 6; i++) begin : g_row
    logic [12:0] selected;
    logic [12:0] signed_row;

    assign selected   = ({13{digit_one[i]}} & multiple_one) | ({13{digit_two[i]}} & multiple_two);
    assign signed_row = selected ^ {13{digit_negative[i]}};

    if (i == 0) begin : g_first
      assign tree[0][i] = WIDTH'({~signed_row[12], signed_row[11:0]});
    end else begin : g_other
      assign tree[0][i] = (WIDTH'({~signed_row[12], signed_row[11:0]}) << (2 * i))
                        | (WIDTH'(digit_negative[i - 1]) << (2 * i - 2));
    end
  end

  assign tree[0][ROWS - 1] = 24'hAAB000 | (WIDTH'(digit_negative[5]) << 10);

  // Carry-save levels down to two rows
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

  // Sklansky carries of the last two rows. The generate nets are kept,
  // because the gate mapper otherwise folds the tree back into a ripple chain.
  localparam int PREFIX_LEVELS = $clog2(WIDTH);

  (* keep *) logic [WIDTH - 1:0] carry_generate [PREFIX_LEVELS + 1];
  logic [WIDTH - 1:0]            carry_propagate [PREFIX_LEVELS + 1];

  assign carry_generate[0]  = tree[LEVELS][0] & tree[LEVELS][1];
  assign carry_propagate[0] = tree[LEVELS][0] ^ tree[LEVELS][1];

  for (genvar l = 0; l < PREFIX_LEVELS; l++) begin : g_prefix
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int LOWER = ((i >> l) << l) - 1;

      if (((i >> l) & 1) == 1) begin : g_merge
        assign carry_generate[l + 1][i]  = carry_generate[l][i]
                                         | (carry_propagate[l][i] & carry_generate[l][LOWER]);
        assign carry_propagate[l + 1][i] = carry_propagate[l][i] & carry_propagate[l][LOWER];
      end else begin : g_pass
        assign carry_generate[l + 1][i]  = carry_generate[l][i];
        assign carry_propagate[l + 1][i] = carry_propagate[l][i];
      end
    end
  end

  assign total   = carry_propagate[0] ^ {carry_generate[PREFIX_LEVELS][WIDTH - 2:0], 1'b0};
  assign product = total[23:6];

endmodule
