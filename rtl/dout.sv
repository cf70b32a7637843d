// Decision output: packs four symbols a byte into a 4-byte FIFO whose head
// drives the port. A cut token removes the open packet's bytes that have not
// been offered, and closes the packet with an error byte if one was.
module dout (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [1:0] in_symbol,
  input  logic       in_first,
  input  logic       in_last,
  input  logic       in_cut,
  output logic       dec_valid,
  input  logic       dec_ready,
  output logic [7:0] dec_data,
  output logic       dec_sop,
  output logic       dec_eop,
  output logic       dec_err,
  output logic       idle,
  output logic       room,
  output logic       pkt_done
);

  localparam int DEPTH = 4;

  // packer
  logic [1:0] fill;
  logic [5:0] held;
  logic       held_first;
  logic       packet_open;
  logic       symbol_ready;

  // FIFO, entry 0 is the head
  logic [7:0] entry_data [DEPTH];
  logic       entry_sop  [DEPTH];
  logic       entry_eop  [DEPTH];
  logic       entry_err  [DEPTH];
  logic [2:0] count;

  // tail entries of the open packet, once its first byte is in
  logic [2:0] newest;
  logic       first_pushed;

  logic pop;
  logic take;
  logic take_symbol;
  logic cut_packet;
  logic byte_push;
  logic offered;
  logic keep_head;
  logic closing;

  // A cut token is always taken: it frees entries instead of using one, and
  // it must not wait behind a full FIFO while the port is stalled.
  assign in_ready    = symbol_ready | in_cut;
  assign pop         = (count != 3'd0) & dec_ready;
  assign take        = in_valid & in_ready;
  assign take_symbol = take & ~in_cut;
  assign cut_packet  = take & in_cut & packet_open;
  assign byte_push   = take_symbol & (fill == 2'd3);

  // an open packet has been offered once its bytes reach the head
  assign offered   = first_pushed & (newest == count);
  assign keep_head = (count != 3'd0) & ~pop;
  assign closing   = cut_packet & offered;

  // next occupancy
  logic [2:0] count_popped;
  logic [2:0] newest_popped;
  logic [2:0] count_next;
  logic [2:0] newest_next;
  logic [1:0] fill_next;

  assign count_popped  = count - {2'b00, pop};
  assign newest_popped = (pop & (newest == count) & (newest != 3'd0)) ? newest - 3'd1 : newest;

  always_comb begin
    count_next = count_popped + {2'b00, byte_push};
    if (closing) begin
      count_next = {2'b00, keep_head} + 3'd1;
    end else if (cut_packet & first_pushed) begin
      count_next = count_popped - newest;
    end
  end

  always_comb begin
    newest_next = newest_popped;
    if (byte_push) begin
      newest_next = held_first ? 3'd1 : newest_popped + 3'd1;
    end
    if (cut_packet) begin
      newest_next = 3'd0;
    end
  end

  always_comb begin
    fill_next = fill;
    if (take_symbol) begin
      fill_next = fill + 2'd1;
    end
    if (cut_packet) begin
      fill_next = 2'd0;
    end
  end

  // entry written this cycle
  logic       write_enable;
  logic [1:0] write_index;
  logic [7:0] write_data;

  assign write_enable = byte_push | closing;
  assign write_index  = closing ? {1'b0, keep_head} : count_popped[1:0];
  assign write_data   = closing ? 8'd0 : {in_symbol, held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_data[i] <= 8'd0;
        entry_sop[i]  <= 1'b0;
        entry_eop[i]  <= 1'b0;
        entry_err[i]  <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_enable & (write_index == 2'(i))) begin
          entry_data[i] <= write_data;
          entry_sop[i]  <= ~closing & held_first;
          entry_eop[i]  <= closing | in_last;
          entry_err[i]  <= closing;
        end else if (pop & (i < DEPTH - 1)) begin
          entry_data[i] <= entry_data[(i + 1) % DEPTH];
          entry_sop[i]  <= entry_sop[(i + 1) % DEPTH];
          entry_eop[i]  <= entry_eop[(i + 1) % DEPTH];
          entry_err[i]  <= entry_err[(i + 1) % DEPTH];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill         <= 2'd0;
      held_first   <= 1'b0;
      packet_open  <= 1'b0;
      count        <= 3'd0;
      newest       <= 3'd0;
      first_pushed <= 1'b0;
      symbol_ready <= 1'b0;
      pkt_done     <= 1'b0;
    end else begin
      fill     <= fill_next;
      count    <= count_next;
      newest   <= newest_next;
      symbol_ready <= (count_next != 3'd4) | (fill_next != 2'd3);
      pkt_done <= pop & entry_eop[0] & ~entry_err[0];

      if (take_symbol & (fill == 2'd0)) begin
        held_first <= in_first;
      end
      if (take_symbol & in_first) begin
        packet_open <= 1'b1;
      end
      if (byte_push & held_first) begin
        first_pushed <= 1'b1;
      end
      if (byte_push & in_last) begin
        packet_open  <= 1'b0;
        first_pushed <= 1'b0;
      end
      if (cut_packet) begin
        packet_open  <= 1'b0;
        first_pushed <= 1'b0;
      end
    end
  end

  // Each slot of the held bits gets its own constant select. Yosys turns a
  // variable part select here into a shift by a negative amount, and a
  // simulation of its output by Verilator 5.046 does not shift at all.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (take_symbol & (fill == 2'(i))) begin
        held[2 * i +: 2] <= in_symbol;
      end
    end
  end

  assign dec_valid = count != 3'd0;
  assign dec_data  = entry_data[0];
  assign dec_sop   = entry_sop[0];
  assign dec_eop   = entry_eop[0];
  assign dec_err   = entry_err[0];

  assign idle = (count == 3'd0) & (fill == 2'd0);

  // A slot never writes here directly. The traceback holds its decisions
  // under in_ready and stops slots with step_ready, so room stays high.
  assign room = 1'b1;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) ~(take_symbol & in_first) | (fill == 2'd0));
  assert property (@(posedge clk) disable iff (!rst_n) ~byte_push | (count_popped < 3'd4));

endmodule
