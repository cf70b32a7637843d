// Compare and select of eight states, the first pair already compared.
module trl_acs (
  input  logic [127:0] left_metric,
  input  logic [7:0]   left_second,
  input  logic [7:0]   left_over_third,
  input  logic [255:0] path,
  output logic [127:0] metric,
  output logic [15:0]  winner
);

  for (genvar q = 0; q < 8; q++) begin : g_state
    logic [15:0] left;
    logic [15:0] third;
    logic [15:0] fourth;
    logic        at_least [2];
    logic        second;
    logic        wins;

    assign left   = left_metric[16 * q +: 16];
    assign third  = path[32 * q +: 16];
    assign fourth = path[32 * q + 16 +: 16];

    // Metrics wrap, so a is at least b when a - b is below half the range.
    // Compare 0 is candidate 2 against candidate 3, compare 1 the left
    // winner against candidate 3. Bit 15 of a + ~b + 1 takes its carry from
    // a binary tree over the carry in (leaf 0) and bits 0 to 14, whose second
    // and fourth levels are kept.
    for (genvar c = 0; c < 2; c++) begin : g_compare
      logic [15:0]           a;
      logic [30:0]           tree_generate;
      logic [30:0]           tree_propagate;
      (* keep *) logic [3:0] kept_second;
      (* keep *) logic       kept_fourth;

      assign kept_second = tree_generate[27:24];
      assign kept_fourth = tree_generate[30];

      assign a = (c == 0) ? third : left;

      assign tree_generate[15:0]  = {a[14:0] & ~fourth[14:0], 1'b1};
      assign tree_propagate[15:0] = {a[14:0] ^ ~fourth[14:0], 1'b0};

      for (genvar l = 1; l <= 4; l++) begin : g_level
        localparam int BASE = 32 - (32 >> l);
        localparam int CHILD = 32 - (64 >> l);

        for (genvar n = 0; n < (16 >> l); n++) begin : g_node
          assign tree_generate[BASE + n]  = tree_generate[CHILD + 2 * n + 1]
                                          | (tree_propagate[CHILD + 2 * n + 1] & tree_generate[CHILD + 2 * n]);
          assign tree_propagate[BASE + n] = tree_propagate[CHILD + 2 * n + 1] & tree_propagate[CHILD + 2 * n];
        end
      end

      assign at_least[c] = ~(a[15] ^ ~fourth[15] ^ tree_generate[30]);
    end

    // The left winner against the chosen right candidate, with both right
    // compares made beside each other. A tie keeps the earlier branch.
    assign second = ~at_least[0];
    assign wins   = second ? ~at_least[1] : ~left_over_third[q];

    assign metric[16 * q +: 16] = wins ? (second ? fourth : third) : left;
    assign winner[2 * q +: 2]   = wins ? {1'b1, second} : {1'b0, left_second[q]};
  end

endmodule
