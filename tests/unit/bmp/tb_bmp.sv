// Testbench of bmp against the model vectors.
`timescale 1ns / 1ps

module tb_bmp;

  `include "count.svh"

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          slot_start = 1'b0;
  logic [2:0]    slot_cycle = 3'd0;
  logic          in_valid = 1'b0;
  logic          in_first = 1'b0;
  logic          in_last = 1'b0;
  logic          in_parity = 1'b0;
  logic [71:0]   in_y = '0;
  logic [1151:0] pseudo;
  logic          out_valid;
  logic          out_first;
  logic          out_last;
  logic          out_parity;
  logic [383:0]  out_c;

  logic [71:0]   y_memory [ITEMS];
  logic [2:0]    flag_memory [ITEMS];
  logic [383:0]  c_memory [ITEMS];
  logic [1151:0] pseudo_memory [1];

  always #5 clk = ~clk;

  // Inputs change 1 ns after the clock edge, as from a register.

  bmp dut (.*);

  int  cycle = 0;
  int  errors = 0;
  int  checked = 0;
  int  start_cycle [ITEMS];
  int  consumed = 0;
  bit  have_item = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Slots with random gaps. Item n is strobed in a random cycle after the
  // previous slot start, up to the cycle before the start that takes it, and
  // now and then a slot goes without an item.
  initial begin
    int item;
    int gap;
    int strobe_at;
    int length;
    $readmemh("vectors/y.hex", y_memory);
    $readmemh("vectors/flags.hex", flag_memory);
    $readmemh("vectors/c.hex", c_memory);
    $readmemh("vectors/pseudo.hex", pseudo_memory);
    if ($test$plusargs("corrupt")) begin
      c_memory[123][77] = ~c_memory[123][77];
    end
    pseudo = pseudo_memory[0];
    void'($urandom(7));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    #1;

    item = 0;
    strobe_at = 0;
    while (item < ITEMS || have_item) begin
      gap = ($urandom % 4 == 0) ? $urandom % 6 : 0;
      length = 8 + gap;
      if (item < ITEMS && !have_item && $urandom % 10 != 0) begin
        strobe_at = 1 + $urandom % (length - 1);
      end else begin
        strobe_at = -1;
      end
      for (int c = 0; c < length; c++) begin
        slot_start <= (c == 0);
        slot_cycle <= (c < 8) ? 3'(c) : 3'd0;
        in_valid   <= 1'b0;
        if (c == 0 && have_item) begin
          start_cycle[consumed] = cycle;
          consumed++;
          have_item = 1'b0;
        end
        if (c == strobe_at && c != 0) begin
          strobe(item);
          item++;
          have_item = 1'b1;
        end
        @(posedge clk);
        #1;
      end
    end
    slot_start <= 1'b0;
    in_valid <= 1'b0;
    repeat (30) @(posedge clk);
    if (checked != ITEMS) begin
      $display("ERROR: %0d of %0d results seen", checked, ITEMS);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS bmp: %0d symbols, %0d C values compared", checked, 16 * checked);
    end else begin
      $display("FAIL bmp: %0d errors", errors);
    end
    $finish;
  end

  task automatic strobe(input int n);
    in_valid  <= 1'b1;
    in_y      <= y_memory[n];
    in_first  <= flag_memory[n][2];
    in_last   <= flag_memory[n][1];
    in_parity <= flag_memory[n][0];
  endtask

  // Results
  logic [383:0] previous_c;

  always @(posedge clk) begin
    previous_c <= out_c;
    if (rst_n && !out_valid && checked > 0 && out_c !== previous_c) begin
      $display("ERROR: out_c changed without a strobe at cycle %0d", cycle);
      errors++;
    end
    if (out_valid) begin
      if (checked >= ITEMS) begin
        $display("ERROR: extra strobe at cycle %0d", cycle);
        errors++;
      end else begin
        if (out_c !== c_memory[checked]) begin
          errors++;
          for (int e = 0; e < 16; e++) begin
            if (out_c[24 * e +: 24] !== c_memory[checked][24 * e +: 24]) begin
              $display("ERROR: symbol %0d entry %0d: got %h expected %h", checked, e,
                       out_c[24 * e +: 24], c_memory[checked][24 * e +: 24]);
            end
          end
        end
        if ({out_first, out_last, out_parity} !== flag_memory[checked]) begin
          $display("ERROR: symbol %0d flags %b expected %b", checked,
                   {out_first, out_last, out_parity}, flag_memory[checked]);
          errors++;
        end
        if (cycle != start_cycle[checked] + 10) begin
          $display("ERROR: symbol %0d strobed %0d cycles after its slot start", checked,
                   cycle - start_cycle[checked]);
          errors++;
        end
        checked++;
      end
    end
  end

endmodule
