module block(input clk, input [31:0] a, input [31:0] b, output reg [31:0] y);
  reg [31:0] ra, rb, acc;
  always @(posedge clk) begin ra <= a; rb <= b; acc <= acc + ra * rb; y <= acc ^ {acc[15:0], acc[31:16]}; end
endmodule
