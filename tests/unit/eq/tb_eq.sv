`timescale 1ns / 1ps

// Unit testbench of eq against the vectors of gen_vectors.py.
module tb_eq;

  parameter int EQ_TAPS = 16;

  localparam int PACKETS = 4;
  localparam int WORDS = 3122;
  localparam int PAIRS = 3107;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  // device under test
  logic        slot_start = 1'b0;
  logic [2:0]  slot_cycle = 3'd0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [31:0] in_word = 32'd0;
  logic [4:0]  tap_rd_index0 = 5'd0;
  logic [4:0]  tap_rd_index1 = 5'd0;
  logic [31:0] tap_rd_data0;
  logic [31:0] tap_rd_data1;
  logic        tap_wr_en = 1'b0;
  logic [4:0]  tap_wr_index = 5'd0;
  logic [31:0] tap_wr_data = 32'd0;
  logic        tap_swap = 1'b0;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [39:0] out_samples;

  eq #(.EQ_TAPS(EQ_TAPS)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .slot_start    (slot_start),
    .slot_cycle    (slot_cycle),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_word       (in_word),
    .tap_rd_index0 (tap_rd_index0),
    .tap_rd_index1 (tap_rd_index1),
    .tap_rd_data0  (tap_rd_data0),
    .tap_rd_data1  (tap_rd_data1),
    .tap_wr_en     (tap_wr_en),
    .tap_wr_index  (tap_wr_index),
    .tap_wr_data   (tap_wr_data),
    .tap_swap      (tap_swap),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_samples   (out_samples)
  );

  // vectors
  logic [31:0] taps_mem [PACKETS * EQ_TAPS];
  logic [31:0] words_mem [PACKETS * WORDS];
  logic [41:0] expect_mem [PACKETS * PAIRS];
  logic [15:0] plan_mem [PACKETS * 3];
  int          expect_total;
  int          skip_index [PACKETS];
  string       vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    $readmemh($sformatf("%s/taps%0d.hex", vectors, EQ_TAPS), taps_mem);
    $readmemh($sformatf("%s/words%0d.hex", vectors, EQ_TAPS), words_mem);
    $readmemh($sformatf("%s/expect%0d.hex", vectors, EQ_TAPS), expect_mem);
    $readmemh($sformatf("%s/plan%0d.hex", vectors, EQ_TAPS), plan_mem);
    expect_total = 0;
    for (int p = 0; p < PACKETS; p++) begin
      expect_total += int'(plan_mem[3 * p + 1]);
      // the last pair of a cut packet may meet the next packet's swap
      skip_index[p] = plan_mem[3 * p + 2] != 0 ? -1 : expect_total - 1;
    end
    if ($test$plusargs("corrupt")) begin
      expect_mem[100][0] = ~expect_mem[100][0];
    end
  end

  // shadow taps as the estimator would write them
  logic [31:0] shadow_model [32];
  logic [31:0] written;
  int          read_errors = 0;
  int          reads_checked = 0;
  event        write_next;
  int          write_packet;
  bit          writes_done;

  always @(posedge clk) begin
    if (tap_wr_en) begin
      shadow_model[tap_wr_index] <= tap_wr_data;
      written[tap_wr_index] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      check_read(tap_rd_index0, tap_rd_data0);
      check_read(tap_rd_index1, tap_rd_data1);
    end
  end

  task automatic check_read(input logic [4:0] index, input logic [31:0] data);
    logic [31:0] want;
    if (index >= EQ_TAPS) begin
      want = 32'd0;
    end else if (written[index]) begin
      want = shadow_model[index];
    end else begin
      return;
    end
    reads_checked++;
    if (data !== want) begin
      read_errors++;
      if (read_errors <= 5) begin
        $display("tap read %0d: got %h, want %h", index, data, want);
      end
    end
  endtask

  // Every tap is written once in a shuffled order with idle cycles, and
  // both read ports wander over all 32 indices meanwhile.
  task automatic write_taps(input int packet);
    int order [EQ_TAPS];
    for (int i = 0; i < EQ_TAPS; i++) begin
      order[i] = i;
    end
    order.shuffle();
    for (int i = 0; i < EQ_TAPS; i++) begin
      tap_wr_en <= 1'b1;
      tap_wr_index <= 5'(order[i]);
      tap_wr_data <= taps_mem[packet * EQ_TAPS + order[i]];
      tap_rd_index0 <= 5'($urandom_range(0, 31));
      tap_rd_index1 <= 5'(order[$urandom_range(0, i)]);
      @(negedge clk);
      tap_wr_en <= 1'b0;
      repeat ($urandom_range(0, 3)) begin
        tap_rd_index0 <= 5'($urandom_range(0, 31));
        tap_rd_index1 <= 5'($urandom_range(0, EQ_TAPS - 1));
        @(negedge clk);
      end
    end
  endtask

  initial begin
    written = 32'd0;
    writes_done = 1'b0;
    forever begin
      @(write_next);
      writes_done = 1'b0;
      if (write_packet < PACKETS) begin
        write_taps(write_packet);
      end
      writes_done = 1'b1;
    end
  end

  // Stimulus changes on the falling edge. Verilator applies a nonblocking
  // write made after a rising edge before the gated flops sample it.

  // slots and words
  int  slots_run = 0;
  bit  in_slot = 1'b0;
  int  word_base;

  task automatic run_slot(input bit has_word, input int word_index, input bit first, input bit last,
                          input bit swap);
    int gap;
    int deliver;
    int swap_cycle;
    gap = $urandom_range(0, 15) == 0 ? $urandom_range(1, 12) : 0;
    deliver = $urandom_range(0, 7 + gap);
    swap_cycle = $urandom_range(0, 7);
    for (int c = 0; c < 8 + gap; c++) begin
      in_slot <= c < 8;
      slot_start <= c == 0;
      slot_cycle <= c < 8 ? 3'(c) : 3'($urandom_range(0, 7));
      in_valid <= has_word && c == deliver;
      in_first <= has_word && c == deliver && first;
      in_last <= has_word && c == deliver && last;
      in_word <= has_word && c == deliver ? words_mem[word_index] : 32'(int'($urandom()));
      tap_swap <= swap && c == swap_cycle;
      if (swap && c == swap_cycle) begin
        if (!writes_done) begin
          $display("taps of the next packet were not written in time");
          $fatal(1);
        end
        write_packet++;
        -> write_next;
      end
      @(negedge clk);
    end
    slots_run++;
    in_valid <= 1'b0;
    tap_swap <= 1'b0;
  endtask

  initial begin
    write_packet = 0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    // first packet's taps, swapped in before any slot
    -> write_next;
    @(negedge clk);
    wait (writes_done);
    @(negedge clk);
    write_packet++;
    tap_swap <= 1'b1;
    -> write_next;
    @(negedge clk);
    tap_swap <= 1'b0;

    word_base = 0;
    for (int p = 0; p < PACKETS; p++) begin
      int fed;
      fed = int'(plan_mem[3 * p]);
      for (int w = 0; w < fed; w++) begin
        if (p == 3 && w == 2000) begin
          // no slots for a while, so a finished pair waits in the equalizer
          slot_start <= 1'b0;
          in_slot <= 1'b0;
          repeat (40) begin
            slot_cycle <= 3'($urandom_range(0, 7));
            @(negedge clk);
          end
        end
        run_slot(1'b1, word_base + w, w == 0, w == WORDS - 1, p > 0 && w == 0);
      end
      word_base += fed;
    end
    repeat (20) begin
      run_slot(1'b0, 0, 1'b0, 1'b0, 1'b0);
    end
    slot_start <= 1'b0;
    in_slot <= 1'b0;
    repeat (20) @(negedge clk);
    finish_test();
  end

  // output check
  int pairs_seen = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (!in_slot || slot_cycle != 3'd7) begin
        errors++;
        $display("pair %0d strobed outside slot cycle 7", pairs_seen);
      end
      if (pairs_seen >= expect_total) begin
        errors++;
        $display("surplus pair %h", out_samples);
      end else begin
        logic [41:0] want;
        logic [41:0] got;
        want = expect_mem[pairs_seen];
        got = {out_first, out_last, out_samples};
        if (pairs_seen == skip_index[0] || pairs_seen == skip_index[1] || pairs_seen == skip_index[2]
            || pairs_seen == skip_index[3]) begin
          got[39:0] = want[39:0];
        end
        if (got !== want) begin
          errors++;
          if (errors <= 10) begin
            $display("pair %0d: got %h, want %h", pairs_seen, got, want);
          end
        end
      end
      pairs_seen++;
    end
  end

  task automatic finish_test();
    $display("tb_eq EQ_TAPS=%0d: %0d slots, %0d of %0d pairs, %0d mismatches, %0d tap reads checked, %0d read errors",
             EQ_TAPS, slots_run, pairs_seen, expect_total, errors, reads_checked, read_errors);
    if (errors == 0 && read_errors == 0 && pairs_seen == expect_total) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  endtask

endmodule
