// Bench view of the two-flop synchronizer that sometimes misses a late input change.
// An input that changed less than WINDOW_PS before the edge is taken at
// random, as a metastable first stage would resolve either way.
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  localparam realtime WINDOW_PS = 3000.0;

  logic    stage1;
  realtime changed_at;

  initial changed_at = -1.0e9;

  always @(posedge d or negedge d) begin
    changed_at = $realtime;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      q      <= RESET_VALUE;
    end else begin
      if ($realtime - changed_at >= WINDOW_PS || $urandom_range(1, 0) == 1) begin
        stage1 <= d;
      end
      q <= stage1;
    end
  end

endmodule
