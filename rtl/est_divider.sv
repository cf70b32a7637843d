// Restoring divider of the estimator, one quotient bit a cycle.
// A quotient that does not fit the requested width comes out as all ones.
// The remainder also steps on overflow, where its value is never used, and
// is cleared while idle, so that it needs no enable.
module est_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic        wide,
  input  logic [47:0] numerator,
  input  logic [23:0] divisor,
  output logic        busy,
  output logic [31:0] quotient
);

  logic [23:0] remainder;
  logic [23:0] divisor_held;
  logic [5:0]  count;
  logic        overflow;
  logic [24:0] shifted;
  logic [25:0] difference;
  logic [15:0] head;

  // quotient widths 32 and 15
  assign head       = wide ? numerator[47:32] : {1'b0, numerator[29:15]};
  assign shifted    = {remainder, quotient[31]};
  assign difference = {1'b0, shifted} - {2'b0, divisor_held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (clear) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      count <= wide ? 6'd32 : 6'd15;
    end else if (busy) begin
      busy  <= count != 6'd1;
      count <= count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      remainder    <= {8'd0, head};
      overflow     <= {8'd0, head} >= divisor;
      quotient     <= wide ? numerator[31:0] : {numerator[14:0], 17'd0};
    end else begin
      remainder <= busy ? (difference[25] ? shifted[23:0] : difference[23:0]) : 24'd0;
      if (busy) begin
        quotient <= {quotient[30:0], overflow | ~difference[25]};
      end
    end
  end

endmodule
