// dout testbench: input transfers from make_vectors.py, port bytes and handshake rules.
module dout_tb;

  localparam int MAX_INPUTS = 32768;
  localparam int MAX_BYTES = 8192;
  localparam int TIMEOUT = 500000;
  localparam int RESET_CYCLES = 5;

  localparam logic [1:0] SINK_KEEP = 2'd0;
  localparam logic [1:0] SINK_RANDOM = 2'd1;
  localparam logic [1:0] SINK_READY = 2'd2;
  localparam logic [1:0] SINK_STALL = 2'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  logic       in_valid = 1'b0;
  logic       in_ready;
  logic [1:0] in_symbol = 2'd0;
  logic       in_first = 1'b0;
  logic       in_last = 1'b0;
  logic       in_cut = 1'b0;
  logic       dec_valid;
  logic       dec_ready = 1'b0;
  logic [7:0] dec_data;
  logic       dec_sop;
  logic       dec_eop;
  logic       dec_err;
  logic       idle;
  logic       room;
  logic       pkt_done;

  dout dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_symbol (in_symbol),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_cut    (in_cut),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_sop   (dec_sop),
    .dec_eop   (dec_eop),
    .dec_err   (dec_err),
    .idle      (idle),
    .room      (room),
    .pkt_done  (pkt_done)
  );

  // vectors
  logic [23:0] inputs [MAX_INPUTS];
  logic [11:0] expected [MAX_BYTES];
  logic [7:0]  full_packets [1];
  string       directory;
  int          expected_count;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    for (int i = 0; i < MAX_BYTES; i++) begin
      expected[i] = 12'hfff;
    end
    $readmemh({directory, "/inputs.hex"}, inputs);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/packets.hex"}, full_packets);
    expected_count = 0;
    while (expected_count < MAX_BYTES && expected[expected_count] != 12'hfff) begin
      expected_count++;
    end
  end

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sink
  logic [1:0] sink_mode = SINK_RANDOM;
  int         stall_until = 0;

  always @(posedge clk) begin
    if (cycle < stall_until) begin
      dec_ready <= 1'b0;
    end else if (sink_mode == SINK_READY) begin
      dec_ready <= 1'b1;
    end else begin
      dec_ready <= ($urandom_range(9) < 7);
    end
  end

  // source, which also applies the sink mode and the resets
  int   input_index = 0;
  bit   source_done = 1'b0;
  bit   reset_done = 1'b0;
  int   reset_left = 3;
  int   reset_cycles = 0;
  int   since_reset = 0;
  int   offers_in_reset = 0;

  task automatic present(input logic [23:0] word);
    in_valid  <= 1'b1;
    in_symbol <= word[1:0];
    in_last   <= word[2];
    in_first  <= word[3];
    in_cut    <= word[4];
    if (word[7:6] == SINK_STALL) begin
      stall_until <= cycle + 1 + int'(word[19:8]);
    end else if (word[7:6] != SINK_KEEP) begin
      sink_mode <= word[7:6];
    end
  endtask

  always @(posedge clk) begin
    logic [23:0] word;
    int          next_index;
    since_reset <= rst_n ? since_reset + 1 : 0;
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      if (reset_left == 1) begin
        rst_n <= 1'b1;
      end
    end else if (!source_done) begin
      next_index = input_index + ((in_valid && in_ready) ? 1 : 0);
      input_index <= next_index;
      if (!in_valid || in_ready) begin
        word = inputs[next_index];
        if (word[21]) begin
          source_done <= 1'b1;
          in_valid <= 1'b0;
        end else if (word[5] && (dec_valid || !idle)) begin
          in_valid <= 1'b0;
        end else if (word[20] && !reset_done) begin
          in_valid <= 1'b0;
          rst_n <= 1'b0;
          reset_done <= 1'b1;
          reset_left <= RESET_CYCLES;
        end else begin
          present(word);
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n && reset_done) begin
      reset_cycles++;
      if (dec_valid || in_ready) begin
        offers_in_reset++;
      end
    end
  end

  // port checker
  int   received = 0;
  int   position = 0;
  int   done_pulses = 0;
  int   closings = 0;
  logic held_valid = 1'b0;
  logic [10:0] held_byte;
  logic taken_done = 1'b0;
  int   longest_stall = 0;
  int   stall_length = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      taken_done <= 1'b0;
    end else begin
      // valid and data stay until taken
      if (held_valid && (!dec_valid || {dec_err, dec_eop, dec_sop, dec_data} !== held_byte)) begin
        $display("ERROR cycle %0d: offered byte changed before it was taken", cycle);
        errors++;
      end
      held_valid <= dec_valid && !dec_ready;
      held_byte  <= {dec_err, dec_eop, dec_sop, dec_data};
      stall_length = (dec_valid && !dec_ready) ? stall_length + 1 : 0;
      if (stall_length > longest_stall) begin
        longest_stall = stall_length;
      end

      if (pkt_done !== taken_done) begin
        $display("ERROR cycle %0d: pkt_done is %0d", cycle, pkt_done);
        errors++;
      end
      taken_done <= dec_valid && dec_ready && dec_eop && !dec_err;
      if (pkt_done) begin
        done_pulses++;
      end

      if (dec_valid && idle) begin
        $display("ERROR cycle %0d: idle with a byte offered", cycle);
        errors++;
      end
      if (!room) begin
        $display("ERROR cycle %0d: room low", cycle);
        errors++;
      end
      if (!in_ready && !dec_valid && since_reset > 1) begin
        $display("ERROR cycle %0d: not ready with nothing offered", cycle);
        errors++;
      end

      // queue state at each cut, for the record
      if (in_valid && in_ready && in_cut) begin
        $display("cycle %0d: cut with %0d bytes queued, %0d of them of the open packet, port %0s",
                 cycle, dut.count, dut.newest, (dec_valid && !dec_ready) ? "stalled" : "moving");
      end

      if (dec_valid && dec_ready) begin
        logic [10:0] byte_now;
        byte_now = {dec_err, dec_eop, dec_sop, dec_data};
        received++;
        if (dec_err) begin
          closings++;
        end
        while (position < expected_count && expected[position][11] && expected[position][10:0] !== byte_now) begin
          position++;
        end
        if (position >= expected_count) begin
          $display("ERROR cycle %0d: byte %03x beyond the expected stream", cycle, byte_now);
          errors++;
        end else if (expected[position][10:0] !== byte_now) begin
          if (errors < 10) begin
            $display("ERROR cycle %0d: byte %0d is %03x, expected %03x", cycle, position, byte_now, expected[position][10:0]);
          end
          errors++;
          position++;
        end else begin
          position++;
        end
      end
    end
  end

  initial begin
    wait (source_done || cycle > TIMEOUT);
    repeat (200) @(posedge clk);
    while (position < expected_count && expected[position][11]) begin
      position++;
    end
    if (!source_done || position != expected_count) begin
      $display("ERROR: stopped at expected byte %0d of %0d", position, expected_count);
      errors++;
    end
    if (!idle || dec_valid) begin
      $display("ERROR: not idle at the end");
      errors++;
    end
    if (offers_in_reset != 0) begin
      $display("ERROR: dec_valid or in_ready high in %0d reset cycles", offers_in_reset);
      errors++;
    end
    if (done_pulses != int'(full_packets[0])) begin
      $display("ERROR: %0d pkt_done pulses for %0d whole packets", done_pulses, full_packets[0]);
      errors++;
    end
    $display("bytes received %0d, closing bytes %0d, pkt_done pulses %0d, longest stall %0d cycles, reset cycles checked %0d",
             received, closings, done_pulses, longest_stall, reset_cycles);
    $display("cycles %0d", cycle);
    if (errors == 0) begin
      $display("PASS dout");
    end else begin
      $display("FAIL dout, %0d errors", errors);
    end
    $finish;
  end

endmodule
