// Reset synchronizers of both clock domains and the reset flags between them.
module crg (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic fab_rst_n,
  output logic core_rst_n_fab,
  output logic fab_rst_n_core
);

  logic core_sync_n;
  logic fab_sync_n;
  logic core_seen_n;
  logic fab_seen_n;

  // own-domain resets
  sync_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_sync_n)
  );

  sync_reset u_fab_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .rst_sync_n (fab_sync_n)
  );

  // Both edges of each flag are synchronized, so the bridge half that it
  // clears sees an ordinary synchronous signal. The flag flops are never
  // reset: they track the other domain all the time and are already valid
  // when their own domain leaves reset.
  sync_bit u_core_flag (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_sync_n),
    .q     (core_seen_n)
  );

  sync_bit u_fab_flag (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fab_sync_n),
    .q     (fab_seen_n)
  );

  // scan holds the internal resets off
  assign core_rst_n     = core_sync_n | test_mode;
  assign fab_rst_n      = fab_sync_n | test_mode;
  assign core_rst_n_fab = core_seen_n | test_mode;
  assign fab_rst_n_core = fab_seen_n | test_mode;

endmodule
