// Four-state check that no control output of demod is unknown once the resets have acted.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 12.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam int RUN_CYCLES = 400;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        dec_ready = 1'b0;
  logic        smp_ready;
  logic        dec_valid;
  logic [7:0]  dec_data;
  logic        dec_sop;
  logic        dec_eop;
  logic        dec_err;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(3.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  demod dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (1'b0),
    .smp_ready     (smp_ready),
    .smp_sop       (1'b0),
    .smp_data      (32'd0),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_sop       (dec_sop),
    .dec_eop       (dec_eop),
    .dec_err       (dec_err),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // judged from the second hclk edge in reset on
  logic judging = 1'b0;
  int   unknowns = 0;

  task check(input string edge_name);
    if (judging) begin
      if ($isunknown(smp_ready)) report("smp_ready", edge_name);
      if ($isunknown(dec_valid)) report("dec_valid", edge_name);
      if ($isunknown(dec_sop)) report("dec_sop", edge_name);
      if ($isunknown(dec_eop)) report("dec_eop", edge_name);
      if ($isunknown(dec_err)) report("dec_err", edge_name);
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", edge_name);
      if ($isunknown(ahb_hresp)) report("ahb_hresp", edge_name);
      if ($isunknown(irq)) report("irq", edge_name);
      if ($isunknown(scan_out)) report("scan_out", edge_name);
    end
  endtask

  task report(input string name, input string edge_name);
    unknowns = unknowns + 1;
    if (unknowns <= 20) begin
      $display("X CHECK: %s unknown at %0.1f ns (%s, rst_n %b, hresetn %b)", name, $realtime, edge_name,
               rst_n, hresetn);
    end
  endtask

  always @(posedge clk) check("clk");
  always @(posedge hclk) check("hclk");

  initial begin
    #(0.1);
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge hclk);
    @(posedge hclk);
    #(0.1);
    judging = 1'b1;
    #(4.0 * HCLK_PERIOD);
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (RUN_CYCLES / 2) @(negedge clk);
    dec_ready = 1'b1;
    repeat (RUN_CYCLES / 2) @(negedge clk);
    if (unknowns == 0) begin
      $display("X CHECK PASS: no control output unknown in %0d cycles after both resets", RUN_CYCLES);
    end else begin
      $display("X CHECK FAIL: %0d unknown samples of control outputs", unknowns);
    end
    $finish;
  end

endmodule
