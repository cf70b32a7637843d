// Frequency loop filter shared by two trellis states, the lower in cycle 0
// of a step and the upper in cycle 1, while the phase errors of the step
// before are still held.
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
  logic [7:0]         integral_select;
  logic               first;
  logic signed [17:0] error_real;
  logic signed [17:0] error_imag;
  logic [15:0]        nu_base;
  logic signed [17:0] shifted_real [8];
  logic signed [17:0] shifted_imag [8];
  logic [15:0]        integral_real;
  logic [15:0]        integral_imag;

  // The gain is a table word that changes only while the demodulator is
  // idle, so a register copy one cycle late is safe. It is kept decoded, so
  // that the shift is one and-or tree.
  always_ff @(posedge clk) begin
    upper <= step_start;
    for (int k = 0; k < 8; k++) begin
      integral_select[k] <= integral_field == 3'(k);
    end
  end

  assign first      = upper ? upper_first : lower_first;
  assign error_real = upper ? upper_real : lower_real;
  assign error_imag = upper ? upper_imag : lower_imag;
  assign nu_base    = upper ? upper_nu : lower_nu;

  for (genvar k = 0; k < 8; k++) begin : g_shift
    assign shifted_real[k] = error_real >>> (4 + k);
    assign shifted_imag[k] = error_imag >>> (4 + k);
  end

  always_comb begin
    integral_real = '0;
    integral_imag = '0;
    for (int k = 0; k < 8; k++) begin
      integral_real |= {16{integral_select[k]}} & shifted_real[k][15:0];
      integral_imag |= {16{integral_select[k]}} & shifted_imag[k][15:0];
    end
  end

  // Carry-save level and Sklansky prefix. The prefix nets are kept, because
  // the gate mapper otherwise folds the tree back into a ripple chain.
  logic [15:0]            save_sum;
  logic [15:0]            save_carry;
  (* keep *) logic [15:0] carry_generate [5];
  (* keep *) logic [15:0] carry_propagate [5];

  assign save_sum   = nu_base ^ integral_real ^ integral_imag;
  assign save_carry = {(nu_base[14:0] & integral_real[14:0])
                       | (nu_base[14:0] & integral_imag[14:0])
                       | (integral_real[14:0] & integral_imag[14:0]), 1'b0};

  assign carry_generate[0]  = save_sum & save_carry;
  assign carry_propagate[0] = save_sum ^ save_carry;

  for (genvar l = 0; l < 4; l++) begin : g_level
    for (genvar i = 0; i < 16; i++) begin : g_bit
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

  assign nu_next = first ? 16'd0 : carry_propagate[0] ^ {carry_generate[4][14:0], 1'b0};

endmodule
