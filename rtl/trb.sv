// Traceback of the trellis survivors and in-order release of the decisions.
// Survivor words go into six blocks of 128 steps held two to a memory, and a
// packet's blocks follow each other around the ring. A block is decoded once
// its successor is complete, by tracing the successor back from its best end
// state and then decoding the block itself into the reversal store, at one
// read a cycle. The store is then emptied towards the decision output in
// symbol order while the next job traces.
module trb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_word,
  input  logic [3:0]  in_best,
  input  logic        cut,
  output logic        step_ready,
  output logic        idle,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [1:0]  dec_symbol,
  output logic        dec_first,
  output logic        dec_last,
  output logic        dec_cut
);

  localparam int BLOCKS = 6;
  localparam logic [6:0] LAST_POSITION = 7'd127;
  localparam logic [6:0] DATA_POSITION = 7'd32;
  // Steps reach the traceback up to 15 slot starts after their slot began
  // (the sequencer's drain bound), so the open block must keep room for 16.
  localparam logic [6:0] READY_POSITION = 7'd111;

  function automatic logic [2:0] next_block(input logic [2:0] block);
    next_block = (block == 3'd5) ? 3'd0 : block + 3'd1;
  endfunction

  function automatic logic [2:0] previous_block(input logic [2:0] block);
    previous_block = (block == 3'd0) ? 3'd5 : block - 3'd1;
  endfunction

  // block b lives in memory b mod 3, upper half for b >= 3
  function automatic logic [1:0] block_memory(input logic [2:0] block);
    case (block)
      3'd0, 3'd3: block_memory = 2'd0;
      3'd1, 3'd4: block_memory = 2'd1;
      default:    block_memory = 2'd2;
    endcase
  endfunction

  function automatic logic [7:0] block_address(input logic [2:0] block, input logic [6:0] position);
    block_address = {block >= 3'd3, position};
  endfunction

  // write side
  logic [2:0] write_block;
  logic [6:0] write_position;
  logic       write_closed;
  logic       packet_open;
  logic [2:0] packet_block;

  // block table
  logic [BLOCKS-1:0] block_used;
  logic [BLOCKS-1:0] block_complete;
  logic [BLOCKS-1:0] block_first;
  logic [BLOCKS-1:0] block_last;
  logic [BLOCKS-1:0] block_open;
  logic [3:0]        block_best [BLOCKS];
  logic [6:0]        last_position;

  // read engine
  logic [2:0] job_block;
  logic       job_active;
  logic       job_trace;
  logic       job_first;
  logic       job_last;
  logic       job_open;
  logic [2:0] read_block;
  logic [6:0] read_position;
  logic [3:0] trace_state;

  logic       stage1_valid;
  logic [1:0] stage1_memory;
  logic       stage1_decode;
  logic       stage1_odd;
  logic       stage1_end;
  logic       stage2_valid;
  logic [1:0] stage2_memory;
  logic       stage2_decode;
  logic       stage2_odd;
  logic       stage2_end;

  // reversal store and release
  logic [7:0] depth;
  logic       releasing;
  logic       release_first;
  logic       release_last;
  logic       release_open;
  logic       cut_pending;
  logic [2:0] token_block;

  // target of an arriving step
  logic       new_block;
  logic [2:0] target_block;
  logic [6:0] target_position;
  logic       target_closes;

  assign new_block       = in_first | write_closed;
  assign target_block    = new_block ? next_block(write_block) : write_block;
  assign target_position = new_block ? 7'd0 : write_position;
  assign target_closes   = (target_position == LAST_POSITION) | in_last;

  assign step_ready = (~write_closed & (write_position <= READY_POSITION)) | ~block_used[next_block(write_block)];

  // job start
  logic [2:0] successor_block;
  logic       job_start;

  assign successor_block = next_block(job_block);
  assign job_start = ~job_active & ~stage1_valid & ~stage2_valid
                   & block_complete[job_block]
                   & (block_last[job_block] | block_complete[successor_block])
                   & ~(cut_pending & (job_block == token_block));

  // read issue, after any write to the same memory
  logic [6:0] read_stop;
  logic       read_end;
  logic       read_wanted;
  logic       read_issue;

  assign read_stop   = (~job_trace & job_first) ? DATA_POSITION : 7'd0;
  assign read_end    = read_position == read_stop;
  assign read_wanted = job_active & (job_trace | ~releasing);
  assign read_issue  = read_wanted & ~(in_valid & (block_memory(target_block) == block_memory(read_block)));

  // survivor memories
  logic [2:0]  write_select;
  logic [2:0]  read_select;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [31:0] read_data [3];

  assign write_address = block_address(target_block, target_position);
  assign read_address  = block_address(read_block, read_position);

  for (genvar m = 0; m < 3; m++) begin : g_select
    assign write_select[m] = in_valid & (block_memory(target_block) == m);
    assign read_select[m]  = read_issue & (block_memory(read_block) == m);
  end

  sram_256x32 u_surv0 (
    .clk   (clk),
    .cs    (write_select[0] | read_select[0]),
    .we    (write_select[0]),
    .addr  (write_select[0] ? write_address : read_address),
    .wdata (in_word),
    .rdata (read_data[0])
  );

  sram_256x32 u_surv1 (
    .clk   (clk),
    .cs    (write_select[1] | read_select[1]),
    .we    (write_select[1]),
    .addr  (write_select[1] ? write_address : read_address),
    .wdata (in_word),
    .rdata (read_data[1])
  );

  sram_256x32 u_surv2 (
    .clk   (clk),
    .cs    (write_select[2] | read_select[2]),
    .we    (write_select[2]),
    .addr  (write_select[2] ? write_address : read_address),
    .wdata (in_word),
    .rdata (read_data[2])
  );

  // traceback step on returned words
  logic [31:0] stage2_word;
  logic [1:0]  branch;
  logic [3:0]  branch_offset;
  logic [3:0]  state_before;
  logic        push;
  logic        pop;

  assign stage2_word   = read_data[stage2_memory];
  assign branch        = stage2_word[2 * trace_state +: 2];
  assign branch_offset = {branch, 2'b00} + (stage2_odd ? {2'b00, branch} : 4'd0);
  assign state_before  = trace_state - branch_offset;
  assign push          = stage2_valid & stage2_decode;
  assign pop           = releasing & dec_ready;

  // cut of the open packet
  logic cut_open;
  logic drop_job;
  logic drop_store;
  logic job_in_packet;

  assign cut_open      = cut & packet_open;
  assign drop_job      = (job_active | stage1_valid | stage2_valid) & job_open;
  assign drop_store    = releasing ? release_open : drop_job;
  assign job_in_packet = block_open[job_block];

  // write side and block table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_block    <= 3'd5;
      write_position <= 7'd0;
      write_closed   <= 1'b1;
      packet_open    <= 1'b0;
      packet_block   <= 3'd0;
      block_used     <= '0;
      block_complete <= '0;
      block_first    <= '0;
      block_last     <= '0;
      block_open     <= '0;
    end else begin
      if (in_valid) begin
        write_block    <= target_block;
        write_position <= target_position + 7'd1;
        write_closed   <= target_closes;
        if (new_block) begin
          block_used[target_block]     <= 1'b1;
          block_complete[target_block] <= 1'b0;
          block_first[target_block]    <= in_first;
          block_last[target_block]     <= 1'b0;
          block_open[target_block]     <= 1'b1;
        end
        if (target_closes) begin
          block_complete[target_block] <= 1'b1;
          block_last[target_block]     <= in_last;
        end
        if (in_first) begin
          packet_open  <= 1'b1;
          packet_block <= target_block;
        end
      end

      if (read_issue & read_end & ~job_trace) begin
        block_used[job_block]     <= 1'b0;
        block_complete[job_block] <= 1'b0;
        block_open[job_block]     <= 1'b0;
      end

      if (in_valid & in_last) begin
        packet_open <= 1'b0;
        block_open  <= '0;
      end

      if (cut_open) begin
        write_block  <= previous_block(packet_block);
        write_closed <= 1'b1;
        packet_open  <= 1'b0;
        block_used     <= block_used & ~block_open;
        block_complete <= block_complete & ~block_open;
        block_open     <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & target_closes) begin
      block_best[target_block] <= in_best;
    end
    if (in_valid & in_last) begin
      last_position <= target_position;
    end
  end

  // read engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_block    <= 3'd0;
      job_active   <= 1'b0;
      job_trace    <= 1'b0;
      job_first    <= 1'b0;
      job_last     <= 1'b0;
      job_open     <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_issue;
      stage2_valid <= stage1_valid;

      if (job_start) begin
        job_active <= 1'b1;
        job_trace  <= ~block_last[job_block];
        job_first  <= block_first[job_block];
        job_last   <= block_last[job_block];
        job_open   <= block_open[job_block];
      end

      if (read_issue & read_end) begin
        if (job_trace) begin
          job_trace <= 1'b0;
        end else begin
          job_active <= 1'b0;
          job_block  <= successor_block;
        end
      end

      if (in_valid & in_last) begin
        job_open <= 1'b0;
      end

      if (cut_open) begin
        job_open <= 1'b0;
        if (drop_job) begin
          job_active   <= 1'b0;
          stage1_valid <= 1'b0;
          stage2_valid <= 1'b0;
        end
        if (job_in_packet) begin
          job_block <= packet_block;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      if (block_last[job_block]) begin
        read_block    <= job_block;
        read_position <= last_position;
        trace_state   <= block_best[job_block];
      end else begin
        read_block    <= successor_block;
        read_position <= block_last[successor_block] ? last_position : LAST_POSITION;
        trace_state   <= block_best[successor_block];
      end
    end else begin
      if (read_issue) begin
        if (read_end) begin
          read_block    <= job_block;
          read_position <= LAST_POSITION;
        end else begin
          read_position <= read_position - 7'd1;
        end
      end
      if (stage2_valid) begin
        trace_state <= state_before;
      end
    end

    stage1_memory <= block_memory(read_block);
    stage1_decode <= ~job_trace;
    stage1_odd    <= read_position[0];
    stage1_end    <= read_end & ~job_trace;
    stage2_memory <= stage1_memory;
    stage2_decode <= stage1_decode;
    stage2_odd    <= stage1_odd;
    stage2_end    <= stage1_end;
  end

  // reversal store
  trb_reversal u_reversal (
    .clk         (clk),
    .scan_en     (scan_en),
    .push        (push),
    .pop         (pop),
    .push_symbol (branch),
    .top         (dec_symbol)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth         <= 8'd0;
      releasing     <= 1'b0;
      release_first <= 1'b0;
      release_last  <= 1'b0;
      release_open  <= 1'b0;
      cut_pending   <= 1'b0;
      token_block   <= 3'd0;
    end else begin
      if (push) begin
        depth <= depth + 8'd1;
      end
      if (pop) begin
        depth         <= depth - 8'd1;
        release_first <= 1'b0;
        if (depth == 8'd1) begin
          releasing <= 1'b0;
        end
      end
      if (push & stage2_end) begin
        releasing     <= 1'b1;
        release_first <= job_first;
        release_last  <= job_last;
        release_open  <= job_open;
      end

      if (in_valid & in_last) begin
        release_open <= 1'b0;
      end

      if (dec_cut & dec_ready) begin
        cut_pending <= 1'b0;
      end

      if (cut_open) begin
        cut_pending  <= 1'b1;
        token_block  <= packet_block;
        release_open <= 1'b0;
        if (drop_store) begin
          depth     <= 8'd0;
          releasing <= 1'b0;
        end
      end
    end
  end

  // decision stream
  assign dec_cut   = cut_pending & (job_block == token_block) & ~job_active & ~stage1_valid & ~stage2_valid & ~releasing;
  assign dec_valid = releasing | dec_cut;
  assign dec_first = releasing & release_first;
  assign dec_last  = releasing & release_last & (depth == 8'd1);

  assign idle = ~|block_used & ~job_active & ~stage1_valid & ~stage2_valid & ~releasing & ~cut_pending;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) ~(in_valid & new_block) | ~block_used[target_block]);
  assert property (@(posedge clk) disable iff (!rst_n) ~(push & pop));
  assert property (@(posedge clk) disable iff (!rst_n) ~(in_valid & in_first) | ~packet_open);
  assert property (@(posedge clk) disable iff (!rst_n) ~(in_valid & cut));
  assert property (@(posedge clk) disable iff (!rst_n) ~push | (depth < 8'd128));

endmodule
