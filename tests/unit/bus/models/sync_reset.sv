// Bench view of the reset synchronizer that sometimes misses a late release.
module sync_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  localparam realtime WINDOW_PS = 3000.0;

  logic    stage1;
  realtime released_at;

  initial released_at = -1.0e9;

  always @(posedge rst_n) begin
    released_at = $realtime;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1     <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      if ($realtime - released_at >= WINDOW_PS || $urandom_range(1, 0) == 1) begin
        stage1 <= 1'b1;
      end
      rst_sync_n <= stage1;
    end
  end

endmodule
