// Compare and select of eight states on their four path metrics.
module trl_acs (
  input  logic [511:0] path,
  output logic [127:0] metric,
  output logic [15:0]  winner
);

  // Metrics wrap, so a is at least b when a - b is below half the range.
  function automatic logic at_least(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    at_least = ~difference[15];
  endfunction

  for (genvar q = 0; q < 8; q++) begin : g_state
    logic [15:0] candidate [4];
    logic        left_second;
    logic        right_second;
    logic [15:0] left_metric;
    logic [15:0] right_metric;
    logic        right_wins;

    for (genvar g = 0; g < 4; g++) begin : g_candidate
      assign candidate[g] = path[64 * q + 16 * g +: 16];
    end

    // Pairs first, then the two winners; a tie keeps the earlier branch
    assign left_second  = ~at_least(candidate[0], candidate[1]);
    assign right_second = ~at_least(candidate[2], candidate[3]);
    assign left_metric  = left_second ? candidate[1] : candidate[0];
    assign right_metric = right_second ? candidate[3] : candidate[2];
    assign right_wins   = ~at_least(left_metric, right_metric);

    assign metric[16 * q +: 16] = right_wins ? right_metric : left_metric;
    assign winner[2 * q +: 2]   = right_wins ? {1'b1, right_second} : {1'b0, left_second};
  end

endmodule
