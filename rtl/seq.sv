// Slot sequencer. It starts an 8-cycle slot whenever the equalizer's next
// word is in the buffer and the traceback and the decision FIFO can take the
// step, and follows two packets at once: the estimator's and the
// equalizer's. After the last word slot it keeps starting empty slots until
// the datapath has drained, which is when a cut reaches the traceback.
module seq (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       enable,
  output logic       run,
  output logic       cache_load,
  input  logic       cache_ready,

  output logic       slot_start,
  output logic [2:0] slot_cycle,
  output logic       slot_read,
  output logic       read_start,
  input  logic       read_active,
  input  logic       read_ready,
  input  logic       frame_preamble,
  input  logic       frame_cut,
  input  logic       cut_read,
  input  logic       cut_est,
  input  logic       buffer_empty,

  output logic       est_start,
  output logic       est_abort,
  input  logic       est_busy,
  input  logic       est_done,
  output logic       tap_swap,

  input  logic       step_ready,
  input  logic       room,
  input  logic       trb_idle,
  input  logic       dout_idle,
  output logic       trb_cut,
  output logic       idle
);

  // Empty slots after the last word slot. A word's step reaches the
  // traceback about seven slot starts later (two in the equalizer, then one or
  // two in each later unit), so 15 leave a wide margin at a cost of 120 cycles
  // after a packet that no word follows.
  localparam logic [3:0] DRAIN_SLOTS = 4'd15;

  // Enable and table cache. ENABLE set again while a packet is still held
  // keeps the cache, because mf, bmp and trl read it in every slot and the
  // tables cannot be written unless the block is idle.
  logic enable_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delayed <= 1'b0;
      cache_load     <= 1'b0;
      run            <= 1'b0;
    end else begin
      enable_delayed <= enable;
      cache_load     <= enable & ~enable_delayed & idle;
      run            <= enable & enable_delayed & ~cache_load & cache_ready;
    end
  end

  // slot start condition
  logic       est_running;
  logic       taps_ready;
  logic       cut_owed;
  logic       swap_owed;
  logic [3:0] drain;
  logic       slot_free;
  logic       step_room;
  logic       go_word;
  logic       go_first;
  logic       go_drain;
  logic       go;

  assign slot_free  = slot_cycle == 3'd7;
  assign step_room  = slot_free & step_ready & room;
  assign go_word    = read_active & read_ready & ~frame_cut;
  assign go_first   = ~read_active & taps_ready & ~cut_owed & ~frame_cut;
  assign go_drain   = drain != 4'd0;
  assign go         = step_room & (go_word | go_first | go_drain);
  assign read_start = step_room & go_first;

  // slot timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_read  <= 1'b0;
      slot_cycle <= 3'd7;
      drain      <= '0;
    end else begin
      slot_start <= go;
      slot_read  <= step_room & (go_word | go_first);
      if (go) begin
        slot_cycle <= 3'd0;
      end else if (!slot_free) begin
        slot_cycle <= slot_cycle + 1'b1;
      end
      if (step_room & (go_word | go_first)) begin
        drain <= DRAIN_SLOTS;
      end else if (go) begin
        drain <= drain - 1'b1;
      end
    end
  end

  // The equalizer begins work on a packet's first word in the slot after the
  // one that delivers it, so the taps swap at that slot's start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_owed <= 1'b0;
      tap_swap  <= 1'b0;
    end else begin
      tap_swap <= go & swap_owed;
      if (read_start) begin
        swap_owed <= 1'b1;
      end else if (go) begin
        swap_owed <= 1'b0;
      end
    end
  end

  // estimator packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_start   <= 1'b0;
      est_abort   <= 1'b0;
      est_running <= 1'b0;
      taps_ready  <= 1'b0;
    end else begin
      est_start <= frame_preamble;
      est_abort <= cut_est & est_running & ~est_done;
      if (frame_preamble) begin
        est_running <= 1'b1;
      end else if (est_done | cut_est) begin
        est_running <= 1'b0;
      end
      if (cut_est | read_start) begin
        taps_ready <= 1'b0;
      end else if (est_done) begin
        taps_ready <= 1'b1;
      end
    end
  end

  // cut of the equalizer's packet, sent once the datapath has drained
  logic drained;

  assign drained = slot_free & (drain == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_owed <= 1'b0;
      trb_cut  <= 1'b0;
    end else begin
      trb_cut <= cut_owed & drained;
      if (cut_read) begin
        cut_owed <= 1'b1;
      end else if (drained) begin
        cut_owed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= buffer_empty & ~est_busy & ~est_running & ~taps_ready
            & drained & ~cut_owed & ~trb_cut & trb_idle & dout_idle;
    end
  end

endmodule
