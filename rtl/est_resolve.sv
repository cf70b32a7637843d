// Carry resolution of an estimator accumulator over two stages: the low half
// and its carry first, then the high half.
module est_resolve #(
  parameter int WIDTH = 40,
  parameter int LOW   = 20
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] sum,
  input  logic [WIDTH-1:0] carry,
  output logic [WIDTH-1:0] total
);

  localparam int HIGH = WIDTH - LOW;

  logic [LOW:0]    low;
  logic [HIGH-1:0] high_sum;
  logic [HIGH-1:0] high_carry;
  logic [HIGH:0]   high;

  // low half
  always_ff @(posedge clk) begin
    low        <= {1'b0, sum[LOW-1:0]} + {1'b0, carry[LOW-1:0]};
    high_sum   <= sum[WIDTH-1:LOW];
    high_carry <= carry[WIDTH-1:LOW];
  end

  // The carry of the low half enters below bit 0 of a two-operand add.
  assign high = {high_sum, 1'b1} + {high_carry, low[LOW]};

  always_ff @(posedge clk) begin
    total <= {high[HIGH:1], low[LOW-1:0]};
  end

endmodule
