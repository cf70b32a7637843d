// Channel estimator and MMSE tap solver of one packet.
// A sequencer issues at most one op a cycle into a pipeline of two complex
// MAC lanes: issue with the Gram read (I), wait (W), operands (O), products
// in carry-save form (M), accumulate (A), carries of the low and the high
// half (L, H), output shift (P), rounding (R) and write-back (B).
// The program correlates the preamble with the stored reference, applies
// the inverse Gram matrix, sums the residual energy, normalizes the
// autocorrelation by one reciprocal and runs eight Gauss-Seidel sweeps in
// the equalizer's shadow taps.
module est #(
  parameter int EQ_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abort,
  output logic        busy,
  output logic        done,
  output logic        rd_req,
  output logic [5:0]  rd_word,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic        fw_req,
  input  logic        fw_write,
  input  logic [8:0]  fw_addr,
  input  logic [31:0] fw_wdata,
  output logic        fw_ack,
  output logic [31:0] fw_rdata,
  output logic [4:0]  tap_rd_index0,
  output logic [4:0]  tap_rd_index1,
  input  logic [31:0] tap_rd_data0,
  input  logic [31:0] tap_rd_data1,
  output logic        tap_wr_en,
  output logic [4:0]  tap_wr_index,
  output logic [31:0] tap_wr_data,
  output logic [31:0] noise,
  output logic [15:0] cycles
);

  localparam int DELAY       = EQ_TAPS / 2 + 7;
  localparam int CYCLE_BOUND = 6000;
  localparam int FETCHES     = 114;

  localparam logic [8:0] SCALE_WORD     = 9'h100;
  localparam logic [8:0] DIVISOR_WORD   = 9'h101;
  localparam logic [8:0] REFERENCE_BASE = 9'h1C0;

  // The noise quotient is needed at stage C of the first autocorrelation op,
  // 34 cycles after the noise op issues.
  localparam logic [5:0] NOISE_GAP  = 6'd35;
  localparam logic [5:0] ENERGY_GAP = 6'd4;
  localparam logic [5:0] DRAIN_GAP  = 6'd8;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_SCALE_WORD,
    OP_DIVISOR_WORD,
    OP_CORR,
    OP_LS,
    OP_RES,
    OP_ENERGY,
    OP_NOISE,
    OP_AUTO,
    OP_DIAGONAL,
    OP_TARGET,
    OP_RATIO,
    OP_SWEEP
  } op_kind_t;

  typedef struct packed {
    op_kind_t   kind;
    logic       first;
    logic       last;
    logic       odd;
    logic       mask;
    logic [3:0] index;
    logic [3:0] index_b;
    logic [4:0] dest;
    logic [4:0] tap0;
    logic [4:0] tap1;
    logic [3:0] lag0;
    logic [3:0] lag1;
    logic       conj0;
    logic       conj1;
    logic       zero0;
    logic       zero1;
    logic       target_valid;
    logic [3:0] target;
  } op_t;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_CONST,
    PHASE_CORR,
    PHASE_LS,
    PHASE_RES,
    PHASE_ENERGY,
    PHASE_NOISE,
    PHASE_AUTO,
    PHASE_NORM,
    PHASE_SWEEP,
    PHASE_DRAIN
  } phase_t;

  phase_t     phase;
  logic [5:0] word;
  logic [4:0] step;
  logic [3:0] row;
  logic [3:0] column;
  logic [3:0] lag;
  logic [3:0] term;
  logic       diagonal_next;
  logic [4:0] norm;
  logic [2:0] sweep;
  logic [4:0] tap;
  logic [3:0] pair;
  logic [5:0] gap;
  logic       restart;
  logic       stop;

  assign restart = start & ((phase == PHASE_IDLE) | abort);
  assign stop    = abort & ~start;

  // buffer reads

  logic [6:0] fetch_count;
  logic [5:0] fetch_word;
  logic [5:0] fetch_word_next;
  logic       fetch_open;
  logic       fetch_open_next;
  logic [1:0] grant_pending;
  logic [1:0] fifo_count;
  logic       claim_pending;
  logic       fifo_write_pointer;
  logic       fifo_read_pointer;
  logic [31:0] fifo_word [2];
  logic       fifo_push;
  logic       fifo_pop;
  logic       word_claim;
  logic       word_ready;
  logic [1:0] in_flight;

  // The fetch counters follow a grant one cycle late, so that rd_grant, which
  // arrives late in its cycle, only sets grant_pending. The word and the
  // open flag of a request right after a grant come from the next values.
  assign in_flight  = {1'b0, grant_pending[0]} + {1'b0, grant_pending[1]};
  assign rd_req     = (phase != PHASE_IDLE) & (grant_pending[0] ? fetch_open_next : fetch_open)
                    & ((fifo_count + in_flight) < 2'd2);
  assign rd_word    = grant_pending[0] ? fetch_word_next : fetch_word;
  assign fifo_push  = grant_pending[1] & rd_valid;
  assign word_ready = (fifo_count - {1'b0, claim_pending}) != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count        <= '0;
      fetch_word         <= 6'd7;
      fetch_word_next    <= 6'd8;
      fetch_open         <= 1'b1;
      fetch_open_next    <= 1'b1;
      grant_pending      <= '0;
      fifo_count         <= '0;
      claim_pending      <= 1'b0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer  <= 1'b0;
    end else if (restart) begin
      fetch_count        <= '0;
      fetch_word         <= 6'd7;
      fetch_word_next    <= 6'd8;
      fetch_open         <= 1'b1;
      fetch_open_next    <= 1'b1;
      grant_pending      <= '0;
      fifo_count         <= '0;
      claim_pending      <= 1'b0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer  <= 1'b0;
    end else begin
      grant_pending <= {grant_pending[0], rd_req & rd_grant};
      if (grant_pending[0]) begin
        fetch_count     <= fetch_count + 7'd1;
        fetch_word      <= fetch_word_next;
        fetch_word_next <= (fetch_word_next == 6'd63) ? 6'd7 : fetch_word_next + 6'd1;
        fetch_open      <= fetch_open_next;
        fetch_open_next <= fetch_count != 7'(FETCHES - 2);
      end
      fifo_count    <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
      claim_pending <= claim_pending ^ word_claim ^ fifo_pop;
      if (fifo_push) begin
        fifo_write_pointer <= ~fifo_write_pointer;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= ~fifo_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_word[fifo_write_pointer] <= rd_data;
    end
  end

  // sequencer

  op_t        issue_op;
  logic       issue;
  logic [8:0] issue_address;
  logic       issue_read;

  // Sweep terms of tap k: i = k+1 .. hi, then lo .. k-1. The bounds of each
  // update are computed one update ahead from tap_ahead and loaded at the
  // update boundary, which keeps the per-op index logic to one add.
  typedef struct packed {
    logic [4:0] first_run;
    logic [4:0] term_count;
    logic [3:0] pair_last;
    logic [4:0] tap_plus1;
    logic [4:0] run2_base;
    logic [4:0] lag2_base;
    logic       target_valid;
    logic [3:0] target;
  } update_t;

  logic [4:0] tap_ahead;
  update_t    update_next;
  update_t    update_now;
  update_t    update_ahead;
  logic [4:0] run_high;
  logic [4:0] run_low;
  logic [4:0] first_run;
  logic [4:0] term_count;
  logic [5:0] target_index;
  logic [4:0] term0;
  logic [4:0] term1;
  logic       run1_0;
  logic       run1_1;
  logic [4:0] sweep_i0;
  logic [4:0] sweep_i1;
  logic [4:0] sweep_lag0;
  logic [4:0] sweep_lag1;
  logic       sweep_last;

  assign run_high     = ({1'b0, tap_ahead} + 6'd15 > 6'(EQ_TAPS - 1)) ? 5'(EQ_TAPS - 1) : tap_ahead + 5'd15;
  assign run_low      = (tap_ahead > 5'd15) ? tap_ahead - 5'd15 : 5'd0;
  assign first_run    = run_high - tap_ahead;
  assign term_count   = first_run + (tap_ahead - run_low);
  assign target_index = 6'(DELAY) - {1'b0, tap_ahead};

  always_comb begin
    update_ahead.first_run    = first_run;
    update_ahead.term_count   = term_count;
    update_ahead.pair_last    = 4'((term_count + 5'd1) >> 1) - 4'd1;
    update_ahead.tap_plus1    = tap_ahead + 5'd1;
    update_ahead.run2_base    = run_low - first_run;
    update_ahead.lag2_base    = tap_ahead - (run_low - first_run);
    update_ahead.target_valid = target_index < 6'd16;
    update_ahead.target       = target_index[3:0];
  end

  always_ff @(posedge clk) begin
    update_next <= update_ahead;
  end

  assign term0      = {pair, 1'b0};
  assign term1      = {pair, 1'b1};
  assign run1_0     = term0 < update_now.first_run;
  assign run1_1     = term1 < update_now.first_run;
  assign sweep_i0   = run1_0 ? update_now.tap_plus1 + term0 : update_now.run2_base + term0;
  assign sweep_i1   = run1_1 ? update_now.tap_plus1 + term1 : update_now.run2_base + term1;
  assign sweep_lag0 = run1_0 ? term0 + 5'd1 : update_now.lag2_base - term0;
  assign sweep_lag1 = run1_1 ? term1 + 5'd1 : update_now.lag2_base - term1;
  assign sweep_last = pair == update_now.pair_last;

  always_comb begin
    issue_op      = '0;
    issue         = 1'b0;
    issue_read    = 1'b0;
    issue_address = '0;
    word_claim    = 1'b0;
    case (phase)
      PHASE_CONST: begin
        issue         = 1'b1;
        issue_read    = 1'b1;
        if (step[0]) begin
          issue_op.kind = OP_DIVISOR_WORD;
          issue_address = DIVISOR_WORD;
        end else begin
          issue_op.kind = OP_SCALE_WORD;
          issue_address = SCALE_WORD;
        end
      end
      PHASE_CORR, PHASE_RES: begin
        issue         = (step != 5'd0) | word_ready;
        word_claim    = (step == 5'd0) & word_ready;
        issue_read    = step != 5'd16;
        issue_address = REFERENCE_BASE + 9'(word) - 9'(5'((step + 5'd1) >> 1));
        issue_op.first = step == 5'd0;
        issue_op.last  = step == 5'd15;
        issue_op.odd   = step[0];
        issue_op.index = step[3:0];
        issue_op.mask  = word == 6'd7;
        if (phase == PHASE_CORR) begin
          issue_op.kind = OP_CORR;
        end else if (step == 5'd16) begin
          issue_op.kind  = OP_ENERGY;
          issue_op.first = word == 6'd8;
          issue_op.mask  = word == 6'd8;
        end else begin
          issue_op.kind = OP_RES;
        end
      end
      PHASE_LS: begin
        issue          = 1'b1;
        issue_read     = 1'b1;
        issue_address  = {1'b0, row, column};
        issue_op.kind  = OP_LS;
        issue_op.first = column == 4'd0;
        issue_op.last  = column == 4'd15;
        issue_op.index = column;
        issue_op.dest  = {1'b0, row};
      end
      PHASE_ENERGY: begin
        issue         = gap == 6'd0;
        issue_op.kind = OP_ENERGY;
        issue_op.last = 1'b1;
      end
      PHASE_NOISE: begin
        issue         = 1'b1;
        issue_op.kind = OP_NOISE;
      end
      PHASE_AUTO: begin
        issue = gap == 6'd0;
        if (diagonal_next) begin
          issue_op.kind = OP_DIAGONAL;
        end else begin
          issue_op.kind    = OP_AUTO;
          issue_op.first   = term == lag;
          issue_op.last    = term == 4'd15;
          issue_op.index   = term;
          issue_op.index_b = term - lag;
          issue_op.dest    = {1'b0, lag};
        end
      end
      PHASE_NORM: begin
        issue          = 1'b1;
        issue_op.first = 1'b1;
        issue_op.last  = 1'b1;
        if (norm < 5'd16) begin
          issue_op.kind  = OP_TARGET;
          issue_op.index = norm[3:0];
          issue_op.dest  = norm;
        end else begin
          issue_op.kind  = OP_RATIO;
          issue_op.index = 4'(norm - 5'd15);
          issue_op.dest  = norm - 5'd15;
        end
      end
      PHASE_SWEEP: begin
        issue                 = 1'b1;
        issue_op.kind         = OP_SWEEP;
        issue_op.first        = pair == 4'd0;
        issue_op.last         = sweep_last;
        issue_op.dest         = tap;
        issue_op.tap0         = sweep_i0;
        issue_op.tap1         = sweep_i1;
        issue_op.lag0         = sweep_lag0[3:0];
        issue_op.lag1         = sweep_lag1[3:0];
        issue_op.conj0        = run1_0;
        issue_op.conj1        = run1_1;
        issue_op.zero0        = (sweep == 3'd0) & run1_0;
        issue_op.zero1        = (term1 >= update_now.term_count) | ((sweep == 3'd0) & run1_1);
        issue_op.target_valid = update_now.target_valid;
        issue_op.target       = update_now.target;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      word          <= '0;
      step          <= '0;
      row           <= '0;
      column        <= '0;
      lag           <= '0;
      term          <= '0;
      diagonal_next <= 1'b0;
      norm          <= '0;
      sweep         <= '0;
      tap           <= '0;
      tap_ahead     <= '0;
      update_now    <= '0;
      pair          <= '0;
      gap           <= '0;
    end else if (restart) begin
      phase <= PHASE_CONST;
      step  <= '0;
    end else if (stop) begin
      phase <= PHASE_IDLE;
    end else begin
      if (gap != 6'd0) begin
        gap <= gap - 6'd1;
      end
      case (phase)
        PHASE_CONST: begin
          step <= step + 5'd1;
          if (step[0]) begin
            phase <= PHASE_CORR;
            word  <= 6'd7;
            step  <= '0;
          end
        end
        PHASE_CORR: begin
          if (issue) begin
            step <= step + 5'd1;
            if (step == 5'd15) begin
              step <= '0;
              word <= word + 6'd1;
              if (word == 6'd63) begin
                phase  <= PHASE_LS;
                row    <= '0;
                column <= '0;
              end
            end
          end
        end
        PHASE_LS: begin
          column <= column + 4'd1;
          if (column == 4'd15) begin
            row <= row + 4'd1;
            if (row == 4'd15) begin
              phase <= PHASE_RES;
              word  <= 6'd7;
              step  <= '0;
            end
          end
        end
        PHASE_RES: begin
          if (issue) begin
            step <= step + 5'd1;
            if ((step == 5'd16) | ((step == 5'd15) & (word == 6'd7))) begin
              step <= '0;
              word <= word + 6'd1;
            end
            if ((step == 5'd16) & (word == 6'd63)) begin
              phase <= PHASE_ENERGY;
              gap   <= ENERGY_GAP;
            end
          end
        end
        PHASE_ENERGY: begin
          if (issue) begin
            phase <= PHASE_NOISE;
          end
        end
        PHASE_NOISE: begin
          phase         <= PHASE_AUTO;
          gap           <= NOISE_GAP;
          lag           <= '0;
          term          <= '0;
          diagonal_next <= 1'b0;
        end
        PHASE_AUTO: begin
          if (issue) begin
            if (diagonal_next) begin
              diagonal_next <= 1'b0;
              lag           <= 4'd1;
              term          <= 4'd1;
            end else if (term == 4'd15) begin
              if (lag == 4'd0) begin
                diagonal_next <= 1'b1;
              end else if (lag == 4'd15) begin
                phase <= PHASE_NORM;
                norm  <= '0;
              end else begin
                lag  <= lag + 4'd1;
                term <= lag + 4'd1;
              end
            end else begin
              term <= term + 4'd1;
            end
          end
        end
        PHASE_NORM: begin
          norm      <= norm + 5'd1;
          tap_ahead <= '0;
          if (norm == 5'd30) begin
            phase      <= PHASE_SWEEP;
            sweep      <= '0;
            tap        <= '0;
            tap_ahead  <= 5'd1;
            pair       <= '0;
            update_now <= update_next;
          end
        end
        PHASE_SWEEP: begin
          pair <= pair + 4'd1;
          if (sweep_last) begin
            pair       <= '0;
            tap        <= tap + 5'd1;
            tap_ahead  <= (tap_ahead == 5'(EQ_TAPS - 1)) ? 5'd0 : tap_ahead + 5'd1;
            update_now <= update_next;
            if (tap == 5'(EQ_TAPS - 1)) begin
              tap   <= '0;
              sweep <= sweep + 3'd1;
              if (sweep == 3'd7) begin
                phase <= PHASE_DRAIN;
                gap   <= DRAIN_GAP;
              end
            end
          end
        end
        PHASE_DRAIN: begin
          if (gap == 6'd0) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign busy = phase != PHASE_IDLE;
  assign done = (phase == PHASE_DRAIN) & (gap == 6'd0);

  // Gram memory, estimator or firmware

  logic        gram_cs;
  logic        gram_we;
  logic [8:0]  gram_addr;
  logic [31:0] gram_wdata;
  logic [31:0] gram_rdata;
  logic        fw_take;
  logic [1:0]  fw_pending;

  // A core reset clears busy at any moment, so the write enable is built only
  // from terms that the reset clears and can never start a write.
  assign fw_take    = fw_req & ~busy & (fw_pending == 2'b00);
  assign gram_cs    = busy ? (issue & issue_read) : fw_take;
  assign gram_we    = fw_take & fw_write;
  assign gram_addr  = busy ? issue_address : fw_addr;
  assign gram_wdata = fw_wdata;
  assign fw_ack     = fw_pending[1];
  assign fw_rdata   = gram_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_pending <= '0;
    end else begin
      fw_pending <= {fw_pending[0], fw_take};
    end
  end

  sram_512x32 u_gram (
    .clk   (clk),
    .cs    (gram_cs),
    .we    (gram_we),
    .addr  (gram_addr),
    .wdata (gram_wdata),
    .rdata (gram_rdata)
  );

  // pipeline control

  op_t op_w;
  op_t op_o;
  op_t op_m;
  op_t op_a;
  op_t op_l;
  op_t op_h;
  op_t op_p;
  op_t op_r;
  op_t op_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_w <= '0;
      op_o <= '0;
      op_m <= '0;
      op_a <= '0;
      op_l <= '0;
      op_h <= '0;
      op_p <= '0;
      op_r <= '0;
      op_b <= '0;
    end else begin
      op_w <= issue ? issue_op : '0;
      op_o <= op_w;
      op_m <= op_o;
      op_a <= op_m;
      op_l <= op_a;
      op_h <= op_l;
      op_p <= op_h;
      op_r <= op_p;
      op_b <= op_r;
      if (restart | stop) begin
        op_w.kind <= OP_NONE;
        op_o.kind <= OP_NONE;
        op_m.kind <= OP_NONE;
        op_a.kind <= OP_NONE;
        op_l.kind <= OP_NONE;
        op_h.kind <= OP_NONE;
        op_p.kind <= OP_NONE;
        op_r.kind <= OP_NONE;
        op_b.kind <= OP_NONE;
      end
    end
  end

  assign fifo_pop = ((op_o.kind == OP_CORR) | (op_o.kind == OP_RES)) & op_o.first;

  // register files

  // bank A: correlation (24-bit), then autocorrelation and ratios (16-bit)
  logic signed [23:0] bank_a_re [16];
  logic signed [23:0] bank_a_im [16];
  // bank B: LS estimate, then scaled estimate
  logic signed [15:0] bank_b_re [16];
  logic signed [15:0] bank_b_im [16];

  logic [3:0] a_port0_index;
  logic [3:0] a_port1_index;
  logic [3:0] b_port0_index;
  logic [3:0] b_port1_index;

  logic signed [23:0] a_port0_re;
  logic signed [23:0] a_port0_im;
  logic signed [23:0] a_port1_re;
  logic signed [23:0] a_port1_im;
  logic signed [15:0] b_port0_re;
  logic signed [15:0] b_port0_im;
  logic signed [15:0] b_port1_re;
  logic signed [15:0] b_port1_im;

  // Port 1 of bank A serves the correlation update at stage M and the
  // second sweep lane at stage O; port 1 of bank B serves the target at
  // stage M and the autocorrelation at stage O. The users never overlap.
  // Each index drives a read multiplexer of hundreds of cells, so it is
  // selected a stage early and comes straight from a register.
  always_ff @(posedge clk) begin
    a_port0_index <= (op_w.kind == OP_SWEEP) ? op_w.lag0 : op_w.index;
    a_port1_index <= (op_o.kind == OP_CORR) ? op_o.index : op_w.lag1;
    b_port1_index <= (op_o.kind == OP_SWEEP) ? op_o.target : op_w.index_b;
  end

  assign b_port0_index = op_o.index;

  assign a_port0_re = bank_a_re[a_port0_index];
  assign a_port0_im = bank_a_im[a_port0_index];
  assign a_port1_re = bank_a_re[a_port1_index];
  assign a_port1_im = bank_a_im[a_port1_index];
  assign b_port0_re = bank_b_re[b_port0_index];
  assign b_port0_im = bank_b_im[b_port0_index];
  assign b_port1_re = bank_b_re[b_port1_index];
  assign b_port1_im = bank_b_im[b_port1_index];

  // stage O: operands

  logic [15:0] gram_held;
  logic [31:0] x_word;
  logic [31:0] x_held;
  logic [31:0] reference_pair;
  logic signed [15:0] x_low_re;
  logic signed [15:0] x_low_im;
  logic signed [15:0] x_high_re;
  logic signed [15:0] x_high_im;
  logic signed [15:0] s0_re;
  logic signed [15:0] s0_im;
  logic signed [15:0] s1_re;
  logic signed [15:0] s1_im;
  logic signed [23:0] c_scaled_re;
  logic signed [23:0] c_scaled_im;
  logic signed [15:0] residual0_re;
  logic signed [15:0] residual0_im;
  logic signed [15:0] residual1_re;
  logic signed [15:0] residual1_im;
  logic [31:0]        quotient;
  logic signed [15:0] reciprocal;
  logic [31:0]        tap0;
  logic [31:0]        tap1;

  logic signed [15:0] a0_re, a0_im, b0_re, b0_im;
  logic signed [15:0] a1_re, a1_im, b1_re, b1_im;
  logic signed [15:0] op_a0_re, op_a0_im, op_a1_re, op_a1_im;
  logic [15:0]        op_b0_re, op_b0_im, op_b1_re, op_b1_im;
  logic [7:0]         op_minus0_rr, op_minus0_ii, op_minus0_ri, op_minus0_ir;
  logic [7:0]         op_minus1_rr, op_minus1_ii, op_minus1_ri, op_minus1_ir;

  logic [4:0] scale_shift;
  logic [23:0] noise_divisor;

  assign x_word = op_o.first ? fifo_word[fifo_read_pointer] : x_held;
  assign x_low_re  = 16'(signed'(x_word[7:0]));
  assign x_low_im  = 16'(signed'(x_word[15:8]));
  assign x_high_re = 16'(signed'(x_word[23:16]));
  assign x_high_im = 16'(signed'(x_word[31:24]));

  // samples s[2k - l] and s[2k + 1 - l] for an even or odd l
  assign reference_pair = op_o.odd ? {gram_held, gram_rdata[31:16]} : gram_rdata;
  assign s0_re = 16'(signed'(reference_pair[7:0]));
  assign s0_im = 16'(signed'(reference_pair[15:8]));
  assign s1_re = 16'(signed'(reference_pair[23:16]));
  assign s1_im = 16'(signed'(reference_pair[31:24]));

  // Truncation, not rounding, keeps an incrementer off the register-file read path.
  assign c_scaled_re = a_port0_re >>> 7;
  assign c_scaled_im = a_port0_im >>> 7;
  assign reciprocal   = {1'b0, quotient[14:0]};

  // A tap on the write port reaches the shadow registers only at the end of
  // this cycle, so it is forwarded from the port.
  assign tap0 = (tap_wr_en & (tap_wr_index == op_o.tap0)) ? tap_wr_data : tap_rd_data0;
  assign tap1 = (tap_wr_en & (tap_wr_index == op_o.tap1)) ? tap_wr_data : tap_rd_data1;

  // One-hot op kinds of stage O, registered at stage W because each drives
  // an operand multiplexer of about a hundred cells.
  typedef enum int {
    SELECT_CORR,
    SELECT_LS,
    SELECT_RES,
    SELECT_ENERGY,
    SELECT_AUTO,
    SELECT_TARGET,
    SELECT_RATIO,
    SELECT_SWEEP,
    SELECTS
  } select_t;

  logic [SELECTS-1:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select[SELECT_CORR]   <= (op_w.kind == OP_CORR) & ~(restart | stop);
      select[SELECT_LS]     <= (op_w.kind == OP_LS) & ~(restart | stop);
      select[SELECT_RES]    <= (op_w.kind == OP_RES) & ~(restart | stop);
      select[SELECT_ENERGY] <= (op_w.kind == OP_ENERGY) & ~(restart | stop);
      select[SELECT_AUTO]   <= (op_w.kind == OP_AUTO) & ~(restart | stop);
      select[SELECT_TARGET] <= (op_w.kind == OP_TARGET) & ~(restart | stop);
      select[SELECT_RATIO]  <= (op_w.kind == OP_RATIO) & ~(restart | stop);
      select[SELECT_SWEEP]  <= (op_w.kind == OP_SWEEP) & ~(restart | stop);
    end
  end

  function automatic logic [15:0] pick(input logic enable, input logic [15:0] value);
    pick = {16{enable}} & value;
  endfunction

  logic [15:0] x_masked_re;
  logic [15:0] x_masked_im;
  logic [15:0] residual_masked_re;
  logic [15:0] residual_masked_im;
  logic [15:0] tap0_re;
  logic [15:0] tap0_im;
  logic [15:0] tap1_re;
  logic [15:0] tap1_im;

  assign x_masked_re        = op_o.mask ? 16'd0 : x_low_re;
  assign x_masked_im        = op_o.mask ? 16'd0 : x_low_im;
  assign residual_masked_re = op_o.mask ? 16'd0 : residual0_re;
  assign residual_masked_im = op_o.mask ? 16'd0 : residual0_im;
  assign tap0_re            = op_o.zero0 ? 16'd0 : tap0[15:0];
  assign tap0_im            = op_o.zero0 ? 16'd0 : tap0[31:16];
  assign tap1_re            = op_o.zero1 ? 16'd0 : tap1[15:0];
  assign tap1_im            = op_o.zero1 ? 16'd0 : tap1[31:16];

  assign a0_re = pick(select[SELECT_CORR], x_masked_re) | pick(select[SELECT_LS], gram_rdata[15:0])
               | pick(select[SELECT_RES] | select[SELECT_AUTO] | select[SELECT_TARGET], b_port0_re)
               | pick(select[SELECT_ENERGY], residual_masked_re)
               | pick(select[SELECT_RATIO] | select[SELECT_SWEEP], a_port0_re[15:0]);
  assign a0_im = pick(select[SELECT_CORR], x_masked_im) | pick(select[SELECT_LS], gram_rdata[31:16])
               | pick(select[SELECT_RES] | select[SELECT_AUTO] | select[SELECT_TARGET], b_port0_im)
               | pick(select[SELECT_ENERGY], residual_masked_im)
               | pick(select[SELECT_RATIO] | select[SELECT_SWEEP], a_port0_im[15:0]);
  assign b0_re = pick(select[SELECT_CORR] | select[SELECT_RES], s0_re) | pick(select[SELECT_LS], c_scaled_re[15:0])
               | pick(select[SELECT_ENERGY], residual0_re) | pick(select[SELECT_AUTO], b_port1_re)
               | pick(select[SELECT_TARGET] | select[SELECT_RATIO], reciprocal)
               | pick(select[SELECT_SWEEP], tap0_re);
  assign b0_im = pick(select[SELECT_CORR] | select[SELECT_RES], s0_im) | pick(select[SELECT_LS], c_scaled_im[15:0])
               | pick(select[SELECT_ENERGY], residual0_im) | pick(select[SELECT_AUTO], b_port1_im)
               | pick(select[SELECT_SWEEP], tap0_im);
  assign a1_re = pick(select[SELECT_CORR], x_high_re) | pick(select[SELECT_RES], b_port0_re)
               | pick(select[SELECT_ENERGY], residual1_re) | pick(select[SELECT_SWEEP], a_port1_re[15:0]);
  assign a1_im = pick(select[SELECT_CORR], x_high_im) | pick(select[SELECT_RES], b_port0_im)
               | pick(select[SELECT_ENERGY], residual1_im) | pick(select[SELECT_SWEEP], a_port1_im[15:0]);
  assign b1_re = pick(select[SELECT_CORR] | select[SELECT_RES], s1_re) | pick(select[SELECT_ENERGY], residual1_re)
               | pick(select[SELECT_SWEEP], tap1_re);
  assign b1_im = pick(select[SELECT_CORR] | select[SELECT_RES], s1_im) | pick(select[SELECT_ENERGY], residual1_im)
               | pick(select[SELECT_SWEEP], tap1_im);

  assign tap_rd_index0 = (op_o.kind == OP_SWEEP) ? op_o.tap0 : 5'd0;
  assign tap_rd_index1 = (op_o.kind == OP_SWEEP) ? op_o.tap1 : 5'd0;

  // signs of the four real products of each lane
  logic conj_b;
  logic conj_a0;
  logic conj_a1;
  logic subtract;
  logic [3:0] negate0;
  logic [3:0] negate1;

  assign conj_b   = (op_o.kind == OP_CORR) | (op_o.kind == OP_ENERGY) | (op_o.kind == OP_AUTO);
  assign conj_a0  = (op_o.kind == OP_SWEEP) & op_o.conj0;
  assign conj_a1  = (op_o.kind == OP_SWEEP) & op_o.conj1;
  assign subtract = (op_o.kind == OP_RES) | (op_o.kind == OP_SWEEP);
  assign negate0  = {subtract, ~(conj_b | conj_a0) ^ subtract, conj_b ^ subtract, conj_a0 ^ subtract};
  assign negate1  = {subtract, ~(conj_b | conj_a1) ^ subtract, conj_b ^ subtract, conj_a1 ^ subtract};

  // Radix-4 Booth digits of a multiplier, {two, one} for each pair of bits.
  // The sign of digit j is bit 2j + 1 of the multiplier.
  function automatic logic [15:0] booth_digits(input logic [15:0] multiplier);
    logic [16:0] low_bits;
    logic [2:0]  triplet;
    low_bits = {multiplier, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      triplet = low_bits[2 * digit +: 3];
      booth_digits[2 * digit]     = triplet[1] ^ triplet[0];
      booth_digits[2 * digit + 1] = (triplet == 3'b100) | (triplet == 3'b011);
    end
  endfunction

  function automatic logic [7:0] booth_signs(input logic [15:0] multiplier, input logic negate);
    for (int digit = 0; digit < 8; digit++) begin
      booth_signs[digit] = multiplier[2 * digit + 1] ^ negate;
    end
  endfunction

  always_ff @(posedge clk) begin
    op_a0_re   <= a0_re;
    op_a0_im   <= a0_im;
    op_b0_re   <= booth_digits(b0_re);
    op_b0_im   <= booth_digits(b0_im);
    op_a1_re   <= a1_re;
    op_a1_im   <= a1_im;
    op_b1_re   <= booth_digits(b1_re);
    op_b1_im   <= booth_digits(b1_im);
    op_minus0_rr <= booth_signs(b0_re, negate0[3]);
    op_minus0_ii <= booth_signs(b0_im, negate0[2]);
    op_minus0_ri <= booth_signs(b0_im, negate0[1]);
    op_minus0_ir <= booth_signs(b0_re, negate0[0]);
    op_minus1_rr <= booth_signs(b1_re, negate1[3]);
    op_minus1_ii <= booth_signs(b1_im, negate1[2]);
    op_minus1_ri <= booth_signs(b1_im, negate1[1]);
    op_minus1_ir <= booth_signs(b1_re, negate1[0]);
    if ((op_o.kind == OP_CORR) | (op_o.kind == OP_RES)) begin
      gram_held <= gram_rdata[15:0];
    end
    if (op_o.first & ((op_o.kind == OP_CORR) | (op_o.kind == OP_RES))) begin
      x_held <= fifo_word[fifo_read_pointer];
    end
    if (op_o.kind == OP_SCALE_WORD) begin
      scale_shift <= gram_rdata[4:0];
    end
    if (op_o.kind == OP_DIVISOR_WORD) begin
      noise_divisor <= gram_rdata[23:0];
    end
  end

  // stage M: products in carry-save form

  logic [39:0] lane0_re_word0, lane0_re_word1, lane0_re_word2;
  logic [39:0] lane0_im_word0, lane0_im_word1, lane0_im_word2;
  logic [39:0] lane1_re_word0, lane1_re_word1, lane1_re_word2;
  logic [39:0] lane1_im_word0, lane1_im_word1, lane1_im_word2;

  est_lane u_lane0 (
    .clk        (clk),
    .a_re       (op_a0_re),
    .a_im       (op_a0_im),
    .b_re       (op_b0_re),
    .b_im       (op_b0_im),
    .minus_rr   (op_minus0_rr),
    .minus_ii   (op_minus0_ii),
    .minus_ri   (op_minus0_ri),
    .minus_ir   (op_minus0_ir),
    .real_word0 (lane0_re_word0),
    .real_word1 (lane0_re_word1),
    .real_word2 (lane0_re_word2),
    .imag_word0 (lane0_im_word0),
    .imag_word1 (lane0_im_word1),
    .imag_word2 (lane0_im_word2)
  );

  est_lane u_lane1 (
    .clk        (clk),
    .a_re       (op_a1_re),
    .a_im       (op_a1_im),
    .b_re       (op_b1_re),
    .b_im       (op_b1_im),
    .minus_rr   (op_minus1_rr),
    .minus_ii   (op_minus1_ii),
    .minus_ri   (op_minus1_ri),
    .minus_ir   (op_minus1_ir),
    .real_word0 (lane1_re_word0),
    .real_word1 (lane1_re_word1),
    .real_word2 (lane1_re_word2),
    .imag_word0 (lane1_im_word0),
    .imag_word1 (lane1_im_word1),
    .imag_word2 (lane1_im_word2)
  );

  // Start values of a sum, registered beside the products. The sweep and the
  // residual start with half an output LSB, so that their rounding later is
  // a plain truncation. The negated target of a sweep is left as its
  // complement, and the carry word of the base adds the one.
  logic signed [39:0] preload;
  logic [39:0] start_re, start_im;
  logic [39:0] start_next_re, start_next_im;
  logic        start_im_plus;
  logic [31:0] start1_re, start1_im;
  logic [1:0]  take_start;
  logic        take_energy;
  logic [1:0]  take_sum;
  logic        take_start1;
  logic        take_sum1;
  logic [1:0]  lane1_on;
  logic [1:0]  accumulate;
  logic        accumulate1;

  assign preload = 40'(quotient > 32'h0FFF_FFFF ? 32'h0FFF_FFFF : quotient) <<< 10;

  // selects of the start value, registered at stage O
  logic start_correlation;
  logic start_residual;
  logic start_preload;
  logic start_sweep;
  logic start_target;

  always_ff @(posedge clk) begin
    start_correlation <= (op_o.kind == OP_CORR) & ~op_o.mask;
    start_residual    <= (op_o.kind == OP_RES) & op_o.first;
    start_preload     <= (op_o.kind == OP_AUTO) & op_o.first & (op_o.dest == 5'd0);
    start_sweep       <= (op_o.kind == OP_SWEEP) & op_o.first & ~op_o.target_valid;
    start_target      <= (op_o.kind == OP_SWEEP) & op_o.first & op_o.target_valid;
  end

  assign start_next_re = ({40{start_correlation}} & 40'(a_port1_re))
                       | ({40{start_residual}} & ((40'(signed'(x_held[7:0])) <<< 13) | 40'h100))
                       | ({40{start_preload}} & preload)
                       | ({40{start_sweep}} & 40'h4000)
                       | ({40{start_target}} & ((40'(b_port1_re) <<< 15) | 40'h4000));
  assign start_next_im = ({40{start_correlation}} & 40'(a_port1_im))
                       | ({40{start_residual}} & ((40'(signed'(x_held[15:8])) <<< 13) | 40'h100))
                       | ({40{start_sweep}} & 40'h4000)
                       | ({40{start_target}} & ~(40'(b_port1_im) <<< 15));

  always_ff @(posedge clk) begin
    start_re      <= start_next_re;
    start_im      <= start_next_im;
    start_im_plus <= start_target;
    start1_re   <= (32'(signed'(x_held[23:16])) <<< 13) | 32'h100;
    start1_im   <= (32'(signed'(x_held[31:24])) <<< 13) | 32'h100;
    take_start  <= {2{(op_m.kind == OP_CORR) | op_m.first}};
    take_energy <= (op_m.kind == OP_ENERGY) & ~op_m.first;
    take_sum    <= {2{(op_m.kind != OP_CORR) & (op_m.kind != OP_ENERGY) & ~op_m.first}};
    take_start1 <= op_m.first;
    take_sum1   <= ~op_m.first;
    lane1_on    <= {2{op_m.kind != OP_RES}};
    accumulate  <= {2{(op_m.kind == OP_CORR) | (op_m.kind == OP_LS) | (op_m.kind == OP_RES)
                    | (op_m.kind == OP_ENERGY) | (op_m.kind == OP_AUTO) | (op_m.kind == OP_TARGET)
                    | (op_m.kind == OP_RATIO) | (op_m.kind == OP_SWEEP)}};
    accumulate1 <= op_m.kind == OP_RES;
  end

  // stage A: accumulate in carry-save form

  // The accumulators keep a sum and a carry word, and the products join them
  // through full-adder levels only. The carries are resolved in stages L and
  // H, which also yield the correlation entries and the energy.
  function automatic logic [79:0] full_add(input logic [39:0] first,
                                           input logic [39:0] second,
                                           input logic [39:0] third);
    full_add[39:0]  = first ^ second ^ third;
    full_add[79:40] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // eight words to two in four levels
  function automatic logic [79:0] reduce8(input logic [39:0] row0, input logic [39:0] row1,
                                          input logic [39:0] row2, input logic [39:0] row3,
                                          input logic [39:0] row4, input logic [39:0] row5,
                                          input logic [39:0] row6, input logic [39:0] row7);
    logic [79:0] first;
    logic [79:0] second;
    logic [79:0] third;
    logic [79:0] fourth;
    logic [79:0] fifth;
    first   = full_add(row0, row1, row2);
    second  = full_add(row3, row4, row5);
    third   = full_add(first[39:0], first[79:40], second[39:0]);
    fourth  = full_add(second[79:40], row6, row7);
    fifth   = full_add(third[39:0], third[79:40], fourth[39:0]);
    reduce8 = full_add(fifth[39:0], fifth[79:40], fourth[79:40]);
  endfunction

  // five words to two in three levels
  function automatic logic [79:0] reduce5(input logic [39:0] row0, input logic [39:0] row1,
                                          input logic [39:0] row2, input logic [39:0] row3,
                                          input logic [39:0] row4);
    logic [79:0] first;
    logic [79:0] second;
    first   = full_add(row0, row1, row2);
    second  = full_add(first[39:0], first[79:40], row3);
    reduce5 = full_add(second[39:0], second[79:40], row4);
  endfunction

  logic [39:0] energy;
  logic [39:0] acc_re_sum, acc_re_carry, acc_im_sum, acc_im_carry;
  logic [31:0] acc1_re_sum, acc1_re_carry, acc1_im_sum, acc1_im_carry;
  logic [39:0] base_re_sum, base_re_carry, base_im_sum, base_im_carry;
  logic [39:0] base1_re_sum, base1_re_carry, base1_im_sum, base1_im_carry;
  logic [79:0] next_re;
  logic [79:0] next_im;
  logic [79:0] next1_re;
  logic [79:0] next1_im;

  // Each base is one of three words, picked by three exclusive selects.
  assign base_re_sum    = ({40{take_start[0]}} & start_re) | ({40{take_energy}} & energy)
                        | ({40{take_sum[0]}} & acc_re_sum);
  assign base_re_carry  = {40{take_sum[0]}} & acc_re_carry;
  assign base_im_sum    = ({40{take_start[1]}} & start_im) | ({40{take_sum[1]}} & acc_im_sum);
  assign base_im_carry  = ({40{take_sum[1]}} & acc_im_carry) | ({40{take_start[1] & start_im_plus}} & 40'h4001);
  assign base1_re_sum   = ({40{take_start1}} & 40'(start1_re)) | ({40{take_sum1}} & 40'(acc1_re_sum));
  assign base1_re_carry = {40{take_sum1}} & 40'(acc1_re_carry);
  assign base1_im_sum   = ({40{take_start1}} & 40'(start1_im)) | ({40{take_sum1}} & 40'(acc1_im_sum));
  assign base1_im_carry = {40{take_sum1}} & 40'(acc1_im_carry);

  // lane 1 has its own accumulator in the residual step
  assign next_re  = reduce8(base_re_sum, base_re_carry, lane0_re_word0, lane0_re_word1, lane0_re_word2,
                            {40{lane1_on[0]}} & lane1_re_word0, {40{lane1_on[0]}} & lane1_re_word1,
                            {40{lane1_on[0]}} & lane1_re_word2);
  assign next_im  = reduce8(base_im_sum, base_im_carry, lane0_im_word0, lane0_im_word1, lane0_im_word2,
                            {40{lane1_on[1]}} & lane1_im_word0, {40{lane1_on[1]}} & lane1_im_word1,
                            {40{lane1_on[1]}} & lane1_im_word2);
  assign next1_re = reduce5(base1_re_sum, base1_re_carry, lane1_re_word0, lane1_re_word1, lane1_re_word2);
  assign next1_im = reduce5(base1_im_sum, base1_im_carry, lane1_im_word0, lane1_im_word1, lane1_im_word2);

  always_ff @(posedge clk) begin
    if (accumulate[0]) begin
      acc_re_sum   <= next_re[39:0];
      acc_re_carry <= next_re[79:40];
    end
    if (accumulate[1]) begin
      acc_im_sum   <= next_im[39:0];
      acc_im_carry <= next_im[79:40];
    end
    if (accumulate1) begin
      acc1_re_sum   <= next1_re[31:0];
      acc1_re_carry <= next1_re[71:40];
      acc1_im_sum   <= next1_im[31:0];
      acc1_im_carry <= next1_im[71:40];
    end
  end

  // stages L and H: carries resolved, low half first

  logic signed [39:0] total_re, total_im;
  logic signed [31:0] total1_re, total1_im;

  est_resolve #(
    .WIDTH (40),
    .LOW   (20)
  ) u_resolve_re (
    .clk   (clk),
    .sum   (acc_re_sum),
    .carry (acc_re_carry),
    .total (total_re)
  );

  est_resolve #(
    .WIDTH (40),
    .LOW   (20)
  ) u_resolve_im (
    .clk   (clk),
    .sum   (acc_im_sum),
    .carry (acc_im_carry),
    .total (total_im)
  );

  est_resolve #(
    .WIDTH (32),
    .LOW   (16)
  ) u_resolve1_re (
    .clk   (clk),
    .sum   (acc1_re_sum),
    .carry (acc1_re_carry),
    .total (total1_re)
  );

  est_resolve #(
    .WIDTH (32),
    .LOW   (16)
  ) u_resolve1_im (
    .clk   (clk),
    .sum   (acc1_im_sum),
    .carry (acc1_im_carry),
    .total (total1_im)
  );

  // The energy is the base of the next energy op, at least five cycles later.
  always_ff @(posedge clk) begin
    if (op_p.kind == OP_ENERGY) begin
      energy <= total_re;
    end
  end

  // The output shift of each op is registered at stage H. The diagonal's own
  // exponent comes from the msb of the previous sum, which is its own.
  logic [4:0]  diagonal_shift;
  logic [4:0]  target_shift;
  logic [4:0]  output_shift_re;
  logic [4:0]  output_shift_im;
  logic [4:0]  shift_next;
  logic [4:0]  msb_shift;

  // The diagonal sum is never negative, and bits 14 and below give no shift.
  always_comb begin
    msb_shift = '0;
    for (int bit_index = 15; bit_index < 40; bit_index++) begin
      if (total_re[bit_index]) begin
        msb_shift = 5'(bit_index - 14);
      end
    end
  end

  always_comb begin
    case (op_h.kind)
      OP_LS:       shift_next = scale_shift;
      OP_TARGET:   shift_next = target_shift;
      OP_RATIO:    shift_next = 5'd14;
      OP_DIAGONAL: shift_next = msb_shift;
      default:     shift_next = diagonal_shift;
    endcase
  end

  always_ff @(posedge clk) begin
    output_shift_re <= shift_next;
    output_shift_im <= shift_next;
    if (op_h.kind == OP_DIAGONAL) begin
      diagonal_shift <= msb_shift;
    end
    target_shift <= diagonal_shift + 5'd4;
  end

  // divider

  logic        divider_start;
  logic        divider_wide;
  logic        divider_busy;
  logic [47:0] divider_numerator;
  logic [23:0] divider_divisor;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  // The selects of the divider inputs come from registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_wide       <= 1'b0;
      divider_start      <= 1'b0;
    end else begin
      divider_wide       <= (op_l.kind == OP_NOISE) & ~(restart | stop);
      divider_start      <= ((op_l.kind == OP_NOISE) | (op_r.kind == OP_DIAGONAL)) & ~(restart | stop);
    end
  end

  // The noise op holds the accumulator, so its own sum is the energy.
  assign divider_numerator = divider_wide ? {total_re, 8'd0} : 48'h0000_2000_0000;
  assign divider_divisor   = divider_wide ? noise_divisor : {8'd0, result_re};

  est_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (restart),
    .start     (divider_start),
    .wide      (divider_wide),
    .numerator (divider_numerator),
    .divisor   (divider_divisor),
    .busy      (divider_busy),
    .quotient  (quotient)
  );

  // stage P: output shift, taps, residuals, correlation entries

  // A shifted value s rounds to (s + 1) >> 1. The saturation is decided
  // here on s, so that stage R only adds one to the low 17 bits.
  logic [16:0] shifted_re, shifted_im;
  logic [1:0]  clamp_re, clamp_im;

  function automatic logic [18:0] shift_clamp(input logic signed [39:0] value, input logic [4:0] shift);
    logic signed [40:0] shifted;
    logic               high;
    logic               low;
    shifted = signed'({value, 1'b0}) >>> shift;
    high    = ~shifted[40] & ((|shifted[39:16]) | (&shifted[15:0]));
    low     = shifted[40] & ~((&shifted[39:17]) & (shifted[16] | (&shifted[15:0])));
    shift_clamp = {high, low, shifted[16:0]};
  endfunction

  // Saturation of a value whose rounding offset is already in the sum.
  function automatic logic signed [15:0] clamp25(input logic [24:0] value);
    if (~value[24] & (|value[23:15])) begin
      clamp25 = 16'sh7FFF;
    end else if (value[24] & ~(&value[23:15])) begin
      clamp25 = -16'sh8000;
    end else begin
      clamp25 = value[15:0];
    end
  endfunction

  function automatic logic signed [15:0] clamp23(input logic [22:0] value);
    if (~value[22] & (|value[21:15])) begin
      clamp23 = 16'sh7FFF;
    end else if (value[22] & ~(&value[21:15])) begin
      clamp23 = -16'sh8000;
    end else begin
      clamp23 = value[15:0];
    end
  endfunction

  logic [18:0] clamp_next_re, clamp_next_im;

  assign clamp_next_re = shift_clamp(total_re, output_shift_re);
  assign clamp_next_im = shift_clamp(total_im, output_shift_im);

  always_ff @(posedge clk) begin
    shifted_re <= clamp_next_re[16:0];
    shifted_im <= clamp_next_im[16:0];
    clamp_re   <= clamp_next_re[18:17];
    clamp_im   <= clamp_next_im[18:17];
    if ((op_p.kind == OP_RES) & op_p.last) begin
      residual0_re <= clamp23(total_re[31:9]);
      residual0_im <= clamp23(total_im[31:9]);
      residual1_re <= clamp23(total1_re[31:9]);
      residual1_im <= clamp23(total1_im[31:9]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_wr_en    <= 1'b0;
      tap_wr_index <= '0;
      tap_wr_data  <= '0;
    end else begin
      tap_wr_en <= (op_p.kind == OP_SWEEP) & op_p.last & ~(restart | stop);
      if ((op_p.kind == OP_SWEEP) & op_p.last) begin
        tap_wr_index <= op_p.dest;
        tap_wr_data  <= {clamp25(total_im[39:15]), clamp25(total_re[39:15])};
      end
    end
  end

  // stage R: rounding

  logic output_enable;
  logic [16:0] rounded_re, rounded_im;

  always_comb begin
    case (op_r.kind)
      OP_LS, OP_TARGET, OP_RATIO: output_enable = op_r.last;
      OP_AUTO:                    output_enable = op_r.last & (op_r.dest != 5'd0);
      OP_DIAGONAL:                output_enable = 1'b1;
      default:                    output_enable = 1'b0;
    endcase
  end

  assign rounded_re = shifted_re + 17'd1;
  assign rounded_im = shifted_im + 17'd1;

  always_ff @(posedge clk) begin
    if (output_enable) begin
      result_re <= clamp_re[1] ? 16'sh7FFF : (clamp_re[0] ? -16'sh8000 : rounded_re[16:1]);
      result_im <= clamp_im[1] ? 16'sh7FFF : (clamp_im[0] ? -16'sh8000 : rounded_im[16:1]);
    end
  end

  // stage B: write-back

  // Entry write enables are decoded a stage ahead, the correlation ones at
  // stage H and the write-back ones at stage R.
  logic        write_a;
  logic        write_b;
  logic [15:0] write_correlation_entry;
  logic [15:0] write_a_entry;
  logic [15:0] write_b_entry;

  assign write_a = ((op_r.kind == OP_AUTO) | (op_r.kind == OP_RATIO)) & op_r.last;
  assign write_b = ((op_r.kind == OP_LS) & op_r.last) | (op_r.kind == OP_TARGET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_correlation_entry <= '0;
      write_a_entry           <= '0;
      write_b_entry           <= '0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        write_correlation_entry[entry] <= (op_h.kind == OP_CORR) & (op_h.index == 4'(entry)) & ~(restart | stop);
        write_a_entry[entry]           <= write_a & (op_r.dest[3:0] == 4'(entry)) & ~(restart | stop);
        write_b_entry[entry]           <= write_b & (op_r.dest[3:0] == 4'(entry)) & ~(restart | stop);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (write_correlation_entry[entry]) begin
        bank_a_re[entry] <= total_re[23:0];
        bank_a_im[entry] <= total_im[23:0];
      end else if (write_a_entry[entry]) begin
        bank_a_re[entry] <= 24'(result_re);
        bank_a_im[entry] <= 24'(result_im);
      end
      if (write_b_entry[entry]) begin
        bank_b_re[entry] <= result_re;
        bank_b_im[entry] <= result_im;
      end
    end
  end

  // status registers

  logic [31:0] noise_pending;
  logic [15:0] elapsed;
  logic        running;

  // A register copy of busy, so that the phase decode stays out of the
  // counter's carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (restart) begin
      running <= 1'b1;
    end else if (stop | done) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_pending <= '0;
      noise         <= '0;
      cycles        <= '0;
      elapsed       <= '0;
    end else begin
      if (op_m.kind == OP_AUTO & op_m.first & (op_m.dest == 5'd0)) begin
        noise_pending <= quotient;
      end
      if (restart) begin
        elapsed <= 16'd1;
      end else if (running & (elapsed != 16'hFFFF)) begin
        elapsed <= elapsed + 16'd1;
      end
      if (done & ~stop) begin
        noise  <= noise_pending;
        cycles <= elapsed;
      end
    end
  end

  // checks

  // The counter's copy of busy never differs from it.
  running_busy: assert property (@(posedge clk) disable iff (!rst_n) running == busy);

  // The program must finish within its bound.
  cycle_bound: assert property (@(posedge clk) disable iff (!rst_n) busy |-> elapsed <= 16'(CYCLE_BOUND));

  // The buffer returns data exactly two cycles after each grant.
  read_latency: assert property (@(posedge clk) disable iff (!rst_n) grant_pending[1] |-> rd_valid);

  // The noise quotient is complete when the autocorrelation takes it.
  noise_ready: assert property (@(posedge clk) disable iff (!rst_n)
                   (op_m.kind == OP_AUTO) & op_m.first & (op_m.dest == 5'd0) |-> ~divider_busy);

  // The last energy op never reads a residual that is still in flight.
  residual_ready: assert property (@(posedge clk) disable iff (!rst_n)
                   (op_o.kind == OP_ENERGY) & op_o.last |->
                   ~(((op_m.kind == OP_RES) & op_m.last) | ((op_a.kind == OP_RES) & op_a.last)
                   | ((op_l.kind == OP_RES) & op_l.last) | ((op_h.kind == OP_RES) & op_h.last)
                   | ((op_p.kind == OP_RES) & op_p.last)));

  // A sweep never reads a tap whose update is still in flight. A tap on the
  // write port is forwarded.
  function automatic logic tap_in_flight(input logic [4:0] index);
    tap_in_flight = ((op_m.kind == OP_SWEEP) & op_m.last & (op_m.dest == index))
                  | ((op_a.kind == OP_SWEEP) & op_a.last & (op_a.dest == index))
                  | ((op_l.kind == OP_SWEEP) & op_l.last & (op_l.dest == index))
                  | ((op_h.kind == OP_SWEEP) & op_h.last & (op_h.dest == index))
                  | ((op_p.kind == OP_SWEEP) & op_p.last & (op_p.dest == index));
  endfunction

  tap_ready0: assert property (@(posedge clk) disable iff (!rst_n)
                   (op_o.kind == OP_SWEEP) & ~op_o.zero0 |-> ~tap_in_flight(op_o.tap0));
  tap_ready1: assert property (@(posedge clk) disable iff (!rst_n)
                   (op_o.kind == OP_SWEEP) & ~op_o.zero1 |-> ~tap_in_flight(op_o.tap1));

  // A sweep never reads a ratio whose write-back is still in flight.
  function automatic logic ratio_in_flight(input logic [3:0] entry);
    ratio_in_flight = ((op_m.kind == OP_RATIO) & (op_m.dest[3:0] == entry))
                    | ((op_a.kind == OP_RATIO) & (op_a.dest[3:0] == entry))
                    | ((op_l.kind == OP_RATIO) & (op_l.dest[3:0] == entry))
                    | ((op_h.kind == OP_RATIO) & (op_h.dest[3:0] == entry))
                    | ((op_p.kind == OP_RATIO) & (op_p.dest[3:0] == entry))
                    | ((op_r.kind == OP_RATIO) & (op_r.dest[3:0] == entry))
                    | ((op_b.kind == OP_RATIO) & (op_b.dest[3:0] == entry));
  endfunction

  ratio_ready: assert property (@(posedge clk) disable iff (!rst_n)
                   (op_o.kind == OP_SWEEP) |-> ~ratio_in_flight(op_o.lag0) & ~ratio_in_flight(op_o.lag1));

  // done follows the last tap write.
  drain_done: assert property (@(posedge clk) disable iff (!rst_n)
                   done |-> ~tap_wr_en & ~tap_in_flight(5'(EQ_TAPS - 1)));

  // Firmware reaches the Gram memory only while the estimator is idle.
  firmware_idle: assert property (@(posedge clk) disable iff (!rst_n) fw_req |-> ~busy);

endmodule
