// Compare and select of eight states, the first pair already compared.
module trl_acs (
  input  logic [127:0] left_metric,
  input  logic [7:0]   left_second,
  input  logic [7:0]   left_over_third,
  input  logic [255:0] path,
  output logic [127:0] metric,
  output logic [15:0]  winner,
  output logic [7:0]   right_second,
  output logic [7:0]   right_wins
);

  // Metrics wrap, so a is at least b when a - b is below half the range.
  function automatic logic at_least(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    at_least = ~difference[15];
  endfunction

  for (genvar q = 0; q < 8; q++) begin : g_state
    logic [15:0] left;
    logic [15:0] third;
    logic [15:0] fourth;
    logic        second;
    logic        wins;

    assign left   = left_metric[16 * q +: 16];
    assign third  = path[32 * q +: 16];
    assign fourth = path[32 * q + 16 +: 16];

    // The left winner against the chosen right candidate, with both right
    // compares made beside the pair compare. A tie keeps the earlier branch.
    assign second = ~at_least(third, fourth);
    assign wins   = second ? ~at_least(left, fourth) : ~left_over_third[q];

    assign right_second[q]      = second;
    assign right_wins[q]        = wins;
    assign metric[16 * q +: 16] = wins ? (second ? fourth : third) : left;
    assign winner[2 * q +: 2]   = wins ? {1'b1, second} : {1'b0, left_second[q]};
  end

endmodule
