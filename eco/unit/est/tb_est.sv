// Unit testbench of the final revision's estimator against the vectors of gen_vectors.py.
`timescale 1ns / 1ps

module tb_est;

  parameter int EQ_TAPS = 16;

  localparam int BUSY_WORDS   = 256;
  localparam int RECORD_WORDS = 8 + 512 + 64 + 64 + 24 + BUSY_WORDS;
  localparam int MAX_RUNS     = 16;
  localparam int WINDOW_READS = 48;
  localparam int GRAM_OFFSET     = 8;
  localparam int PREAMBLE_OFFSET = GRAM_OFFSET + 512;
  localparam int ROTATED_OFFSET  = PREAMBLE_OFFSET + 64;
  localparam int TAPS_OFFSET     = ROTATED_OFFSET + 64;
  localparam int BUSY_OFFSET     = TAPS_OFFSET + 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        abort;
  logic        correct = 1'b0;
  int          abort_cycle;
  logic        busy;
  logic        done;
  logic        rd_req;
  logic [5:0]  rd_word;
  logic [15:0] rd_frequency;
  logic [21:0] rd_phase;
  logic        rd_grant;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        fw_req = 1'b0;
  logic        fw_write = 1'b0;
  logic [8:0]  fw_addr = '0;
  logic [31:0] fw_wdata = '0;
  logic        fw_ack;
  logic [31:0] fw_rdata;
  logic [4:0]  tap_rd_index0;
  logic [4:0]  tap_rd_index1;
  logic [31:0] tap_rd_data0;
  logic [31:0] tap_rd_data1;
  logic        tap_wr_en;
  logic [4:0]  tap_wr_index;
  logic [31:0] tap_wr_data;
  logic [31:0] noise;
  logic [15:0] cycles;
  logic [15:0] frequency;

  logic [31:0] vectors [1 + MAX_RUNS * RECORD_WORDS];
  logic [31:0] shadow [32];
  int          base;
  int          elapsed;
  int          writes;
  int          errors;
  logic        busy_now;
  logic [2:0]  grant_delay;
  logic [5:0]  word_delay [3];
  logic        rotated_delay [3];
  int          grants;

  always #5 clk = ~clk;

  est #(
    .EQ_TAPS (EQ_TAPS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .abort         (abort),
    .correct       (correct),
    .busy          (busy),
    .done          (done),
    .rd_req        (rd_req),
    .rd_word       (rd_word),
    .rd_frequency  (rd_frequency),
    .rd_phase      (rd_phase),
    .rd_grant      (rd_grant),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .fw_req        (fw_req),
    .fw_write      (fw_write),
    .fw_addr       (fw_addr),
    .fw_wdata      (fw_wdata),
    .fw_ack        (fw_ack),
    .fw_rdata      (fw_rdata),
    .tap_rd_index0 (tap_rd_index0),
    .tap_rd_index1 (tap_rd_index1),
    .tap_rd_data0  (tap_rd_data0),
    .tap_rd_data1  (tap_rd_data1),
    .tap_wr_en     (tap_wr_en),
    .tap_wr_index  (tap_wr_index),
    .tap_wr_data   (tap_wr_data),
    .noise         (noise),
    .cycles        (cycles),
    .frequency     (frequency)
  );

  assign abort = (abort_cycle != 0) & ~start & (elapsed == abort_cycle);

  // Packet buffer: grants when not busy, data three cycles later. The first
  // 48 reads of a run with CORRECT set are the frequency windows, which must
  // come unrotated (frequency zero) from words 8 to 31 and 40 to 63. Every
  // later read must carry the packet's frequency and gets the model's word
  // turned back by it.
  logic [31:0] expected_frequency;
  logic        expected_correct;
  logic        window_read;

  assign expected_frequency = 32'(signed'(vectors[base + 3][15:0]));
  assign expected_correct   = vectors[base + 4][0];
  assign window_read        = expected_correct & (grants < WINDOW_READS);

  assign busy_now = (elapsed < 32 * BUSY_WORDS)
                  ? vectors[base + BUSY_OFFSET + elapsed / 32][elapsed % 32] : 1'b0;
  assign rd_grant = rd_req & ~busy_now;
  assign rd_valid = grant_delay[2];
  assign rd_data  = !grant_delay[2] ? 32'hDEAD_BEEF
                  : rotated_delay[2] ? vectors[base + ROTATED_OFFSET + int'(word_delay[2])]
                  : vectors[base + PREAMBLE_OFFSET + int'(word_delay[2])];

  always_ff @(posedge clk) begin
    grant_delay      <= {grant_delay[1:0], rd_req & rd_grant};
    word_delay[0]    <= rd_word;
    word_delay[1]    <= word_delay[0];
    word_delay[2]    <= word_delay[1];
    rotated_delay[0] <= expected_correct & ~window_read;
    rotated_delay[1] <= rotated_delay[0];
    rotated_delay[2] <= rotated_delay[1];
    elapsed          <= start ? 1 : elapsed + 1;
    if (start) begin
      grants <= 0;
    end else if (rd_req & rd_grant) begin
      grants <= grants + 1;
    end
  end

  // frequency and phase of every read
  always_ff @(posedge clk) begin
    if (rd_req & rd_grant & !start) begin
      if (window_read && !((rd_word >= 6'd8 && rd_word <= 6'd31) || rd_word >= 6'd40)) begin
        $display("ERROR read %0d of the frequency windows is word %0d", grants, rd_word);
        errors <= errors + 1;
      end
      if (32'(signed'(rd_frequency)) !== ((expected_correct & ~window_read) ? expected_frequency : 32'd0)) begin
        $display("ERROR read %0d of word %0d with frequency %0d", grants, rd_word, $signed(rd_frequency));
        errors <= errors + 1;
      end
      if (rd_phase !== 22'(32'd2048 + 32'd2 * 32'(rd_word) * 32'(signed'(rd_frequency)))) begin
        $display("ERROR read %0d of word %0d with phase %06x", grants, rd_word, rd_phase);
        errors <= errors + 1;
      end
    end
  end

  // equalizer shadow taps
  assign tap_rd_data0 = shadow[tap_rd_index0];
  assign tap_rd_data1 = shadow[tap_rd_index1];

  // no tap write may follow an abort
  logic aborted = 1'b0;

  always_ff @(posedge clk) begin
    if (abort) begin
      aborted <= 1'b1;
    end else if (start) begin
      aborted <= 1'b0;
    end
    if (tap_wr_en & aborted) begin
      $display("ERROR tap write after abort");
      errors <= errors + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_wr_en) begin
      shadow[tap_wr_index] <= tap_wr_data;
      writes <= writes + 1;
      if (tap_wr_index >= 5'(EQ_TAPS)) begin
        $display("ERROR tap write to index %0d", tap_wr_index);
        errors <= errors + 1;
      end
    end
  end

  task automatic firmware(input logic write, input logic [8:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    fw_req   <= 1'b1;
    fw_write <= write;
    fw_addr  <= address;
    fw_wdata <= data;
    do begin
      @(posedge clk);
    end while (!fw_ack);
    read_data = fw_rdata;
    fw_req <= 1'b0;
    @(posedge clk);
  endtask

  task automatic load_gram();
    logic [31:0] ignored;
    logic [31:0] readback;
    for (int a = 0; a < 512; a++) begin
      firmware(1'b1, 9'(a), vectors[base + GRAM_OFFSET + a], ignored);
    end
    for (int a = 0; a < 512; a += 37) begin
      firmware(1'b0, 9'(a), 32'd0, readback);
      if (readback !== vectors[base + GRAM_OFFSET + a]) begin
        $display("ERROR Gram word %0d reads %08x, wrote %08x", a, readback,
                 vectors[base + GRAM_OFFSET + a]);
        errors++;
      end
    end
  endtask

  task automatic run_case(input int index);
    int done_count;
    int start_writes;
    logic [31:0] noise_before;
    logic [15:0] cycles_before;
    logic [15:0] frequency_before;
    base = 1 + index * RECORD_WORDS;
    abort_cycle = 0;
    load_gram();
    for (int t = 0; t < 32; t++) begin
      shadow[t] = 32'h5A5A_0000 + 32'(t);
    end
    noise_before     = noise;
    cycles_before    = cycles;
    frequency_before = frequency;
    start_writes  = writes;
    done_count    = 0;

    start       <= 1'b1;
    correct     <= vectors[base + 4][0];
    abort_cycle <= int'(vectors[base]);
    @(posedge clk);
    start   <= 1'b0;
    correct <= ~vectors[base + 4][0];
    while (1) begin
      @(posedge clk);
      if (done) begin
        done_count++;
        break;
      end
      if (abort_cycle != 0 && elapsed > abort_cycle) begin
        break;
      end
      if (elapsed > 20000) begin
        $display("ERROR run %0d never finished", index);
        errors++;
        break;
      end
    end
    repeat (8) @(posedge clk);

    if (abort_cycle != 0) begin
      if (busy || done_count != 0 || noise !== noise_before || cycles !== cycles_before
          || frequency !== frequency_before) begin
        $display("ERROR run %0d: abort at cycle %0d left busy %0d, done %0d, NOISE %0d, cycles %0d, FREQUENCY %0d",
                 index, abort_cycle, busy, done_count, noise, cycles, $signed(frequency));
        errors++;
      end else begin
        $display("run %0d aborted at cycle %0d after %0d tap writes, back to idle",
                 index, abort_cycle, writes - start_writes);
      end
      abort_cycle = 0;
      return;
    end

    if (done_count != 1) begin
      $display("ERROR run %0d: %0d done pulses", index, done_count);
      errors++;
    end
    if (writes - start_writes != 8 * EQ_TAPS) begin
      $display("ERROR run %0d: %0d tap writes, expected %0d", index, writes - start_writes, 8 * EQ_TAPS);
      errors++;
    end
    for (int t = 0; t < EQ_TAPS; t++) begin
      if (shadow[t] !== vectors[base + TAPS_OFFSET + t]) begin
        $display("ERROR run %0d tap %0d is %08x, model %08x", index, t, shadow[t],
                 vectors[base + TAPS_OFFSET + t]);
        errors++;
      end
    end
    if (noise !== vectors[base + 1]) begin
      $display("ERROR run %0d NOISE %0d, model %0d", index, noise, vectors[base + 1]);
      errors++;
    end
    if (32'(cycles) !== vectors[base + 2]) begin
      $display("ERROR run %0d EST_CYCLES %0d, model %0d", index, cycles, vectors[base + 2]);
      errors++;
    end
    if (frequency !== vectors[base + 3][15:0]) begin
      $display("ERROR run %0d FREQUENCY %0d, model %0d", index, $signed(frequency),
               $signed(vectors[base + 3][15:0]));
      errors++;
    end
    if (grants != (expected_correct ? WINDOW_READS + 114 : 114)) begin
      $display("ERROR run %0d: %0d reads", index, grants);
      errors++;
    end
    $display("run %0d EQ_TAPS %0d, CORRECT %0d: NOISE %0d, EST_CYCLES %0d, FREQUENCY %0d", index, EQ_TAPS,
             expected_correct, noise, cycles, $signed(frequency));
  endtask

  initial begin
    string path;
    int runs;
    errors  = 0;
    writes  = 0;
    abort_cycle = 0;
    elapsed = 0;
    base    = 1;
    grant_delay = '0;
    grants      = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    $readmemh(path, vectors);
    runs = int'(vectors[0]);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int r = 0; r < runs; r++) begin
      run_case(r);
    end
    if (errors == 0) begin
      $display("PASS est EQ_TAPS %0d, %0d runs", EQ_TAPS, runs);
    end else begin
      $display("FAIL est EQ_TAPS %0d, %0d errors", EQ_TAPS, errors);
      $fatal(1, "est unit test failed");
    end
    $finish;
  end

endmodule
