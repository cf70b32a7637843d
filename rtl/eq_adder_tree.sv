// Pipelined sum of the equalizer's tap products, four terms to a stage.
module eq_adder_tree #(
  parameter int COUNT  = 16,
  parameter int WIDTH  = 20,
  parameter int STAGES = 2
) (
  input  logic                             clk,
  input  logic signed [WIDTH-1:0]          terms [COUNT],
  output logic signed [WIDTH+2*STAGES-1:0] sum
);

  function automatic int terms_at(int stage);
    int remaining;
    remaining = COUNT;
    for (int s = 0; s < stage; s++) begin
      remaining = (remaining + 3) / 4;
    end
    return remaining;
  endfunction

  for (genvar s = 0; s <= STAGES; s++) begin : stage
    localparam int TERMS = terms_at(s);
    localparam int BITS = WIDTH + 2 * s;

    logic signed [BITS-1:0] partial [TERMS];

    if (s == 0) begin : load
      for (genvar i = 0; i < TERMS; i++) begin : term
        assign partial[i] = terms[i];
      end
    end else begin : reduce
      localparam int INPUTS = terms_at(s - 1);

      for (genvar g = 0; g < TERMS; g++) begin : group
        logic signed [BITS-1:0] operand [4];
        logic signed [BITS-1:0] total;

        for (genvar j = 0; j < 4; j++) begin : pick
          if (4 * g + j < INPUTS) begin : used
            assign operand[j] = BITS'(stage[s - 1].partial[4 * g + j]);
          end else begin : spare
            assign operand[j] = '0;
          end
        end

        // balanced pairs keep two adders between registers
        always_ff @(posedge clk) begin
          total <= (operand[0] + operand[1]) + (operand[2] + operand[3]);
        end

        assign partial[g] = total;
      end
    end
  end

  assign sum = stage[STAGES].partial[0];

endmodule
