// Matched filters for the three principal PAM pulses, and the table cache.
// The filters run in transposed form: each slot takes the newest equalized
// pair j, finishes symbol j-3 with it and adds its terms to the partial sums
// of symbols j-2, j-1 and j, on six multipliers over the eight slot cycles.
// On cache_load the taps, the pseudo-symbols of u = 0 and 1, the trellis
// start and the loop gains are read out of u_table into shift registers,
// which then hold still.
module mf (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          slot_start,
  input  logic [2:0]    slot_cycle,
  input  logic          in_valid,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [39:0]   in_samples,
  input  logic          cache_load,
  output logic          cache_ready,
  input  logic          fw_req,
  input  logic          fw_write,
  input  logic [7:0]    fw_addr,
  input  logic [31:0]   fw_wdata,
  output logic          fw_ack,
  output logic [31:0]   fw_rdata,
  output logic          out_valid,
  output logic          out_first,
  output logic          out_last,
  output logic          out_parity,
  output logic [71:0]   out_y,
  output logic [1151:0] pseudo,
  output logic [5:0]    trellis_start,
  output logic [31:0]   loop_gains
);

  // cache load sequence
  logic       load_active;
  logic       load_clear;
  logic [7:0] load_addr;
  logic [7:0] next_addr;

  // Each pseudo-symbol block of 16 words is read only in its first eight,
  // the entries of u = 0 and 1, because bmp forms the others as conjugates.
  always_comb begin
    if (load_addr == 8'h2F) begin
      next_addr = 8'h40;
    end else if (load_addr == 8'h97) begin
      next_addr = 8'hC0;
    end else if (load_addr[7:6] != 2'b00 && load_addr[3:0] == 4'h7) begin
      next_addr = {load_addr[7:4] + 4'd1, 4'h0};
    end else begin
      next_addr = load_addr + 8'd1;
    end
  end

  // load_clear is the inverse of load_active from the first clock edge after
  // a reset on, but is cleared by the reset, so that the memory's write
  // enable has no term that a reset raises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_clear  <= 1'b0;
      load_addr   <= 8'd0;
    end else if (cache_load) begin
      load_active <= 1'b1;
      load_clear  <= 1'b0;
      load_addr   <= 8'd0;
    end else if (load_active) begin
      load_active <= load_addr != 8'hC1;
      load_clear  <= load_addr == 8'hC1;
      load_addr   <= next_addr;
    end else begin
      load_clear  <= 1'b1;
    end
  end

  // table memory
  logic        table_cs;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;
  logic        fw_waiting;
  logic        fw_serve;

  // A firmware request that meets the cache load waits for its end. The
  // register block holds the request's payload until fw_ack.
  assign fw_serve = (fw_req | fw_waiting) & load_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_waiting <= 1'b0;
    end else begin
      fw_waiting <= (fw_req | fw_waiting) & ~load_clear;
    end
  end

  assign table_cs = load_active | fw_serve;
  assign table_we = fw_serve & fw_write;
  assign table_addr = load_active ? load_addr : fw_addr;

  sram_256x32 u_table (
    .clk   (clk),
    .cs    (table_cs),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (fw_wdata),
    .rdata (table_rdata)
  );

  // Read data comes two cycles after the address, so the fetch kind and the
  // firmware acknowledge travel through two flops.
  logic [1:0] fetch_taps;
  logic [1:0] fetch_pseudo;
  logic [1:0] fetch_misc;
  logic [1:0] fetch_done;
  logic       fw_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_taps   <= 2'b00;
      fetch_pseudo <= 2'b00;
      fetch_misc   <= 2'b00;
      fetch_done   <= 2'b00;
      fw_pending   <= 1'b0;
      fw_ack       <= 1'b0;
    end else begin
      fetch_taps   <= {fetch_taps[0], load_active && load_addr[7:6] == 2'b00};
      fetch_pseudo <= {fetch_pseudo[0], load_active && (load_addr[7:6] == 2'b01 || load_addr[7:6] == 2'b10)};
      fetch_misc   <= {fetch_misc[0], load_active && load_addr[7:6] == 2'b11};
      fetch_done   <= {fetch_done[0], load_active && load_addr == 8'hC1};
      fw_pending   <= fw_serve;
      fw_ack       <= fw_pending;
    end
  end

  assign fw_rdata = table_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_ready <= 1'b0;
    end else if (cache_load) begin
      cache_ready <= 1'b0;
    end else if (fetch_done[1]) begin
      cache_ready <= 1'b1;
    end
  end

  // cache shift registers, entry 0 loaded first
  logic              taps_clk;
  logic              pseudo_clk;
  logic              misc_clk;
  logic signed [9:0] taps [48];
  logic [23:0]       pseudo_entry [48];

  clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (fetch_taps[1]),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  clock_gate u_pseudo_gate (
    .clk         (clk),
    .enable      (fetch_pseudo[1]),
    .test_enable (scan_en),
    .gated_clk   (pseudo_clk)
  );

  clock_gate u_misc_gate (
    .clk         (clk),
    .enable      (fetch_misc[1]),
    .test_enable (scan_en),
    .gated_clk   (misc_clk)
  );

  always_ff @(posedge taps_clk) begin
    for (int e = 0; e < 47; e++) begin
      taps[e] <= taps[e + 1];
    end
    taps[47] <= table_rdata[9:0];
  end

  always_ff @(posedge pseudo_clk) begin
    for (int e = 0; e < 47; e++) begin
      pseudo_entry[e] <= pseudo_entry[e + 1];
    end
    pseudo_entry[47] <= {table_rdata[27:16], table_rdata[11:0]};
  end

  // word 0xC0 passes through loop_gains on its way to trellis_start
  always_ff @(posedge misc_clk) begin
    trellis_start <= loop_gains[5:0];
    loop_gains    <= table_rdata;
  end

  for (genvar e = 0; e < 48; e++) begin : pseudo_out
    assign pseudo[24 * e +: 24] = pseudo_entry[e];
  end

  // pair taken at slot start
  logic        pending;
  logic        take;
  logic        copy_clk;
  logic [39:0] copy_samples;
  logic        copy_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (in_valid) begin
      pending <= 1'b1;
    end else if (slot_start) begin
      pending <= 1'b0;
    end
  end

  assign take = slot_start & pending;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_samples <= in_samples;
  end

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_last <= 1'b0;
    end else begin
      copy_last <= in_last;
    end
  end

  // pair parity and fill, pair 64 is even
  logic       pair_odd;
  logic [1:0] fill;
  logic       symbol_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_odd     <= 1'b0;
      fill         <= 2'd0;
      symbol_first <= 1'b0;
    end else if (take) begin
      pair_odd     <= ~in_first & ~pair_odd;
      fill         <= in_first ? 2'd0 : fill + {1'b0, fill != 2'd3};
      symbol_first <= ~in_first & (fill == 2'd2);
    end
  end

  // product steps follow slot_cycle; step s uses tap {~s[2], ~s[1], s[0]}
  logic              running;
  logic              step_valid;
  logic              current_odd;
  logic              tap_parity;
  logic [2:0]        tap_index;
  logic [19:0]       early_sample;
  logic [19:0]       step_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (slot_start) begin
      running <= pending;
    end else if (slot_cycle == 3'd7) begin
      running <= 1'b0;
    end
  end

  // The copy is written at the end of the slot start cycle, so step 0
  // reads the pair and its first flag straight from the equalizer.
  assign step_valid = slot_start ? pending : running;
  assign current_odd = slot_start ? ~in_first & ~pair_odd : pair_odd;
  assign tap_parity = current_odd ^ ~slot_cycle[1];
  assign tap_index = {~slot_cycle[2], ~slot_cycle[1], slot_cycle[0]};
  assign early_sample = slot_start ? in_samples[19:0] : copy_samples[19:0];
  assign step_sample = slot_cycle[0] ? copy_samples[39:20] : early_sample;

  // operands are registered, so the products sit alone between flops
  logic [19:0] operand_sample;

  always_ff @(posedge clk) begin
    operand_sample <= step_sample;
  end

  // tags beside the operands and the products
  logic       operand_valid;
  logic [2:0] operand_step;
  logic       acc_valid;
  logic [2:0] acc_step;
  logic       emit;
  logic       emit_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_step  <= 3'd0;
      acc_valid     <= 1'b0;
      acc_step      <= 3'd0;
    end else begin
      operand_valid <= step_valid;
      operand_step  <= slot_cycle;
      acc_valid     <= operand_valid;
      acc_step      <= operand_step;
    end
  end

  assign emit = acc_valid && acc_step == 3'd1 && fill == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_late <= 1'b0;
    end else begin
      emit_late <= emit;
    end
  end

  // Carry-save adder, one full adder a bit
  function automatic logic [45:0] compress(input logic [22:0] a, input logic [22:0] b,
                                           input logic [22:0] d);
    logic [22:0] sum;
    logic [22:0] carry;
    sum   = a ^ b ^ d;
    carry = (a & b) | (a & d) | (b & d);
    compress = {carry[21:0], 1'b0, sum};
  endfunction

  // 12-bit adder with carry in and out, in carry-select parts of 4 bits
  function automatic logic [12:0] add_select(input logic [11:0] a, input logic [11:0] b,
                                             input logic carry_in);
    logic [4:0] part_zero;
    logic [4:0] part_one;
    logic [4:0] part;
    logic       carry;
    carry = carry_in;
    for (int n = 0; n < 3; n++) begin
      part_zero = {1'b0, a[4 * n +: 4]} + {1'b0, b[4 * n +: 4]};
      part_one  = {1'b0, a[4 * n +: 4]} + {1'b0, b[4 * n +: 4]} + 5'd1;
      part      = carry ? part_one : part_zero;
      add_select[4 * n +: 4] = part[3:0];
      carry     = part[4];
    end
    add_select[12] = carry;
  endfunction

  // six lanes, lane 2k for I and 2k+1 for Q of pulse k
  for (genvar k = 0; k < 3; k++) begin : pulse
    logic signed [9:0] lane_taps [16];
    logic signed [9:0] tap_next;
    logic [4:0]        digit_one;
    logic [4:0]        digit_two;
    logic [4:0]        digit_negative;

    for (genvar p = 0; p < 2; p++) begin : parity
      for (genvar t = 0; t < 8; t++) begin : tap
        assign lane_taps[8 * p + t] = taps[24 * p + 8 * k + t];
      end
    end

    assign tap_next = lane_taps[{tap_parity, tap_index}];

    // radix-4 Booth digits of the tap, digit i from tap bits 2i+1, 2i, 2i-1
    for (genvar i = 0; i < 5; i++) begin : digit
      logic high;
      logic middle;
      logic low;

      assign high   = tap_next[2 * i + 1];
      assign middle = tap_next[2 * i];

      if (i == 0) begin : g_first
        assign low = 1'b0;
      end else begin : g_other
        assign low = tap_next[2 * i - 1];
      end

      always_ff @(posedge clk) begin
        digit_one[i]      <= middle ^ low;
        digit_two[i]      <= (high & ~middle & ~low) | (~high & middle & low);
        digit_negative[i] <= high;
      end
    end

    for (genvar c = 0; c < 2; c++) begin : part
      logic signed [9:0]  sample;
      logic [22:0]        multiple_one;
      logic [22:0]        multiple_two;
      logic [22:0]        rows [6];
      logic [45:0]        level_a;
      logic [45:0]        level_b;
      logic [45:0]        level_c;
      logic [45:0]        level_d;
      logic [22:0]        product_sum;
      logic [22:0]        product_carry;
      logic [10:0]        partial_two_low;
      logic [11:0]        partial_two_high;
      logic               partial_two_carry;
      logic [10:0]        partial_four_low;
      logic [11:0]        partial_four_high;
      logic               partial_four_carry;
      logic [10:0]        partial_six_low;
      logic [11:0]        partial_six_high;
      logic               partial_six_carry;
      logic [10:0]        pick_low;
      logic [11:0]        pick_high;
      logic               pick_carry;
      logic [10:0]        base_low;
      logic [11:0]        base_high;
      logic [45:0]        acc_vectors;
      logic [12:0]        acc_next_low;
      logic [12:0]        acc_next_high;
      logic [12:0]        total_next_low;
      logic [12:0]        total_next_high;
      logic [10:0]        acc_low;
      logic [11:0]        acc_high;
      logic               acc_carry;
      logic [45:0]        total_vectors;
      logic [10:0]        total_low;
      logic [11:0]        total_high;
      logic               total_carry;
      logic [2:0]         finished_low;
      logic [11:0]        finished_high;
      logic               finished_carry;
      logic signed [14:0] scaled;
      logic signed [11:0] rounded;
      logic signed [11:0] filtered;

      assign sample = operand_sample[10 * c +: 10];

      // Products are kept as two carry-save vectors, so that their
      // carry propagation merges into the additions of the next cycles.
      // Every sum is taken modulo 2^23, which is exact, because no sum of
      // up to eight products ever leaves the 23-bit range.
      assign multiple_one = 23'(sample);
      assign multiple_two = 23'(sample) << 1;

      // Each negative digit adds its one into a free low bit of the next row.
      for (genvar i = 0; i < 5; i++) begin : row
        logic [22:0] selected;
        logic [22:0] shifted;

        always_comb begin
          if (digit_one[i]) begin
            selected = multiple_one;
          end else if (digit_two[i]) begin
            selected = multiple_two;
          end else begin
            selected = 23'd0;
          end
        end

        assign shifted = (selected ^ {23{digit_negative[i]}}) << (2 * i);

        if (i == 0) begin : g_first
          assign rows[i] = shifted;
        end else begin : g_other
          assign rows[i] = shifted | (23'(digit_negative[i - 1]) << (2 * i - 2));
        end
      end

      assign rows[5] = 23'(digit_negative[4]) << 8;

      assign level_a = compress(rows[0], rows[1], rows[2]);
      assign level_b = compress(rows[3], rows[4], rows[5]);
      assign level_c = compress(level_a[22:0], level_a[45:23], level_b[22:0]);
      assign level_d = compress(level_c[22:0], level_c[45:23], level_b[45:23]);

      always_ff @(posedge clk) begin
        product_sum   <= level_d[22:0];
        product_carry <= level_d[45:23];
      end

      // Sums are held in two parts, bits 10:0 and 22:11, with the carry out
      // of the low part kept apart, so that no addition is wider than 12
      // bits.
      // The base is picked beside the product, a cycle ahead of its
      // addition, to keep the select fanout out of the adder's cycle, and
      // takes in the held carry of the partial sum.
      // partial_two starts at 128, the rounding half of the output shift.
      always_comb begin
        case (operand_step[2:1])
          2'd0: begin
            pick_low   = partial_six_low;
            pick_high  = partial_six_high;
            pick_carry = partial_six_carry;
          end
          2'd1: begin
            pick_low   = partial_four_low;
            pick_high  = partial_four_high;
            pick_carry = partial_four_carry;
          end
          2'd2: begin
            pick_low   = partial_two_low;
            pick_high  = partial_two_high;
            pick_carry = partial_two_carry;
          end
          default: begin
            pick_low   = 11'd128;
            pick_high  = 12'd0;
            pick_carry = 1'b0;
          end
        endcase
      end

      always_ff @(posedge clk) begin
        base_low  <= pick_low;
        base_high <= pick_high + 12'(pick_carry);
      end

      assign acc_vectors = compress({base_high, base_low}, product_sum, product_carry);

      assign acc_next_low  = add_select({1'b0, acc_vectors[10:0]}, {1'b0, acc_vectors[33:23]}, 1'b0);
      assign acc_next_high = add_select(acc_vectors[22:11], acc_vectors[45:34], 1'b0);

      always_ff @(posedge clk) begin
        {acc_carry, acc_low} <= acc_next_low[11:0];
        acc_high             <= acc_next_high[11:0];
      end

      assign total_vectors = compress({acc_high, acc_low}, product_sum, product_carry);
      assign total_next_low  = add_select({1'b0, total_vectors[10:0]}, {1'b0, total_vectors[33:23]}, 1'b0);
      assign total_next_high = add_select(total_vectors[22:11], total_vectors[45:34], acc_carry);

      assign {total_carry, total_low} = total_next_low[11:0];
      assign total_high               = total_next_high[11:0];

      always_ff @(posedge clk) begin
        if (acc_valid && acc_step[0]) begin
          case (acc_step[2:1])
            2'd1: begin
              partial_six_low   <= total_low;
              partial_six_high  <= total_high;
              partial_six_carry <= total_carry;
            end
            2'd2: begin
              partial_four_low   <= total_low;
              partial_four_high  <= total_high;
              partial_four_carry <= total_carry;
            end
            2'd3: begin
              partial_two_low   <= total_low;
              partial_two_high  <= total_high;
              partial_two_carry <= total_carry;
            end
            default: ;
          endcase
        end
      end

      // The finished sum is registered before its carry is resolved and it
      // is rounded and saturated.
      always_ff @(posedge clk) begin
        if (emit) begin
          finished_low   <= total_low[10:8];
          finished_high  <= total_high;
          finished_carry <= total_carry;
        end
      end

      assign scaled = {finished_high + 12'(finished_carry), finished_low};

      always_comb begin
        if (!scaled[14] && |scaled[13:11]) begin
          rounded = 12'sd2047;
        end else if (scaled[14] && !(&scaled[13:11])) begin
          rounded = -12'sd2048;
        end else begin
          rounded = scaled[11:0];
        end
      end

      always_ff @(posedge clk) begin
        if (emit_late) begin
          filtered <= rounded;
        end
      end

      assign out_y[12 * (2 * k + c) +: 12] = filtered;
    end
  end

  // output flags, held with out_y
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      out_parity <= 1'b0;
    end else begin
      out_valid <= emit_late;
      if (emit_late) begin
        out_first  <= symbol_first;
        out_last   <= copy_last;
        out_parity <= ~pair_odd;
      end
    end
  end

  // stream and table port rules
  no_pair_at_start: assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && slot_start));
  pair_per_slot: assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> !pending);
  one_firmware_request: assert property (@(posedge clk) disable iff (!rst_n) fw_req |-> !fw_waiting);

endmodule
