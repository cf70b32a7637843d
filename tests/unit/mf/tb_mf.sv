`timescale 1ns / 1ps

// Unit testbench of mf against the vectors of gen_vectors.py.
module tb_mf;

  localparam int PACKETS = 3;
  localparam int PAIRS = 3107;
  localparam int SYMBOLS = 3104;
  localparam int PSEUDO_ENTRIES = 48;
  localparam int CACHE_ENTRIES = PSEUDO_ENTRIES + 3;
  localparam int LOAD_CYCLES = 101;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  // device under test
  logic          slot_start = 1'b0;
  logic [2:0]    slot_cycle = 3'd0;
  logic          in_valid = 1'b0;
  logic          in_first = 1'b0;
  logic          in_last = 1'b0;
  logic [39:0]   in_samples = 40'd0;
  logic          cache_load = 1'b0;
  logic          cache_ready;
  logic          fw_req = 1'b0;
  logic          fw_write = 1'b0;
  logic [7:0]    fw_addr = 8'd0;
  logic [31:0]   fw_wdata = 32'd0;
  logic          fw_ack;
  logic [31:0]   fw_rdata;
  logic          out_valid;
  logic          out_first;
  logic          out_last;
  logic          out_parity;
  logic [71:0]   out_y;
  logic [1151:0] pseudo;
  logic [5:0]    trellis_start;
  logic [31:0]   loop_gains;

  mf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .slot_start    (slot_start),
    .slot_cycle    (slot_cycle),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_samples    (in_samples),
    .cache_load    (cache_load),
    .cache_ready   (cache_ready),
    .fw_req        (fw_req),
    .fw_write      (fw_write),
    .fw_addr       (fw_addr),
    .fw_wdata      (fw_wdata),
    .fw_ack        (fw_ack),
    .fw_rdata      (fw_rdata),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_parity    (out_parity),
    .out_y         (out_y),
    .pseudo        (pseudo),
    .trellis_start (trellis_start),
    .loop_gains    (loop_gains)
  );

  // vectors
  logic [31:0] tables_mem [2 * 256];
  logic [23:0] cache_mem [2 * CACHE_ENTRIES];
  logic [39:0] pairs_mem [PACKETS * PAIRS];
  logic [75:0] expect_mem [PACKETS * SYMBOLS];
  logic [15:0] plan_mem [PACKETS * 4];
  int          expect_total;
  string       vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    $readmemh($sformatf("%s/tables.hex", vectors), tables_mem);
    $readmemh($sformatf("%s/cache.hex", vectors), cache_mem);
    $readmemh($sformatf("%s/pairs.hex", vectors), pairs_mem);
    $readmemh($sformatf("%s/expect.hex", vectors), expect_mem);
    $readmemh($sformatf("%s/plan.hex", vectors), plan_mem);
    expect_total = 0;
    for (int p = 0; p < PACKETS; p++) begin
      expect_total += int'(plan_mem[4 * p + 2]);
    end
    if ($test$plusargs("corrupt")) begin
      expect_mem[200][5] = ~expect_mem[200][5];
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("%s", message);
    end
  endtask

  // Stimulus changes on the falling edge. Verilator applies a nonblocking
  // write made after a rising edge before the gated flops sample it.

  // Firmware port. A request is served at once, or after the 98 reads of a
  // running cache load, and acknowledged exactly two cycles after that.
  int          fw_checked = 0;
  int          load_left = 0;
  bit          fw_waiting = 1'b0;
  bit          fw_served;
  logic [2:0]  fw_history;
  logic [31:0] fw_expect [2];
  logic        fw_is_read [2];

  assign fw_served = (fw_req || fw_waiting) && load_left == 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fw_history <= 3'd0;
      load_left <= 0;
      fw_waiting <= 1'b0;
    end else begin
      load_left <= cache_load ? 98 : (load_left > 0 ? load_left - 1 : 0);
      fw_waiting <= (fw_req || fw_waiting) && load_left != 0;
      fw_history <= {fw_history[1:0], fw_served};
      fw_is_read[0] <= fw_served && !fw_write;
      fw_is_read[1] <= fw_is_read[0];
      fw_expect[0] <= expected_word(fw_addr);
      fw_expect[1] <= fw_expect[0];
      if (fw_ack !== fw_history[1]) begin
        fail($sformatf("fw_ack %b at %0t, request served two cycles before %b", fw_ack, $time, fw_history[1]));
      end
      if (fw_ack && fw_is_read[1]) begin
        fw_checked++;
        if (fw_rdata !== fw_expect[1]) begin
          fail($sformatf("fw read got %h, want %h", fw_rdata, fw_expect[1]));
        end
      end
    end
  end

  logic [31:0] image [256];

  function automatic logic [31:0] expected_word(input logic [7:0] address);
    return image[address];
  endfunction

  task automatic write_table(input int table_index);
    int order [256];
    for (int a = 0; a < 256; a++) begin
      order[a] = a;
    end
    order.shuffle();
    for (int a = 0; a < 256; a++) begin
      fw_req <= 1'b1;
      fw_write <= 1'b1;
      fw_addr <= 8'(order[a]);
      fw_wdata <= tables_mem[256 * table_index + order[a]];
      image[order[a]] = tables_mem[256 * table_index + order[a]];
      @(negedge clk);
      fw_req <= 1'b0;
      repeat ($urandom_range(0, 2)) @(negedge clk);
    end
  endtask

  task automatic read_table(input int count);
    for (int a = 0; a < count; a++) begin
      fw_req <= 1'b1;
      fw_write <= 1'b0;
      fw_addr <= 8'($urandom_range(0, 255));
      fw_wdata <= 32'($urandom());
      @(negedge clk);
      fw_req <= 1'b0;
      repeat ($urandom_range(0, 2)) @(negedge clk);
    end
  endtask

  // One request that waits for the acknowledge, with its payload held
  task automatic firmware_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    fw_req <= 1'b1;
    fw_write <= write;
    fw_addr <= address;
    fw_wdata <= data;
    @(negedge clk);
    fw_req <= 1'b0;
    while (!fw_ack) begin
      @(negedge clk);
    end
    if (write) begin
      image[address] = data;
    end
  endtask

  // cache load and exports
  int load_cycles;

  task automatic check_cache(input int table_index);
    int base;
    base = CACHE_ENTRIES * table_index;
    for (int e = 0; e < PSEUDO_ENTRIES; e++) begin
      if (pseudo[24 * e +: 24] !== cache_mem[base + e]) begin
        fail($sformatf("pseudo entry %0d: got %h, want %h", e, pseudo[24 * e +: 24], cache_mem[base + e]));
      end
    end
    if (trellis_start !== cache_mem[base + PSEUDO_ENTRIES][5:0]) begin
      fail($sformatf("trellis_start got %h, want %h", trellis_start, cache_mem[base + PSEUDO_ENTRIES][5:0]));
    end
    if (loop_gains !== {cache_mem[base + PSEUDO_ENTRIES + 1][15:0], cache_mem[base + PSEUDO_ENTRIES + 2][15:0]}) begin
      fail($sformatf("loop_gains got %h", loop_gains));
    end
  endtask

  task automatic load_cache(input int table_index);
    cache_load <= 1'b1;
    @(negedge clk);
    cache_load <= 1'b0;
    load_cycles = 1;
    while (!cache_ready) begin
      @(negedge clk);
      load_cycles++;
      if (load_cycles > 512) begin
        fail("cache_ready did not rise within 512 cycles");
        break;
      end
    end
    if (load_cycles != LOAD_CYCLES) begin
      fail($sformatf("cache load took %0d cycles, want %0d", load_cycles, LOAD_CYCLES));
    end
    check_cache(table_index);
  endtask

  // slots and pairs
  int slots_run = 0;
  bit in_slot = 1'b0;

  // The pair for the next slot is offered in cycles 1 to 7 or in the gap
  // behind, never in a slot start cycle, as the equalizer does.
  task automatic run_slot(input bit has_pair, input int pair_index, input bit first, input bit last);
    int gap;
    int deliver;
    gap = $urandom_range(0, 15) == 0 ? $urandom_range(1, 12) : 0;
    deliver = $urandom_range(1, 7 + gap);
    for (int c = 0; c < 8 + gap; c++) begin
      in_slot <= c < 8;
      slot_start <= c == 0;
      slot_cycle <= c < 8 ? 3'(c) : 3'($urandom_range(0, 7));
      in_valid <= has_pair && c == deliver;
      if (has_pair && c == deliver) begin
        in_first <= first;
        in_last <= last;
        in_samples <= pairs_mem[pair_index];
      end
      @(negedge clk);
    end
    in_valid <= 1'b0;
    slots_run++;
  endtask

  task automatic stop_slots(input int cycles);
    slot_start <= 1'b0;
    in_slot <= 1'b0;
    repeat (cycles) begin
      slot_cycle <= 3'($urandom_range(0, 7));
      @(negedge clk);
    end
  endtask

  initial begin
    int pair_base;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    write_table(0);
    read_table(64);
    load_cache(0);
    $display("cache load took %0d cycles from cache_load to cache_ready", load_cycles);

    pair_base = 0;
    for (int p = 0; p < PACKETS; p++) begin
      int fed;
      fed = int'(plan_mem[4 * p + 1]);
      if (p == 2) begin
        // drain, then reload with the second table while no slots run
        run_slot(1'b0, 0, 1'b0, 1'b0);
        stop_slots(10);
        write_table(1);
        check_cache(0);
        read_table(64);
        load_cache(1);
      end
      for (int j = 0; j < fed; j++) begin
        if (p == 2 && j == 1500) begin
          stop_slots(40);
        end
        run_slot(1'b1, pair_base + j, j == 0, j == PAIRS - 1);
      end
      pair_base += fed;
    end
    repeat (4) begin
      run_slot(1'b0, 0, 1'b0, 1'b0);
    end
    stop_slots(10);

    // Requests during a load wait for its end. The write to the loop gains,
    // the last word that the load reads, must not reach the cache.
    begin
      logic [31:0] saved_gains;
      saved_gains = image[8'hC1];
      cache_load <= 1'b1;
      @(negedge clk);
      cache_load <= 1'b0;
      repeat (3) @(negedge clk);
      firmware_access(1'b1, 8'hC1, ~saved_gains);
      if (!cache_ready) begin
        fail("write during the load acknowledged before cache_ready");
      end
      check_cache(1);
      firmware_access(1'b0, 8'hC1, 32'd0);
      cache_load <= 1'b1;
      @(negedge clk);
      cache_load <= 1'b0;
      repeat (50) @(negedge clk);
      firmware_access(1'b0, 8'($urandom_range(0, 255)), 32'd0);
      firmware_access(1'b1, 8'hC1, saved_gains);
      firmware_access(1'b0, 8'hC1, 32'd0);
      repeat (4) @(negedge clk);
    end
    finish_test();
  end

  // output check
  int symbols_seen = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (!in_slot || slot_cycle != 3'd5) begin
        fail($sformatf("symbol %0d strobed outside slot cycle 5", symbols_seen));
      end
      if (symbols_seen >= expect_total) begin
        fail($sformatf("surplus symbol %h", out_y));
      end else begin
        logic [75:0] got;
        got = {1'b0, out_first, out_last, out_parity, out_y};
        if (got !== expect_mem[symbols_seen]) begin
          fail($sformatf("symbol %0d: got %h, want %h", symbols_seen, got, expect_mem[symbols_seen]));
        end
      end
      symbols_seen++;
    end
  end

  task automatic finish_test();
    $display("tb_mf: %0d slots, %0d of %0d symbols, %0d firmware reads checked, %0d errors",
             slots_run, symbols_seen, expect_total, fw_checked, errors);
    if (errors == 0 && symbols_seen == expect_total) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  endtask

endmodule
