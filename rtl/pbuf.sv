// Sample input and packet buffer. Accepted words are framed into packets and
// written to a 1,024-word circular buffer over two banks (bank = address bit
// 9). Three packet records point into it: the open packet still waiting for
// its preamble, the estimator's packet and the equalizer's packet. The
// equalizer gets one word a slot, the estimator its preamble words in the
// cycles that the write and the equalizer leave free.
module pbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_sop,
  input  logic [31:0] smp_data,
  input  logic        run,

  input  logic        slot_read,
  input  logic        read_start,
  output logic        read_active,
  output logic        read_ready,
  output logic        frame_preamble,
  output logic        frame_cut,
  output logic        cut_read,
  output logic        cut_est,
  output logic        evt_discard,
  output logic        empty,

  output logic        eq_valid,
  output logic        eq_first,
  output logic        eq_last,
  output logic [31:0] eq_word,

  input  logic        rd_req,
  input  logic [5:0]  rd_word,
  output logic        rd_grant,
  output logic        rd_valid,
  output logic [31:0] rd_data
);

  localparam int PACKET_WORDS  = 3168;
  localparam int PREAMBLE_LAST = 63;
  localparam int FIRST_READ    = 62;
  localparam int LAST_READ     = 3183;
  localparam int BUFFER_WORDS  = 1024;

  // Positions are 11 bits, the 10-bit buffer address and a lap bit, so that a
  // full buffer (1,024 words held) differs from an empty one.
  typedef logic [10:0] position_t;

  // input register
  logic        in_fresh;
  logic        in_wait;
  logic        in_sop;
  logic [31:0] in_data;
  logic        accept;
  logic        input_gclk;

  assign accept = smp_valid & smp_ready;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    in_data <= smp_data;
    in_sop  <= smp_sop;
  end

  // framing
  logic        packet_open;
  logic        open_record;
  logic [11:0] open_count;
  position_t   open_base;
  position_t   write_position;
  logic        framed;
  logic        frame_sop;
  logic        write_request;
  logic        write_now;
  logic        open_closing;

  assign frame_sop      = in_fresh & run & in_sop;
  assign framed         = in_fresh & run & (in_sop | packet_open);
  assign evt_discard    = in_fresh & ~framed;
  assign frame_cut      = (frame_sop | ~run) & packet_open;
  assign frame_preamble = framed & ~in_sop & (open_count == 12'(PREAMBLE_LAST));
  assign open_closing   = framed & ~in_sop & (open_count == 12'(PACKET_WORDS - 1));
  assign write_request  = framed | in_wait;

  // packet records
  logic        est_record;
  logic        est_open;
  position_t   est_base;
  logic        read_record;
  logic        read_open;
  logic        tail_zero;
  position_t   read_position;
  logic [11:0] read_index;

  assign cut_est = frame_cut & est_open;
  assign cut_read = frame_cut & read_open;

  // equalizer read
  logic read_tail;
  logic read_written;
  logic quiet_expired;
  logic read_zero;
  logic read_issue;
  logic eq_bank;

  assign read_tail      = read_index >= 12'(PACKET_WORDS);
  assign read_written   = read_position != write_position;
  assign read_active = read_record;
  assign read_ready  = read_record & (tail_zero | read_written | (read_tail & quiet_expired));
  assign read_zero   = tail_zero | (read_tail & ~read_written);
  assign read_issue  = slot_read & read_record & ~read_zero;
  assign eq_bank     = read_position[9];

  // bank arbitration: equalizer, then write, then estimator
  logic [9:0] est_address;
  logic       write_bank;
  logic       est_bank;

  assign write_bank   = write_position[9];
  assign write_now    = write_request & ~(read_issue & (eq_bank == write_bank));
  assign est_address  = est_base[9:0] + 10'(rd_word);
  assign est_bank     = est_address[9];
  assign rd_grant     = rd_req & est_record
                      & ~(read_issue & (eq_bank == est_bank))
                      & ~(write_now & (write_bank == est_bank));

  // banks
  logic [1:0]  bank_cs;
  logic [1:0]  bank_we;
  logic [8:0]  bank_addr [2];
  logic [31:0] bank_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic eq_here;
    logic write_here;
    logic est_here;

    assign eq_here    = read_issue & (eq_bank == 1'(bank));
    assign write_here = write_now & (write_bank == 1'(bank));
    assign est_here   = rd_grant & (est_bank == 1'(bank));

    assign bank_cs[bank] = eq_here | write_here | est_here;
    assign bank_we[bank] = write_here;

    assign bank_addr[bank] = eq_here ? read_position[8:0]
                           : write_here ? write_position[8:0]
                           : est_address[8:0];
  end

  sram_512x32 u_bank0 (
    .clk   (clk),
    .cs    (bank_cs[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (in_data),
    .rdata (bank_rdata[0])
  );

  sram_512x32 u_bank1 (
    .clk   (clk),
    .cs    (bank_cs[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (in_data),
    .rdata (bank_rdata[1])
  );

  // distance of each record from the write position
  position_t held_read;
  position_t held_est;
  position_t held_open;
  logic      near_full;

  assign held_read  = (read_record & ~tail_zero) ? write_position - read_position : '0;
  assign held_est   = est_record ? write_position - est_base : '0;
  assign held_open  = open_record ? write_position - open_base : '0;
  assign empty      = ~read_record & ~est_record & ~open_record & ~packet_open;

  // One word may sit in the input register when ready is decided, and the
  // next one is written a cycle or two later, so ready needs two free words.
  assign near_full = (held_read >= position_t'(BUFFER_WORDS - 1))
                   | (held_est >= position_t'(BUFFER_WORDS - 1))
                   | (held_open >= position_t'(BUFFER_WORDS - 1));

  // input control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      in_fresh  <= 1'b0;
      in_wait   <= 1'b0;
    end else begin
      smp_ready <= ~accept & ~near_full;
      in_fresh  <= accept;
      in_wait   <= write_request & ~write_now;
    end
  end

  // write packet
  logic [11:0] quiet;

  assign quiet_expired = &quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
      packet_open    <= 1'b0;
      open_record    <= 1'b0;
      open_count     <= '0;
      open_base      <= '0;
      quiet          <= '0;
    end else begin
      if (write_now) begin
        write_position <= write_position + 1'b1;
      end

      if (frame_sop) begin
        packet_open <= 1'b1;
        open_record <= 1'b1;
        open_count  <= 12'd1;
        open_base   <= write_position;
      end else if (framed) begin
        open_count <= open_count + 1'b1;
        if (open_closing) begin
          packet_open <= 1'b0;
        end
        if (frame_preamble) begin
          open_record <= 1'b0;
        end
      end else if (frame_cut) begin
        packet_open <= 1'b0;
        open_record <= 1'b0;
      end

      if (framed) begin
        quiet <= '0;
      end else if (!quiet_expired) begin
        quiet <= quiet + 1'b1;
      end
    end
  end

  // estimator packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_record <= 1'b0;
      est_open   <= 1'b0;
      est_base   <= '0;
    end else begin
      if (frame_preamble) begin
        est_record <= 1'b1;
        est_open   <= 1'b1;
        est_base   <= open_base;
      end else if (read_start | cut_est) begin
        est_record <= 1'b0;
        est_open   <= 1'b0;
      end else if (open_closing) begin
        est_open <= 1'b0;
      end
    end
  end

  // equalizer packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_record   <= 1'b0;
      read_open     <= 1'b0;
      tail_zero     <= 1'b0;
      read_position <= '0;
      read_index    <= '0;
    end else begin
      if (read_start) begin
        read_record   <= est_record;
        read_open     <= est_open & ~open_closing;
        tail_zero     <= 1'b0;
        read_position <= est_base + position_t'(FIRST_READ);
        read_index    <= 12'(FIRST_READ);
      end else if (cut_read) begin
        read_record <= 1'b0;
        read_open   <= 1'b0;
      end else begin
        if (open_closing) begin
          read_open <= 1'b0;
        end
        if (slot_read & read_record) begin
          read_position <= read_position + 1'b1;
          read_index    <= read_index + 1'b1;
          if (read_zero) begin
            tail_zero <= 1'b1;
          end
          if (read_index == 12'(LAST_READ)) begin
            read_record <= 1'b0;
          end
        end
      end
    end
  end

  // equalizer word delivery, two cycles after the read
  logic [1:0] eq_pending;
  logic [1:0] eq_pending_zero;
  logic [1:0] eq_pending_bank;
  logic [1:0] eq_pending_first;
  logic [1:0] eq_pending_last;
  logic       eq_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_pending <= '0;
      eq_valid   <= 1'b0;
    end else begin
      eq_pending <= {eq_pending[0], slot_read & read_record};
      eq_valid   <= eq_pending[1];
    end
  end

  always_ff @(posedge clk) begin
    eq_pending_zero  <= {eq_pending_zero[0], read_zero};
    eq_pending_bank  <= {eq_pending_bank[0], eq_bank};
    eq_pending_first <= {eq_pending_first[0], read_index == 12'(FIRST_READ)};
    eq_pending_last  <= {eq_pending_last[0], read_index == 12'(LAST_READ)};
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (eq_pending[1]),
    .test_enable (scan_en),
    .gated_clk   (eq_gclk)
  );

  always_ff @(posedge eq_gclk) begin
    eq_first <= eq_pending_first[1];
    eq_last  <= eq_pending_last[1];
    if (eq_pending_zero[1]) begin
      eq_word <= '0;
    end else begin
      eq_word <= bank_rdata[eq_pending_bank[1]];
    end
  end

  // estimator data, exactly two cycles after the grant
  logic [1:0] est_pending;
  logic [1:0] est_pending_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_pending <= '0;
    end else begin
      est_pending <= {est_pending[0], rd_grant};
    end
  end

  always_ff @(posedge clk) begin
    est_pending_bank <= {est_pending_bank[0], est_bank};
  end

  assign rd_valid = est_pending[1];
  assign rd_data  = bank_rdata[est_pending_bank[1]];

  // A word is never written over one still needed, a read never finds an
  // unwritten word, and the input register is never overrun.
  assert property (@(posedge clk) disable iff (!rst_n)
    write_now |-> (held_read < position_t'(BUFFER_WORDS))
                  && (held_est < position_t'(BUFFER_WORDS))
                  && (held_open < position_t'(BUFFER_WORDS)));
  assert property (@(posedge clk) disable iff (!rst_n)
    read_issue |-> (held_read != '0) && (held_read <= position_t'(BUFFER_WORDS)));
  assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> !(write_request && !write_now));
  assert property (@(posedge clk) disable iff (!rst_n)
    frame_preamble |-> !est_record);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_start && (frame_cut || !est_record)));

endmodule
