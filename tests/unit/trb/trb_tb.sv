// trb testbench: slot items from make_vectors.py, decisions and the bytes of
// dout behind it against the model.
module trb_tb;

  localparam int MAX_ITEMS = 32768;
  localparam int PACKETS = 8;
  localparam int DECISIONS = 3072;
  localparam int PIPE_DEPTH = 4;
  localparam int TIMEOUT = 2000000;

  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_STEP = 2'd1;
  localparam logic [1:0] KIND_CUT = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  localparam logic [1:0] PACKET_FULL = 2'd0;
  localparam logic [1:0] PACKET_CUT = 2'd1;
  localparam logic [1:0] PACKET_MERGED = 2'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [31:0] in_word;
  logic [3:0]  in_best;
  logic        cut;
  logic        step_ready;
  logic        idle;
  logic        dec_valid;
  logic        dec_ready;
  logic [1:0]  dec_symbol;
  logic        dec_first;
  logic        dec_last;
  logic        dec_cut;

  trb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_word    (in_word),
    .in_best    (in_best),
    .cut        (cut),
    .step_ready (step_ready),
    .idle       (idle),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_symbol (dec_symbol),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_cut    (dec_cut)
  );

  logic       port_valid;
  logic       port_ready;
  logic [7:0] port_data;
  logic       port_sop;
  logic       port_eop;
  logic       port_err;
  logic       port_idle;
  logic       port_room;
  logic       port_done;

  dout u_dout (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (dec_valid),
    .in_ready  (dec_ready),
    .in_symbol (dec_symbol),
    .in_first  (dec_first),
    .in_last   (dec_last),
    .in_cut    (dec_cut),
    .dec_valid (port_valid),
    .dec_ready (port_ready),
    .dec_data  (port_data),
    .dec_sop   (port_sop),
    .dec_eop   (port_eop),
    .dec_err   (port_err),
    .idle      (port_idle),
    .room      (port_room),
    .pkt_done  (port_done)
  );

  // vectors
  logic [59:0] items [MAX_ITEMS];
  logic [1:0]  expected [PACKETS * DECISIONS];
  logic [1:0]  packets [PACKETS];
  string       directory;
  bit          ignore_ready;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    ignore_ready = $test$plusargs("ignore_ready");
    $readmemh({directory, "/items.hex"}, items);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/packets.hex"}, packets);
  end

  // sequencer and datapath: one item a slot, delivered PIPE_DEPTH slots
  // later in the last cycle of a slot, so the step of the running slot is
  // not yet counted when the next slot is decided
  int          item_index = 0;
  logic [59:0] pipe [PIPE_DEPTH];
  logic [2:0]  slot_cycle = 3'd0;
  logic        in_slot = 1'b0;
  logic        source_done = 1'b0;
  logic        steady = 1'b0;
  int          stall_until = 0;
  int          cycle = 0;
  int          wait_steady = 0;
  int          wait_total = 0;
  int          last_step_cycle = 0;

  initial begin
    for (int i = 0; i < PIPE_DEPTH; i++) begin
      pipe[i] = '0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_valid <= 1'b0;
    cut <= 1'b0;
    if (rst_n) begin
      if (in_slot && slot_cycle == 3'd6) begin
        logic [59:0] leaving;
        leaving = pipe[PIPE_DEPTH - 1];
        if (leaving[39:38] == KIND_STEP) begin
          in_valid <= 1'b1;
          in_first <= leaving[37];
          in_last  <= leaving[36];
          in_best  <= leaving[35:32];
          in_word  <= leaving[31:0];
          if (leaving[36]) begin
            last_step_cycle <= cycle + 1;
          end
          if (leaving[55:40] != 16'd0) begin
            stall_until <= cycle + 1 + int'(leaving[55:40]);
          end
        end
        if (leaving[39:38] == KIND_CUT) begin
          cut <= 1'b1;
        end
        if (leaving[39:38] == KIND_END) begin
          source_done <= 1'b1;
        end
      end

      if (in_slot && slot_cycle != 3'd7) begin
        slot_cycle <= slot_cycle + 3'd1;
      end else if (!source_done) begin
        if (step_ready || ignore_ready) begin
          in_slot <= 1'b1;
          slot_cycle <= 3'd0;
          for (int i = PIPE_DEPTH - 1; i > 0; i--) begin
            pipe[i] <= pipe[i - 1];
          end
          pipe[0] <= items[item_index];
          steady <= items[item_index][56];
          if (items[item_index][39:38] != KIND_END) begin
            item_index <= item_index + 1;
          end
        end else begin
          in_slot <= 1'b0;
          wait_total <= wait_total + 1;
          if (steady) begin
            wait_steady <= wait_steady + 1;
          end
        end
      end else begin
        in_slot <= 1'b0;
      end
    end
  end

  // decision port sink
  always @(posedge clk) begin
    if (steady) begin
      port_ready <= 1'b1;
    end else if (cycle < stall_until) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ($urandom_range(3) != 0);
    end
  end

  // port checker: whole packets exactly, a cut packet as a prefix of its
  // bytes closed by an error byte when the prefix is not empty
  int port_packet = 0;
  int port_byte = 0;
  int port_bytes = 0;
  int port_closings = 0;
  int port_done_count = 0;

  bit released_none [PACKETS];

  task automatic close_port_packet();
    port_packet = port_packet + 1;
    port_byte = 0;
  endtask

  // skip the packets that can leave nothing on the port
  task automatic skip_port_packets();
    while (port_packet < PACKETS && port_byte == 0
           && (packets[port_packet] == PACKET_MERGED || released_none[port_packet])) begin
      port_packet = port_packet + 1;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && port_done) begin
      port_done_count++;
    end
    if (rst_n && port_valid && port_ready) begin
      logic [10:0] model_byte;
      int          base;
      skip_port_packets();
      base = port_packet * DECISIONS + 4 * port_byte;
      model_byte = {1'b0, port_byte == DECISIONS / 4 - 1, port_byte == 0,
                    expected[base + 3], expected[base + 2], expected[base + 1], expected[base]};
      port_bytes++;
      if (port_packet >= PACKETS) begin
        $display("ERROR cycle %0d: port byte after the last packet", cycle);
        errors++;
      end else if (port_err) begin
        port_closings++;
        if (packets[port_packet] != PACKET_CUT || port_byte == 0 || port_data != 8'd0 || !port_eop || port_sop) begin
          $display("ERROR cycle %0d: closing byte in packet %0d after %0d bytes", cycle, port_packet, port_byte);
          errors++;
        end
        close_port_packet();
      end else begin
        if ({port_err, port_eop, port_sop, port_data} !== model_byte) begin
          $display("ERROR cycle %0d: packet %0d byte %0d is %03x, model %03x",
                   cycle, port_packet, port_byte, {port_err, port_eop, port_sop, port_data}, model_byte);
          errors++;
        end
        port_byte = port_byte + 1;
        if (port_byte == DECISIONS / 4) begin
          close_port_packet();
        end
      end
    end
  end

  // checker
  int packet = 0;
  int position = 0;
  int checked = 0;
  int errors = 0;
  int prefix [PACKETS];
  int flush_cycles = 0;
  logic held_offer = 1'b0;
  logic cut_seen = 1'b0;

  task automatic close_packet();
    packet = packet + 1;
    position = 0;
    while (packet < PACKETS && packets[packet] == PACKET_MERGED) begin
      prefix[packet] = 0;
      packet = packet + 1;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // an offer is withdrawn only by a cut
      if (held_offer && !dec_valid && !cut_seen) begin
        $display("ERROR cycle %0d: dec_valid fell without a transfer", cycle);
        errors++;
      end
      held_offer <= dec_valid && !dec_ready;
      cut_seen <= cut;

      if (dec_valid && idle) begin
        $display("ERROR cycle %0d: idle while a decision is offered", cycle);
        errors++;
      end

      if (dec_valid && dec_ready) begin
        if (dec_cut && position == 0) begin
          released_none[packet] = 1'b1;
        end
        if (packet >= PACKETS) begin
          $display("ERROR cycle %0d: transfer after the last packet", cycle);
          errors++;
        end else if (dec_cut) begin
          if (packets[packet] != PACKET_CUT) begin
            $display("ERROR cycle %0d: cut token in packet %0d, which was not cut", cycle, packet);
            errors++;
          end
          prefix[packet] = position;
          close_packet();
        end else begin
          if (dec_symbol !== expected[packet * DECISIONS + position]) begin
            if (errors < 10) begin
              $display("ERROR cycle %0d: packet %0d decision %0d is %0d, model %0d",
                       cycle, packet, position, dec_symbol, expected[packet * DECISIONS + position]);
            end
            errors++;
          end
          if (dec_first !== (position == 0) || dec_last !== (position == DECISIONS - 1)) begin
            $display("ERROR cycle %0d: packet %0d decision %0d has first %0d last %0d",
                     cycle, packet, position, dec_first, dec_last);
            errors++;
          end
          checked++;
          position = position + 1;
          if (position == DECISIONS) begin
            if (packets[packet] != PACKET_FULL) begin
              $display("ERROR cycle %0d: cut packet %0d completed", cycle, packet);
              errors++;
            end
            prefix[packet] = position;
            if (packet == PACKETS - 1) begin
              flush_cycles = cycle - last_step_cycle;
            end
            close_packet();
          end
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (source_done && packet >= PACKETS && port_packet >= PACKETS || cycle > TIMEOUT);
    repeat (20) @(posedge clk);
    if (packet < PACKETS) begin
      $display("ERROR: timeout in packet %0d at decision %0d", packet, position);
      errors++;
    end
    if (!idle || !port_idle) begin
      $display("ERROR: not idle at the end");
      errors++;
    end
    skip_port_packets();
    if (port_packet < PACKETS) begin
      $display("ERROR: port stopped in packet %0d at byte %0d", port_packet, port_byte);
      errors++;
    end
    if (port_done_count != 5) begin
      $display("ERROR: %0d pkt_done pulses for 5 whole packets", port_done_count);
      errors++;
    end
    if (wait_steady != 0) begin
      $display("ERROR: slots waited %0d cycles with the sink always ready", wait_steady);
      errors++;
    end
    for (int p = 0; p < PACKETS; p++) begin
      $display("packet %0d outcome %0d, %0d decisions released", p, packets[p], prefix[p]);
    end
    $display("decisions checked %0d, cycles waiting on step_ready %0d, with the sink always ready %0d",
             checked, wait_total, wait_steady);
    $display("cycles from the last step to the last decision of the last packet %0d", flush_cycles);
    $display("port bytes %0d, closing bytes %0d, pkt_done pulses %0d", port_bytes, port_closings, port_done_count);
    $display("cycles %0d", cycle);
    if (errors == 0) begin
      $display("PASS trb");
    end else begin
      $display("FAIL trb, %0d errors", errors);
    end
    $finish;
  end

endmodule
