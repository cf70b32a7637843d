// Unit testbench of the final revision's buffer read side: pbuf with its
// derotator and seq, against the vectors of gen_vectors.py. A stand-in for
// the estimator reads every packet's frequency windows unrotated and then
// words 7 to 63 twice with the packet's frequency, as the estimator does.
`timescale 1ns / 1ps

module tb_pbuf;

  localparam int PACKETS_MAX    = 4;
  localparam int PACKET_WORDS   = 3168;
  localparam int EQ_WORDS       = 3122;
  localparam int RECORD_WORDS   = 1 + PACKET_WORDS + EQ_WORDS + 64;
  localparam int WORDS_OFFSET   = 1;
  localparam int EQ_OFFSET      = WORDS_OFFSET + PACKET_WORDS;
  localparam int EST_OFFSET     = EQ_OFFSET + EQ_WORDS;
  localparam logic [21:0] PHASE_ROUNDING = 22'h00_0800;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] vectors [1 + PACKETS_MAX * RECORD_WORDS];
  int          packets;
  int          errors = 0;
  int          cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      $display("ERROR watchdog: not finished after %0d cycles", cycle);
      $fatal(1, "pbuf unit test failed");
    end
  end

  function automatic logic [31:0] packet_word(input int packet, input int index);
    return vectors[1 + packet * RECORD_WORDS + WORDS_OFFSET + index];
  endfunction

  function automatic logic [15:0] packet_frequency(input int packet);
    return vectors[1 + packet * RECORD_WORDS][15:0];
  endfunction

  // design
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_sop = 1'b0;
  logic [31:0] smp_data = '0;
  logic        run;
  logic        cache_load;
  logic        slot_start;
  logic [2:0]  slot_cycle;
  logic        slot_read;
  logic        read_start;
  logic        read_active;
  logic        read_ready;
  logic        frame_preamble;
  logic        frame_cut;
  logic        cut_read;
  logic        cut_est;
  logic        evt_discard;
  logic        buffer_empty;
  logic        eq_valid;
  logic        eq_first;
  logic        eq_last;
  logic [31:0] eq_word;
  logic        rd_req = 1'b0;
  logic [5:0]  rd_word = '0;
  logic [15:0] rd_frequency = '0;
  logic [21:0] rd_phase;
  logic        rd_grant;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        est_start;
  logic        est_abort;
  logic        est_busy = 1'b0;
  logic        est_done = 1'b0;
  logic        tap_swap;
  logic        trb_cut;
  logic        idle;

  assign rd_phase = 22'(PHASE_ROUNDING + 22'(signed'(rd_frequency)) * 22'(rd_word) * 22'd2);

  pbuf u_pbuf (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_sop        (smp_sop),
    .smp_data       (smp_data),
    .run            (run),
    .slot_read      (slot_read),
    .read_start     (read_start),
    .read_active    (read_active),
    .read_ready     (read_ready),
    .frame_preamble (frame_preamble),
    .frame_cut      (frame_cut),
    .cut_read       (cut_read),
    .cut_est        (cut_est),
    .evt_discard    (evt_discard),
    .empty          (buffer_empty),
    .eq_valid       (eq_valid),
    .eq_first       (eq_first),
    .eq_last        (eq_last),
    .eq_word        (eq_word),
    .rd_req         (rd_req),
    .rd_word        (rd_word),
    .rd_frequency   (rd_frequency),
    .rd_phase       (rd_phase),
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (1'b1),
    .run            (run),
    .cache_load     (cache_load),
    .cache_ready    (1'b1),
    .slot_start     (slot_start),
    .slot_cycle     (slot_cycle),
    .slot_read      (slot_read),
    .read_start     (read_start),
    .read_active    (read_active),
    .read_ready     (read_ready),
    .frame_preamble (frame_preamble),
    .frame_cut      (frame_cut),
    .cut_read       (cut_read),
    .cut_est        (cut_est),
    .buffer_empty   (buffer_empty),
    .est_start      (est_start),
    .est_abort      (est_abort),
    .est_busy       (est_busy),
    .est_done       (est_done),
    .tap_swap       (tap_swap),
    .step_ready     (1'b1),
    .room           (1'b1),
    .trb_idle       (1'b1),
    .dout_idle      (1'b1),
    .trb_cut        (trb_cut),
    .idle           (idle)
  );

  // sample source: the packets back to back, about one word every 8 cycles
  task automatic play();
    for (int packet = 0; packet < packets; packet++) begin
      for (int index = 0; index < PACKET_WORDS; index++) begin
        repeat ($urandom_range(6, 8)) @(negedge clk);
        smp_valid = 1'b1;
        smp_sop   = index == 0;
        smp_data  = packet_word(packet, index);
        do begin
          @(posedge clk);
        end while (!smp_ready);
        @(negedge clk);
        smp_valid = 1'b0;
        smp_sop   = 1'b0;
        smp_data  = $urandom;
      end
    end
  endtask

  // Estimator stand-in: words 8 to 31 and 40 to 63 with frequency zero, a
  // pause for the frequency step, then words 7 to 63 twice with the packet's
  // frequency. Each read is checked three cycles after its grant.
  int est_packet = 0;
  int est_reads = 0;
  int est_checked = 0;
  logic [31:0] expected_read [$];
  int          expected_cycle [$];

  task automatic request(input int word, input logic rotated, input int packet);
    rd_word = 6'(word);
    rd_req  = 1'b1;
    do begin
      @(posedge clk);
    end while (!rd_grant);
    expected_read.push_back(rotated ? vectors[1 + packet * RECORD_WORDS + EST_OFFSET + word]
                                    : packet_word(packet, word));
    expected_cycle.push_back(cycle + 3);
    est_reads++;
    @(negedge clk);
    rd_req = 1'b0;
    repeat ($urandom_range(0, 3)) @(negedge clk);
  endtask

  always begin
    @(posedge clk);
    if (est_start) begin
      @(negedge clk);
      est_busy     = 1'b1;
      rd_frequency = '0;
      for (int word = 8; word < 64; word++) begin
        if (word < 32 || word >= 40) begin
          request(word, 1'b0, est_packet);
        end
      end
      repeat ($urandom_range(30, 300)) @(negedge clk);
      rd_frequency = packet_frequency(est_packet);
      for (int pass = 0; pass < 2; pass++) begin
        for (int word = 7; word < 64; word++) begin
          request(word, 1'b1, est_packet);
        end
      end
      repeat ($urandom_range(20, 1500)) @(negedge clk);
      est_done = 1'b1;
      @(negedge clk);
      est_done = 1'b0;
      est_busy = 1'b0;
      est_packet++;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (expected_cycle.size() != 0 && expected_cycle[0] == cycle) begin
        if (!rd_valid) begin
          $display("ERROR cycle %0d: no rd_valid three cycles after a grant", cycle);
          errors++;
        end else if (rd_data !== expected_read[0]) begin
          $display("ERROR cycle %0d: estimator read %08x, expected %08x", cycle, rd_data, expected_read[0]);
          errors++;
        end
        est_checked++;
        void'(expected_read.pop_front());
        void'(expected_cycle.pop_front());
      end else if (rd_valid) begin
        $display("ERROR cycle %0d: rd_valid without a grant three cycles before", cycle);
        errors++;
      end
    end
  end

  // equalizer words, in slot cycle 4, against the model
  int eq_packet = -1;
  int eq_index = 0;
  int eq_checked = 0;
  int eq_other = 0;
  logic last_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_n && eq_valid) begin
      if (eq_first) begin
        eq_packet++;
        eq_index = 0;
      end
      if (slot_cycle != 3'd4) begin
        $display("ERROR cycle %0d: eq_valid in slot cycle %0d", cycle, slot_cycle);
        errors++;
      end
      if (eq_packet < 0 || eq_packet >= packets || eq_index >= EQ_WORDS) begin
        $display("ERROR cycle %0d: equalizer word %0d of packet %0d", cycle, eq_index, eq_packet);
        errors++;
      end else begin
        if (eq_word !== vectors[1 + eq_packet * RECORD_WORDS + EQ_OFFSET + eq_index]) begin
          $display("ERROR packet %0d word %0d: %08x, expected %08x", eq_packet, eq_index + 62, eq_word,
                   vectors[1 + eq_packet * RECORD_WORDS + EQ_OFFSET + eq_index]);
          errors++;
        end
        if (eq_last != (eq_index == EQ_WORDS - 1)) begin
          $display("ERROR packet %0d word %0d: eq_last %0d", eq_packet, eq_index + 62, eq_last);
          errors++;
        end
        if (eq_last && eq_packet == packets - 1) begin
          last_seen = 1'b1;
        end
      end
      // words read while the estimator holds another frequency
      if (eq_packet >= 0 && eq_packet < packets && rd_frequency != packet_frequency(eq_packet)) begin
        eq_other++;
      end
      eq_index++;
      eq_checked++;
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    $readmemh(path, vectors);
    packets = int'(vectors[0]);
    if (packets == 0 || packets > PACKETS_MAX) begin
      $display("ERROR no vectors read from %s", path);
      $fatal(1, "pbuf unit test failed");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (run);
    play();
    wait (last_seen);
    repeat (20) @(negedge clk);
    if (eq_checked != packets * EQ_WORDS || est_checked != packets * 162 || est_reads != est_checked) begin
      $display("ERROR %0d equalizer words and %0d of %0d estimator reads checked", eq_checked, est_checked,
               est_reads);
      errors++;
    end
    if (eq_other < 100) begin
      $display("ERROR only %0d equalizer words read while the estimator held another frequency", eq_other);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS pbuf, %0d packets, %0d equalizer words (%0d while the estimator held another frequency), %0d estimator reads, %0d cycles",
               packets, eq_checked, eq_other, est_checked, cycle);
    end else begin
      $display("FAIL pbuf, %0d errors", errors);
      $fatal(1, "pbuf unit test failed");
    end
    $finish;
  end

endmodule
