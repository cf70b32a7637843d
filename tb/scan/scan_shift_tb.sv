// Scan shift of the stitched netlist: each chain's length, and a pattern carried through it intact.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int FABRIC_CHAIN = 7;
  localparam int MAX_CYCLES = 16384;
  localparam real SHIFT_PERIOD = 40.0;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  // Shift mode as the shift constraints define it: scan_en and test_mode high, resets inactive,
  // functional inputs idle.
  demod dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_sop       (1'b0),
    .smp_data      (32'd0),
    .dec_valid     (),
    .dec_ready     (1'b0),
    .dec_data      (),
    .dec_sop       (),
    .dec_eop       (),
    .dec_err       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bits offered at scan_in and seen at scan_out before each shift edge
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int          failures = 0;

  // One clock shifts its own chains while the other clock stays low, so a flop of the wrong domain in a
  // chain breaks the pattern.
  task automatic shift(input int first, input int last, input int cycles, input bit fabric);
    for (int k = 0; k < cycles; k++) begin
      for (int c = first; c <= last; c++) begin
        lfsr[c] = {lfsr[c][30:0], 1'b0} ^ (lfsr[c][31] ? 32'h0040_0007 : 32'd0);
        sent[c][k] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
      #(SHIFT_PERIOD / 2.0);
      for (int c = first; c <= last; c++) begin
        seen[c][k] = scan_out[c];
      end
      if (fabric) begin
        hclk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b0;
      hclk = 1'b0;
    end
  endtask

  // The delay at which scan_out repeats scan_in for every later bit, or -1 if there is none.
  // At least min_bits are compared, so that a short window cannot match by chance.
  function automatic int chain_length(input int c, input int cycles, input int min_bits);
    for (int delay = 0; delay <= cycles - min_bits; delay++) begin
      bit intact = 1'b1;
      for (int k = delay; k < cycles; k++) begin
        if (seen[c][k] !== sent[c][k - delay]) begin
          intact = 1'b0;
          break;
        end
      end
      if (intact) begin
        return delay;
      end
    end
    return -1;
  endfunction

  int expected [CHAINS];
  int length [CHAINS];
  int core_cycles;
  int fabric_cycles;
  int longest;
  int shortest;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given)) begin
        $display("SCAN SHIFT FAIL: +length%0d must give the length of chain %0d in the database", c, c);
        $finish;
      end
      expected[c] = given;
      lfsr[c] = 32'h1357_9BDF + 32'(c) * 32'h0F0F_1111;
    end

    // Each chain is filled with the pattern and then shifted out whole.
    longest = 0;
    for (int c = 0; c < CORE_CHAINS; c++) begin
      longest = expected[c] > longest ? expected[c] : longest;
    end
    core_cycles = 2 * longest + 64;
    fabric_cycles = 2 * expected[FABRIC_CHAIN] + 64;
    if (core_cycles > MAX_CYCLES || fabric_cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains longer than the bench's %0d cycles", MAX_CYCLES);
      $finish;
    end
    #(SHIFT_PERIOD);
    shift(0, CORE_CHAINS - 1, core_cycles, 1'b0);
    shift(FABRIC_CHAIN, FABRIC_CHAIN, fabric_cycles, 1'b1);

    // lengths and patterns
    for (int c = 0; c < CHAINS; c++) begin
      int cycles;
      cycles = c == FABRIC_CHAIN ? fabric_cycles : core_cycles;
      length[c] = chain_length(c, cycles, cycles / 2);
      if (length[c] < 0) begin
        $display("chain %0d: the pattern does not arrive intact at scan_out[%0d] in %0d shifts", c, c, cycles);
        failures++;
      end else if (length[c] != expected[c]) begin
        $display("chain %0d: %0d flops shift, the database links %0d", c, length[c], expected[c]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d pattern bits intact at scan_out[%0d]", c, length[c], cycles - length[c], c);
      end
    end

    // chains 0 to 6 balanced to within one flop
    shortest = MAX_CYCLES;
    longest = 0;
    for (int c = 0; c < CORE_CHAINS; c++) begin
      shortest = length[c] < shortest ? length[c] : shortest;
      longest = length[c] > longest ? length[c] : longest;
    end
    if (shortest >= 0 && longest - shortest > 1) begin
      $display("chains 0 to 6 range from %0d to %0d flops", shortest, longest);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: 8 chains shift intact");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
