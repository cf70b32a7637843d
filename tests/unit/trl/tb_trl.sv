// Testbench of trl against the model vectors of one set (+vectors=DIR).
`timescale 1ns / 1ps

module tb_trl;

  localparam int MAX_STEPS = 8192;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         slot_start = 1'b0;
  logic [2:0]   slot_cycle = 3'd0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic         in_parity = 1'b0;
  logic [383:0] in_c = '0;
  logic [5:0]   trellis_start;
  logic [31:0]  loop_gains;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic [31:0]  out_word;
  logic [3:0]   out_best;

  logic [383:0] c_memory [MAX_STEPS];
  logic [2:0]   flag_memory [MAX_STEPS];
  logic [35:0]  expect_memory [MAX_STEPS];
  logic [31:0]  config_memory [3];

  always #5 clk = ~clk;

  // Inputs change 1 ns after the clock edge, as from a register.

  trl dut (.*);

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int steps;
  int slot_at [MAX_STEPS];
  int slots_seen = 0;
  int strobes = 0;
  bit step_slot = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Slots with random gaps and now and then one without a step. The
  // correlations of a step are strobed in cycle 2 of its slot, or earlier
  // in a gap once the step before has used its own (10 cycles after its
  // slot start).
  initial begin
    string folder;
    int    item;
    int    sent;
    int    gap;
    int    strobe_at;
    int    slot_cycle_count;
    bit    skip;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors_a";
    end
    $readmemh({folder, "/c.hex"}, c_memory);
    $readmemh({folder, "/flags.hex"}, flag_memory);
    $readmemh({folder, "/expect.hex"}, expect_memory);
    $readmemh({folder, "/config.hex"}, config_memory);
    steps = config_memory[0];
    trellis_start = config_memory[1][5:0];
    loop_gains = config_memory[2];
    if ($test$plusargs("corrupt")) begin
      expect_memory[steps / 2][3] = ~expect_memory[steps / 2][3];
    end
    void'($urandom(11));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    #1;

    item = 0;
    sent = 0;
    while (item < steps) begin
      gap = ($urandom % 4 == 0) ? $urandom % 9 : 0;
      skip = ($urandom % 16 == 0);
      // a strobe in the gap before this slot, or in its cycle 2
      strobe_at = skip ? -1 : (gap > 2 && $urandom % 2 == 0) ? 2 + $urandom % (gap - 2) : gap + 2;
      slot_cycle_count = gap + 8;
      for (int c = 0; c < slot_cycle_count; c++) begin
        slot_start <= (c == gap);
        slot_cycle <= (c >= gap) ? 3'(c - gap) : 3'd0;
        in_valid   <= 1'b0;
        if (c == strobe_at) begin
          in_valid  <= 1'b1;
          in_c      <= c_memory[sent];
          in_first  <= flag_memory[sent][2];
          in_last   <= flag_memory[sent][1];
          in_parity <= flag_memory[sent][0];
          sent++;
        end
        step_slot <= (c == gap && !skip);
        if (c == gap && !skip) begin
          item++;
        end
        @(posedge clk);
        #1;
      end
    end
    slot_start <= 1'b0;
    in_valid <= 1'b0;
    repeat (40) @(posedge clk);
    if (checked != steps) begin
      $display("ERROR: %0d of %0d steps seen", checked, steps);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS trl %s: %0d steps, every survivor word and best state matches", folder, checked);
    end else begin
      $display("FAIL trl %s: %0d errors", folder, errors);
    end
    $finish;
  end

  // A step uses in_c up to cycle 9 after its slot start.
  always @(posedge clk) begin
    if (slot_start && step_slot) begin
      slot_at[slots_seen] = cycle;
      slots_seen++;
    end
    if (in_valid) begin
      if (strobes > 0 && cycle < slot_at[strobes - 1] + 10) begin
        $display("TESTBENCH: strobe too early at cycle %0d", cycle);
        $finish;
      end
      strobes++;
    end
    if (out_valid) begin
      if (checked >= steps) begin
        $display("ERROR: extra output at cycle %0d", cycle);
        errors++;
      end else begin
        if ({out_best, out_word} !== expect_memory[checked]) begin
          $display("ERROR: step %0d word %h best %0d, expected word %h best %0d", checked,
                   out_word, out_best, expect_memory[checked][31:0], expect_memory[checked][35:32]);
          errors++;
        end
        if ({out_first, out_last} !== flag_memory[checked][2:1]) begin
          $display("ERROR: step %0d flags %b%b", checked, out_first, out_last);
          errors++;
        end
        if (cycle != slot_at[checked] + 15) begin
          $display("ERROR: step %0d out %0d cycles after its slot start", checked,
                   cycle - slot_at[checked]);
          errors++;
        end
        checked++;
      end
    end
  end

endmodule
