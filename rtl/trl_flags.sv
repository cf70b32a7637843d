// Step flags and proportional gain of one trellis state.
module trl_flags (
  input  logic       clk,
  input  logic       capture,
  input  logic       error_next,
  input  logic       in_parity,
  input  logic       in_first,
  input  logic [1:0] proportional_field,
  output logic       parity,
  output logic       first,
  output logic       error,
  output logic [3:0] proportional_select
);

  always_ff @(posedge clk) begin
    if (capture) begin
      parity <= in_parity;
      first  <= in_first;
    end
    error <= error_next;
  end

  // The gain is a table word that changes only while the demodulator is
  // idle, so a register copy one cycle late is safe. It is kept decoded, so
  // that the shift is one and-or level.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      proportional_select[k] <= proportional_field == 2'(k);
    end
  end

endmodule
