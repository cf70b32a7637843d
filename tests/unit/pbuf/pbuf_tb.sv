// Testbench of pbuf and seq together, with bench stand-ins for the estimator
// and the ready signals of the traceback and the decision FIFO.
module pbuf_tb;

  localparam int SLOT_WORDS  = 3184;
  localparam int MAX_EVENTS  = 32768;
  localparam int MAX_PACKETS = 16;
  localparam int FIRST_READ  = 62;
  localparam int LAST_READ   = 3183;
  localparam int WHOLE       = 3168;
  localparam int CACHE_LOAD  = 100;
  localparam int GRANT_WAIT  = 3;
  localparam int DRAIN_MIN   = 15;
  localparam longint TIME_LIMIT = 1500000;

  localparam logic [3:0] KIND_WORD    = 4'd0;
  localparam logic [3:0] KIND_SOP     = 4'd1;
  localparam logic [3:0] KIND_DISABLE = 4'd2;
  localparam logic [3:0] KIND_ENABLE  = 4'd3;
  localparam logic [3:0] KIND_STALL   = 4'd4;
  localparam logic [3:0] KIND_END     = 4'd5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // units under test
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_sop = 1'b0;
  logic [31:0] smp_data = '0;
  logic        enable = 1'b0;
  logic        run;
  logic        cache_load;
  logic        cache_ready = 1'b0;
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
  logic        rd_grant;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        est_start;
  logic        est_abort;
  logic        est_busy = 1'b0;
  logic        est_done = 1'b0;
  logic        tap_swap;
  logic        step_ready = 1'b1;
  logic        room = 1'b1;
  logic        trb_cut;
  logic        idle;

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
    .rd_grant       (rd_grant),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .run            (run),
    .cache_load     (cache_load),
    .cache_ready    (cache_ready),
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
    .step_ready     (step_ready),
    .room           (room),
    .trb_idle       (1'b1),
    .dout_idle      (1'b1),
    .trb_cut        (trb_cut),
    .idle           (idle)
  );

  // vectors
  logic [63:0] events [MAX_EVENTS];
  logic [31:0] words [MAX_PACKETS * SLOT_WORDS];
  logic [63:0] packets [MAX_PACKETS];
  logic [31:0] summary [3];
  int          packet_count;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = ".";
    end
    $readmemh({path, "/events.hex"}, events);
    $readmemh({path, "/words.hex"}, words);
    $readmemh({path, "/packets.hex"}, packets);
    $readmemh({path, "/summary.hex"}, summary);
    packet_count = int'(summary[0]);
  end

  function automatic int count_of(int packet);
    return int'(packets[packet][15:0]);
  endfunction

  function automatic bit cut_of(int packet);
    return packets[packet][16];
  endfunction

  function automatic logic [31:0] word_of(int packet, int index);
    return words[packet * SLOT_WORDS + index];
  endfunction

  // errors
  int errors = 0;
  longint cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bench random source
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // input driver, one event after another, each gap counted from the end of
  // the one before
  longint stall_end = 0;
  bit     events_done = 1'b0;
  longint stall_start = -1;
  longint stall_ready_fall = -1;
  int     stall_accepts = 0;

  initial begin
    int index;
    repeat (10) begin
      @(posedge clk);
      #1;
      if (smp_ready) begin
        fail("smp_ready high in reset");
      end
    end
    rst_n = 1'b1;
    index = 0;
    forever begin
      logic [3:0]  kind;
      logic [27:0] gap;
      logic [31:0] value;
      kind  = events[index][63:60];
      gap   = events[index][59:32];
      value = events[index][31:0];
      index++;
      if (kind == KIND_END) begin
        break;
      end
      repeat (int'(gap)) @(posedge clk);
      #1;
      case (kind)
        KIND_WORD, KIND_SOP: begin
          smp_valid = 1'b1;
          smp_sop   = kind == KIND_SOP;
          smp_data  = value;
          while (!smp_ready) begin
            @(posedge clk);
            #1;
          end
          @(posedge clk);
          #1;
          smp_valid = 1'b0;
          smp_sop   = 1'b0;
          smp_data  = '0;
        end
        KIND_ENABLE: enable = 1'b1;
        KIND_DISABLE: enable = 1'b0;
        KIND_STALL: begin
          stall_start = cycle;
          stall_end   = cycle + longint'(value);
        end
        default: fail("unknown event");
      endcase
    end
    events_done = 1'b1;
  end

  // traceback and decision FIFO stand-ins: mostly ready, never during a stall
  always @(posedge clk) begin
    random_state <= next_random(random_state);
    step_ready   <= (cycle >= stall_end) & (random_state[3:0] != 4'd0);
    room         <= (cycle >= stall_end) & (random_state[7:4] != 4'd0);
  end

  // smp_ready during the long stall: the buffer is full once a word has
  // waited for 16 cycles
  int waiting = 0;

  always @(posedge clk) begin
    waiting <= (smp_valid && !smp_ready) ? waiting + 1 : 0;
    if (stall_start >= 0 && cycle < stall_end && stall_ready_fall < 0) begin
      if (smp_valid && smp_ready) begin
        stall_accepts <= stall_accepts + 1;
      end
      if (waiting == 16) begin
        stall_ready_fall <= cycle;
      end
    end
    if (stall_start >= 0 && cycle == stall_end - 1 && smp_ready) begin
      fail("smp_ready high at the end of the long stall");
    end
  end

  // table cache stand-in
  int   cache_timer = 0;
  logic enable_before = 1'b0;
  logic cache_before = 1'b0;

  always @(posedge clk) begin
    if (cache_load) begin
      cache_ready <= 1'b0;
      cache_timer <= CACHE_LOAD;
    end else if (cache_timer > 1) begin
      cache_timer <= cache_timer - 1;
    end else if (cache_timer == 1) begin
      cache_timer <= 0;
      cache_ready <= 1'b1;
    end
    enable_before <= enable;
    cache_before  <= cache_ready;
    if (run && !(enable_before && cache_before)) begin
      fail("run high without enable and a loaded cache");
    end
  end

  // estimator stand-in: reads every preamble word once in a shuffled order,
  // then at random until its latency has passed
  int     est_cursor = 0;
  int     est_packet = -1;
  longint est_begin = 0;
  longint est_latency = 0;
  int     est_reads = 0;
  int     est_wait = 0;
  int     est_wait_max = 0;
  int     est_starts = 0;
  int     est_aborts = 0;
  logic [1:0] grant_pipe = '0;
  logic [5:0] grant_word [2];
  int     grant_packet [2];

  always @(posedge clk) begin
    logic granted;
    granted = rd_req & rd_grant;

    // data exactly two cycles after each grant
    if (rd_valid != grant_pipe[1]) begin
      fail($sformatf("rd_valid %0b, grant two cycles before %0b", rd_valid, grant_pipe[1]));
    end else if (rd_valid && grant_packet[1] >= 0) begin
      if (rd_data !== word_of(grant_packet[1], int'(grant_word[1]))) begin
        fail($sformatf("est word %0d of packet %0d: %08x, expected %08x", grant_word[1],
                       grant_packet[1], rd_data, word_of(grant_packet[1], int'(grant_word[1]))));
      end
    end
    grant_pipe      <= {grant_pipe[0], granted};
    grant_word[1]   <= grant_word[0];
    grant_word[0]   <= rd_word;
    grant_packet[1] <= grant_packet[0];
    grant_packet[0] <= est_packet;

    if (rd_req && !granted) begin
      est_wait <= est_wait + 1;
      if (est_wait + 1 > est_wait_max) begin
        est_wait_max <= est_wait + 1;
      end
      if (est_wait >= GRANT_WAIT) begin
        fail("estimator read waited too long for a free bank");
      end
    end else begin
      est_wait <= 0;
    end

    est_done <= 1'b0;
    if (est_abort) begin
      est_aborts++;
      if (est_packet < 0) begin
        fail("est_abort with no estimate running");
      end else if (!cut_of(est_packet)) begin
        fail($sformatf("estimate of whole packet %0d aborted", est_packet));
      end
      est_packet <= -1;
      est_busy   <= 1'b0;
      rd_req     <= 1'b0;
    end else if (est_start) begin
      int packet;
      est_starts++;
      if (est_packet >= 0) begin
        fail("est_start while the estimator is busy");
      end
      packet = est_cursor;
      while (packet < packet_count && count_of(packet) < 64) begin
        packet++;
      end
      if (packet >= packet_count) begin
        fail("est_start with no packet left");
      end
      est_cursor  <= packet + 1;
      est_packet  <= packet;
      est_begin   <= cycle;
      est_latency <= longint'(packets[packet][63:32]);
      est_reads   <= 0;
      est_busy    <= 1'b1;
      rd_req      <= 1'b0;
    end else if (est_packet >= 0) begin
      if (!rd_req || granted) begin
        if (granted) begin
          est_reads <= est_reads + 1;
        end
        if (cycle < est_begin + est_latency - 8 && random_state[9:8] != 2'd0) begin
          rd_req  <= 1'b1;
          rd_word <= (est_reads + int'(granted) < 64)
                   ? 6'((est_reads + int'(granted)) * 37)
                   : random_state[21:16];
        end else begin
          rd_req <= 1'b0;
        end
      end
      if (cycle >= est_begin + est_latency && !rd_req && grant_pipe == 2'b00 && !granted) begin
        if (est_reads < 64) begin
          fail("estimator finished before reading its preamble");
        end
        est_done   <= 1'b1;
        est_busy   <= 1'b0;
        est_packet <= -1;
      end
    end
  end

  // equalizer stream
  int     eq_cursor = 0;
  int     eq_packet = -1;
  int     eq_index = 0;
  bit     swap_wanted = 1'b0;
  bit     cut_seen = 1'b0;
  int     slots_since_word = 0;
  int     whole_done = 0;
  int     cuts_on_eq = 0;
  int     trb_cuts = 0;
  int     zero_tails = 0;
  int     word_tails = 0;

  always @(posedge clk) begin
    if (slot_start) begin
      slots_since_word <= slots_since_word + 1;
    end

    if (eq_valid) begin
      slots_since_word <= 0;
      if (slot_cycle != 3'd3) begin
        fail("equalizer word outside slot cycle 3");
      end
      if (eq_first) begin
        int packet;
        if (eq_packet >= 0 && !cut_of(eq_packet) && eq_index <= LAST_READ) begin
          fail($sformatf("packet %0d left at word %0d", eq_packet, eq_index));
        end
        if (eq_packet >= 0 && cut_of(eq_packet) && !cut_seen) begin
          fail($sformatf("cut packet %0d followed without a traceback cut", eq_packet));
        end
        packet = eq_cursor;
        while (packet < packet_count
               && !(count_of(packet) >= 64 && word_of(packet, FIRST_READ) == eq_word)) begin
          if (!cut_of(packet) && count_of(packet) == WHOLE) begin
            fail($sformatf("whole packet %0d skipped", packet));
          end
          packet++;
        end
        if (packet >= packet_count) begin
          fail($sformatf("first word %08x matches no packet", eq_word));
          eq_packet <= -1;
        end else begin
          eq_packet   <= packet;
          eq_cursor   <= packet + 1;
          eq_index    <= FIRST_READ + 1;
          swap_wanted <= 1'b1;
          cut_seen    <= 1'b0;
          if (cut_of(packet)) begin
            cuts_on_eq <= cuts_on_eq + 1;
          end
        end
      end else if (eq_packet < 0) begin
        fail("equalizer word with no packet");
      end else begin
        if (eq_index == FIRST_READ + 1 && swap_wanted) begin
          fail("second word of a packet before its tap swap");
        end
        if (eq_index > LAST_READ || (cut_of(eq_packet) && eq_index >= count_of(eq_packet))) begin
          fail($sformatf("word %0d of packet %0d beyond its end", eq_index, eq_packet));
        end else if (eq_word !== word_of(eq_packet, eq_index)) begin
          fail($sformatf("word %0d of packet %0d: %08x, expected %08x", eq_index, eq_packet,
                         eq_word, word_of(eq_packet, eq_index)));
        end
        if (eq_last != (eq_index == LAST_READ)) begin
          fail($sformatf("eq_last %0b at word %0d", eq_last, eq_index));
        end
        if (eq_index >= WHOLE) begin
          if (eq_word == '0) begin
            zero_tails <= zero_tails + 1;
          end else begin
            word_tails <= word_tails + 1;
          end
        end
        if (eq_index == LAST_READ) begin
          whole_done <= whole_done + 1;
        end
        eq_index <= eq_index + 1;
      end
    end

    if (tap_swap) begin
      if (!slot_start) begin
        fail("tap_swap outside a slot start");
      end
      if (!swap_wanted) begin
        fail("tap_swap with no new packet");
      end
      swap_wanted <= 1'b0;
    end

    if (trb_cut) begin
      trb_cuts <= trb_cuts + 1;
      if (eq_packet < 0 || !cut_of(eq_packet) || cut_seen) begin
        fail("traceback cut with no cut packet in the datapath");
      end
      if (slots_since_word < DRAIN_MIN) begin
        fail($sformatf("traceback cut %0d slots after the last word", slots_since_word));
      end
      cut_seen <= 1'b1;
    end
  end

  // slot timing
  int slot_gap = 8;

  always @(posedge clk) begin
    if (slot_start) begin
      if (slot_gap < 8) begin
        fail($sformatf("slot started %0d cycles after the one before", slot_gap));
      end
      if (slot_cycle != 3'd0) begin
        fail("slot_cycle not 0 at slot_start");
      end
      slot_gap <= 1;
    end else begin
      slot_gap <= slot_gap + 1;
    end
  end

  // events
  int discards = 0;
  int cuts = 0;

  always @(posedge clk) begin
    if (evt_discard) begin
      discards <= discards + 1;
    end
    if (frame_cut) begin
      cuts <= cuts + 1;
    end
  end

  // end of test
  initial begin
    int idle_cycles;
    int whole;
    wait (events_done);
    idle_cycles = 0;
    while (idle_cycles < 2000 && cycle < TIME_LIMIT) begin
      @(posedge clk);
      idle_cycles = idle ? idle_cycles + 1 : 0;
    end
    if (idle_cycles < 2000) begin
      fail("not idle at the end");
    end
    whole = 0;
    for (int packet = 0; packet < packet_count; packet++) begin
      if (!cut_of(packet) && count_of(packet) == WHOLE) begin
        whole++;
      end
    end
    if (whole_done != whole) begin
      fail($sformatf("%0d whole packets through the equalizer, expected %0d", whole_done, whole));
    end
    if (discards != int'(summary[1])) begin
      fail($sformatf("%0d words discarded, expected %0d", discards, summary[1]));
    end
    if (cuts != int'(summary[2])) begin
      fail($sformatf("%0d cuts, expected %0d", cuts, summary[2]));
    end
    if (trb_cuts != cuts_on_eq) begin
      fail($sformatf("%0d traceback cuts for %0d cut packets on the equalizer", trb_cuts,
                     cuts_on_eq));
    end
    if (stall_ready_fall < 0) begin
      fail("smp_ready never fell during the long stall");
    end
    $display("cycles %0d, whole packets %0d, cut packets on the equalizer %0d", cycle,
             whole_done, cuts_on_eq);
    $display("estimates %0d, aborted %0d, discards %0d, cuts %0d", est_starts, est_aborts,
             discards, cuts);
    $display("tail words %0d from the buffer, %0d zero", word_tails, zero_tails);
    $display("longest estimator wait for a grant %0d cycles", est_wait_max);
    $display("long stall: smp_ready fell %0d cycles in, after %0d words", 
             stall_ready_fall - stall_start, stall_accepts);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    wait (cycle >= TIME_LIMIT);
    $display("FAIL: time limit, %0d errors", errors);
    $finish;
  end

endmodule
