// Frequency loop filter shared by two trellis states, the lower in cycle 0
// of a step and the upper in cycle 1, while the product registers still
// hold the phase errors of the step before.
module trl_frequency (
  input  logic               clk,
  input  logic               step_start,
  input  logic [2:0]         integral_field,
  input  logic               lower_first,
  input  logic               upper_first,
  input  logic signed [17:0] lower_real,
  input  logic signed [17:0] lower_imag,
  input  logic signed [17:0] upper_real,
  input  logic signed [17:0] upper_imag,
  input  logic [15:0]        lower_nu,
  input  logic [15:0]        upper_nu,
  output logic [15:0]        nu_next
);

  logic               upper;
  logic [2:0]         integral_gain;
  logic               first;
  logic signed [17:0] error_real;
  logic signed [17:0] error_imag;
  logic [15:0]        nu_base;
  logic signed [17:0] integral_real;
  logic signed [17:0] integral_imag;

  // The gain is a table word that changes only while the demodulator is
  // idle, so a register copy one cycle late is safe.
  always_ff @(posedge clk) begin
    upper         <= step_start;
    integral_gain <= integral_field;
  end

  assign first         = upper ? upper_first : lower_first;
  assign error_real    = upper ? upper_real : lower_real;
  assign error_imag    = upper ? upper_imag : lower_imag;
  assign nu_base       = upper ? upper_nu : lower_nu;
  assign integral_real = (error_real >>> 4) >>> integral_gain;
  assign integral_imag = (error_imag >>> 4) >>> integral_gain;
  assign nu_next       = first ? 16'd0 : nu_base + integral_real[15:0] + integral_imag[15:0];

endmodule
