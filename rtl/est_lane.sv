// One MAC lane of the estimator: the four real products of a complex multiply.
module est_lane (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [31:0] rr,
  output logic signed [31:0] ii,
  output logic signed [31:0] ri,
  output logic signed [31:0] ir
);

  always_ff @(posedge clk) begin
    rr <= a_re * b_re;
    ii <= a_im * b_im;
    ri <= a_re * b_im;
    ir <= a_im * b_re;
  end

endmodule
