// Reversal store of the traceback: a 128-entry stack of decisions, top at entry 0.
module trb_reversal (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       push,
  input  logic       pop,
  input  logic [1:0] push_symbol,
  output logic [1:0] top
);

  localparam int ENTRIES = 128;

  logic [1:0] entry [ENTRIES];
  logic       shift_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (push | pop),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // push shifts towards the bottom, pop towards the top
  always_ff @(posedge shift_clk) begin
    entry[0] <= push ? push_symbol : entry[1];
    for (int i = 1; i < ENTRIES - 1; i++) begin
      entry[i] <= push ? entry[i - 1] : entry[i + 1];
    end
    entry[ENTRIES - 1] <= entry[ENTRIES - 2];
  end

  assign top = entry[0];

endmodule
