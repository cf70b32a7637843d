// Port 0 only; port 1 of the macro is tied off.
module sram_256x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (macro_dout1)
  );

  // Read data is valid after the falling edge, so it is taken at the next
  // rising edge with no logic in front of the capture flops.
  always_ff @(posedge clk) begin
    read_pending <= cs & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_dout0;
    end
  end

  write_selected: assert property (@(posedge clk) ~we | cs);

endmodule
