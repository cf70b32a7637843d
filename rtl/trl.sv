// Trellis of 16 tilted phase states with per-survivor phase tracking.
// The step flags are captured in cycle 2 of a slot and the step takes the
// eight cycles from cycle 3: the phase update and the first cos/sin lookups,
// four cycles of branch products on 32 shared multipliers, the path sums,
// the phase errors of the candidates that can still win on the same
// multipliers, the compare-select of all states, and the proportional step
// of each new survivor. The best state is then searched over five cycles
// beside the next step.
module trl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slot_start,
  input  logic [2:0]   slot_cycle,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_parity,
  input  logic [383:0] in_c,
  input  logic [5:0]   trellis_start,
  input  logic [31:0]  loop_gains,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [31:0]  out_word,
  output logic [3:0]   out_best
);

  localparam int STATES = 16;
  localparam logic [15:0] START_PENALTY = 16'hC000;

  // Schedule maps
  function automatic int predecessor(input int parity, input int state, input int symbol);
    predecessor = (state - (4 + parity) * symbol) & 15;
  endfunction

  function automatic int lookup_unit(input int state);
    lookup_unit = ((state & 3) - (state >> 2)) & 3;
  endfunction

  function automatic int lookup_cycle(input int parity, input int state);
    lookup_cycle = (parity != 0) ? (state & 3) : (state >> 2);
  endfunction

  function automatic int lookup_state(input int parity, input int cycle, input int unit);
    if (parity != 0) begin
      lookup_state = 4 * ((cycle - unit) & 3) + cycle;
    end else begin
      lookup_state = 4 * cycle + ((unit + cycle) & 3);
    end
  endfunction

  function automatic logic [1:0] branch_symbol(input logic parity, input logic [3:0] state,
                                               input logic [1:0] group);
    branch_symbol = parity ? state[1:0] - group : state[3:2] - group;
  endfunction

  // k (2u - 3) mod 32, the phase-state advance of symbol u
  function automatic logic [4:0] advance(input logic parity, input logic [1:0] symbol);
    case ({parity, symbol})
      3'b000: advance = 5'd20;
      3'b001: advance = 5'd28;
      3'b010: advance = 5'd4;
      3'b011: advance = 5'd12;
      3'b100: advance = 5'd17;
      3'b101: advance = 5'd27;
      3'b110: advance = 5'd5;
      default: advance = 5'd15;
    endcase
  endfunction

  // Step sequence
  logic [1:0] start_delay;
  logic       pending;
  logic       capture;
  logic       step_start;
  logic [7:1] phase;
  logic [5:1] search;

  // The correlations are strobed in cycle 2 of the slot after the one that
  // formed them, and they stay on in_c until cycle 2 of the next slot. The
  // flags are copied in cycle 2, so that no port drives the step logic, and
  // the step reads in_c in its cycles 0 to 3 (slot cycles 3 to 6).
  assign capture = start_delay[1] & (pending | in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 2'b00;
      pending     <= 1'b0;
      step_start  <= 1'b0;
      phase       <= '0;
      search      <= '0;
      out_valid   <= 1'b0;
    end else begin
      start_delay <= {start_delay[0], slot_start};
      if (capture) begin
        pending <= 1'b0;
      end else if (in_valid) begin
        pending <= 1'b1;
      end
      step_start <= capture;
      phase      <= {phase[6:1], step_start};
      search     <= {search[4:1], phase[6]};
      out_valid  <= search[5];
    end
  end

  // Step flags and gains, one copy a state so that no flag drives every
  // slice. The copies sit in their own instances, which keeps synthesis
  // from merging them.
  logic [STATES-1:0] state_parity;
  logic [STATES-1:0] state_first;
  logic [STATES-1:0] state_error;
  logic [3:0]        proportional_select [STATES];
  logic              lookup_parity;
  logic              step_first;
  logic              step_last;

  for (genvar q = 0; q < STATES; q++) begin : g_flags
    trl_flags u_flags (
      .clk                (clk),
      .capture            (capture),
      .error_next         (phase[6]),
      .in_parity          (in_parity),
      .in_first           (in_first),
      .proportional_field  (loop_gains[1:0]),
      .parity             (state_parity[q]),
      .first              (state_first[q]),
      .error              (state_error[q]),
      .proportional_select (proportional_select[q])
    );
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      lookup_parity <= in_parity;
      step_first    <= in_first;
      step_last     <= in_last;
    end
  end

  // Survivor state
  logic [15:0]        theta [STATES];
  logic signed [15:0] nu [STATES];
  logic [15:0]        metric [STATES];
  logic [1:0]         decision [STATES];
  logic               word_first;
  logic               word_last;

  // Table values by lookup unit and lookup cycle, {sine, cosine}
  logic [23:0] table_value [4][1:3];

  // Multiplier side
  logic [1:0]         symbol_select [STATES];
  logic [11:0]        c_one [STATES];
  logic [11:0]        c_two [STATES];
  logic [11:0]        c_negative [STATES];
  logic [23:0]        table_operand [STATES];
  logic [15:0]        metric_operand [STATES];
  logic signed [17:0] product_real [STATES];
  logic signed [17:0] product_imag [STATES];
  logic [15:0]        path [STATES][2];

  // Adds: the loop filter (0 to 15), the survivor copy (16 to 31), the path
  // sums (32 to 47) and the phase steps (48 to 63). The three-operand ones
  // start with a carry-save level. Each ends in a prefix tree, Kogge-Stone
  // for the loop filter that feeds the lookups and Sklansky for the others.
  // The gate mapper folds an unmarked tree back into a ripple chain of twice
  // the delay, so the loop filter keeps every prefix net and the others keep
  // the generate nets of every second level.
  localparam int ADDS = 4 * STATES;
  localparam int ADD_WIDTH = 22;

  logic [ADD_WIDTH-1:0] add_x [ADDS];
  logic [ADD_WIDTH-1:0] add_y [ADDS];
  logic [ADD_WIDTH-1:0] add_z [ADDS];
  logic [ADD_WIDTH-1:0] add_sum [ADDS];

  for (genvar k = 0; k < ADDS; k++) begin : g_add
    localparam bit PATH = (k >= 2 * STATES) && (k < 3 * STATES);
    localparam int WIDTH = PATH ? ADD_WIDTH : 16;
    localparam int LEVELS = $clog2(WIDTH);
    localparam bit KOGGE_STONE = k < STATES;
    localparam bit TWO_OPERANDS = (k < STATES) || (k >= 3 * STATES);

    logic [WIDTH-1:0] save_sum;
    logic [WIDTH-1:0] save_carry;
    logic [WIDTH-1:0] carry_generate [LEVELS + 1];
    logic [WIDTH-1:0] carry_propagate [LEVELS + 1];

    if (KOGGE_STONE) begin : g_kept
      (* keep *) logic [WIDTH-1:0] kept_generate [LEVELS + 1];
      (* keep *) logic [WIDTH-1:0] kept_propagate [LEVELS + 1];

      assign kept_generate  = carry_generate;
      assign kept_propagate = carry_propagate;
    end else begin : g_even
      for (genvar l = 2; l <= LEVELS; l += 2) begin : g_level
        (* keep *) logic [WIDTH-1:0] kept_generate;

        assign kept_generate = carry_generate[l];
      end
    end

    if (TWO_OPERANDS) begin : g_two
      assign save_sum   = add_x[k][WIDTH-1:0];
      assign save_carry = add_y[k][WIDTH-1:0];
    end else begin : g_three
      assign save_sum   = add_x[k][WIDTH-1:0] ^ add_y[k][WIDTH-1:0] ^ add_z[k][WIDTH-1:0];
      assign save_carry = {(add_x[k][WIDTH-2:0] & add_y[k][WIDTH-2:0])
                           | (add_x[k][WIDTH-2:0] & add_z[k][WIDTH-2:0])
                           | (add_y[k][WIDTH-2:0] & add_z[k][WIDTH-2:0]), 1'b0};
    end

    assign carry_generate[0]  = save_sum & save_carry;
    assign carry_propagate[0] = save_sum ^ save_carry;

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        localparam int LOWER = KOGGE_STONE ? i - (1 << l) : ((i >> l) << l) - 1;

        if (KOGGE_STONE ? (i >= (1 << l)) : (((i >> l) & 1) == 1)) begin : g_merge
          assign carry_generate[l + 1][i]  = carry_generate[l][i]
                                           | (carry_propagate[l][i] & carry_generate[l][LOWER]);
          assign carry_propagate[l + 1][i] = carry_propagate[l][i] & carry_propagate[l][LOWER];
        end else begin : g_pass
          assign carry_generate[l + 1][i]  = carry_generate[l][i];
          assign carry_propagate[l + 1][i] = carry_propagate[l][i];
        end
      end
    end

    assign add_sum[k] = ADD_WIDTH'(carry_propagate[0] ^ {carry_generate[LEVELS][WIDTH-2:0], 1'b0});
  end

  // Phase errors. The error of candidate 3 is multiplied in cycle 5 and
  // that of the best of candidates 0 to 2 in cycle 6. The compare-select of
  // cycle 6 lets the second into the product registers only when candidate
  // 3 has lost, and the winner's error stays there until cycle 1. Cycle 7
  // forms the proportional step of the winner, and cycle 0 of the next step
  // adds it to the phase.
  logic               step_clk;
  logic signed [17:0] error_real [STATES];
  logic signed [17:0] error_imag [STATES];
  logic [15:0]        theta_step [STATES];

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (phase[7]),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  for (genvar q = 0; q < STATES; q++) begin : g_step
    logic signed [17:0] shifted_real [4];
    logic signed [17:0] shifted_imag [4];
    logic signed [17:0] proportional_real;
    logic signed [17:0] proportional_imag;

    assign error_real[q] = product_real[q];
    assign error_imag[q] = product_imag[q];

    for (genvar k = 0; k < 4; k++) begin : g_shift
      assign shifted_real[k] = error_real[q] >>> (3 + k);
      assign shifted_imag[k] = error_imag[q] >>> (3 + k);
    end

    always_comb begin
      proportional_real = '0;
      proportional_imag = '0;
      for (int k = 0; k < 4; k++) begin
        proportional_real |= {18{proportional_select[q][k]}} & shifted_real[k];
        proportional_imag |= {18{proportional_select[q][k]}} & shifted_imag[k];
      end
    end

    assign add_x[3 * STATES + q] = 22'(proportional_real[15:0]);
    assign add_y[3 * STATES + q] = 22'(proportional_imag[15:0]);
    assign add_z[3 * STATES + q] = '0;

    always_ff @(posedge step_clk) begin
      theta_step[q] <= add_sum[3 * STATES + q][15:0];
    end
  end

  // Phase loop filter in cycle 0
  logic [15:0] theta_next [STATES];
  logic [15:0] theta_copy [STATES];
  logic [15:0] nu_copy [STATES];

  for (genvar q = 0; q < STATES; q++) begin : g_filter
    // A first step starts from phase state q with no tracked phase.
    assign add_x[q]      = state_first[q] ? 22'(q << 12) : 22'(theta[q]);
    assign add_y[q]      = state_first[q] ? 22'd0 : 22'(theta_step[q]);
    assign add_z[q]      = '0;
    assign theta_next[q] = add_sum[q][15:0];
  end

  // Frequency loop filter, eight units over cycles 0 and 1
  logic [15:0] nu_next [8];

  for (genvar i = 0; i < 8; i++) begin : g_frequency
    trl_frequency u_frequency (
      .clk            (clk),
      .step_start     (step_start),
      .integral_field (loop_gains[6:4]),
      .lower_first    (state_first[i]),
      .upper_first    (state_first[i + 8]),
      .lower_real     (error_real[i]),
      .lower_imag     (error_imag[i]),
      .upper_real     (error_real[i + 8]),
      .upper_imag     (error_imag[i + 8]),
      .lower_nu       (nu[i]),
      .upper_nu       (nu[i + 8]),
      .nu_next        (nu_next[i])
    );
  end

  // Survivor copy, also the phase advance of the winning symbol. Every mux
  // picks the symbol first and the parity last.
  for (genvar q = 0; q < STATES; q++) begin : g_copy
    logic [15:0]        even_theta [4];
    logic [15:0]        odd_theta [4];
    logic signed [15:0] even_nu [4];
    logic signed [15:0] odd_nu [4];
    logic [15:0]        theta_chosen;
    logic signed [15:0] nu_chosen;
    logic signed [15:0] nu_step;

    for (genvar v = 0; v < 4; v++) begin : g_candidate
      assign even_theta[v] = theta[predecessor(0, q, v)];
      assign odd_theta[v]  = theta[predecessor(1, q, v)];
      assign even_nu[v]    = nu[predecessor(0, q, v)];
      assign odd_nu[v]     = nu[predecessor(1, q, v)];
    end

    assign theta_chosen = state_parity[q] ? odd_theta[decision[q]] : even_theta[decision[q]];
    assign nu_chosen    = state_parity[q] ? odd_nu[decision[q]] : even_nu[decision[q]];
    assign nu_step      = nu_chosen >>> 4;

    assign add_x[STATES + q] = 22'(theta_chosen);
    assign add_y[STATES + q] = 22'(16'(nu_step));
    assign add_z[STATES + q] = 22'({advance(state_parity[q], decision[q]), 11'd0});
    assign theta_copy[q]     = add_sum[STATES + q][15:0];
    assign nu_copy[q]        = nu_chosen;
  end

  // Each half of nu is an array of its own, because the halves are written
  // on different gated clocks and a reader that infers memories cannot map
  // one array with two write clocks.
  logic               phase_clk;
  logic               frequency_clk;
  logic signed [15:0] lower_nu [8];
  logic signed [15:0] upper_nu [8];

  for (genvar q = 0; q < 8; q++) begin : g_nu
    assign nu[q]     = lower_nu[q];
    assign nu[q + 8] = upper_nu[q];
  end

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (step_start | phase[7]),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    for (int q = 0; q < STATES; q++) begin
      theta[q] <= state_error[q] ? theta_copy[q] : theta_next[q];
    end
    for (int q = 0; q < 8; q++) begin
      lower_nu[q] <= state_error[q] ? nu_copy[q] : nu_next[q];
    end
  end

  clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (phase[1] | phase[7]),
    .test_enable (scan_en),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    for (int q = 8; q < STATES; q++) begin
      upper_nu[q - 8] <= state_error[q] ? nu_copy[q] : nu_next[q - 8];
    end
  end

  // Lookups of cycle 0, one for each state that can be in group 0: states 0
  // to 3 for k = 4 and states 0, 4, 8 and 12 for k = 5. Each reads its filter
  // sum straight, because the filter and the lookup fill cycle 0.
  localparam int FIRST_LOOKUPS = 7;

  function automatic int first_state(input int lookup);
    first_state = (lookup < 4) ? lookup : 4 * (lookup - 3);
  endfunction

  function automatic int first_lookup(input int state);
    first_lookup = (state < 4) ? state : 3 + (state >> 2);
  endfunction

  logic [7:0]  first_index [FIRST_LOOKUPS];
  logic [23:0] first_value [FIRST_LOOKUPS];

  for (genvar f = 0; f < FIRST_LOOKUPS; f++) begin : g_first_lookup
    logic [11:0] cosine;
    logic [11:0] sine;

    assign first_index[f] = theta_next[first_state(f)][15:8];

    trl_lookup u_lookup (
      .index  (first_index[f]),
      .cosine (cosine),
      .sine   (sine)
    );

    assign first_value[f] = {sine, cosine};
  end

  // Stored for the phase error, one register for each of the seven
  logic        first_clk;
  logic [23:0] first_stored [FIRST_LOOKUPS];

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (step_start),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    for (int f = 0; f < FIRST_LOOKUPS; f++) begin
      first_stored[f] <= first_value[f];
    end
  end

  // Lookups of cycles 1 to 3: unit j serves the states of lookup_unit() = j
  logic [7:0]  lookup_index [4];
  logic [23:0] lookup_value [4];
  logic [1:0]  next_group;

  assign next_group = phase[2] ? 2'd3 : (phase[1] ? 2'd2 : 2'd1);

  for (genvar j = 0; j < 4; j++) begin : g_lookup
    logic [7:0]  member_index [4];
    logic [1:0]  next_member;
    logic [3:0]  member_select;
    logic [11:0] cosine;
    logic [11:0] sine;

    for (genvar a = 0; a < 4; a++) begin : g_member
      assign member_index[a] = theta[4 * a + ((j + a) & 3)][15:8];
    end

    // The member of the next cycle is decoded a cycle ahead, so that the
    // phase registers pass one and-or level to the lookup.
    assign next_member = lookup_parity ? next_group - 2'(j) : next_group;

    always_ff @(posedge clk) begin
      for (int a = 0; a < 4; a++) begin
        member_select[a] <= next_member == 2'(a);
      end
    end

    always_comb begin
      lookup_index[j] = '0;
      for (int a = 0; a < 4; a++) begin
        lookup_index[j] |= {8{member_select[a]}} & member_index[a];
      end
    end

    trl_lookup u_lookup (
      .index  (lookup_index[j]),
      .cosine (cosine),
      .sine   (sine)
    );

    assign lookup_value[j] = {sine, cosine};

    // own register for each gated clock
    for (genvar g = 1; g < 4; g++) begin : g_store
      logic        table_clk;
      logic [23:0] stored_value;

      clock_gate u_table_gate (
        .clk         (clk),
        .enable      (phase[g]),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
      );

      always_ff @(posedge table_clk) begin
        stored_value <= {sine, cosine};
      end

      assign table_value[j][g] = stored_value;
    end
  end

  // Multiplier operands, one cycle ahead. In cycles 0 to 3 each unit takes
  // candidate g of its state: the symbol u of the branch, the correlation
  // C(u, c) with c the decision of the predecessor, and {sin, cos} of the
  // predecessor straight from its lookup. For the phase errors, cycle 4
  // loads the entry of candidate 3 and cycle 5 that of the winner of
  // candidates 0 to 2, each with {cos, ~sin} from the stored table values.
  // in_c holds until slot cycle 9, which is cycle 6 of the step.
  logic       operand_load;
  logic [1:0] load_group;
  logic [1:0] acs_winner [STATES];
  logic       left_second [STATES];
  logic       third_loses [STATES];

  assign operand_load = step_start | phase[1] | phase[2] | phase[3];
  assign load_group   = {phase[2] | phase[3] | phase[4], phase[1] | phase[3] | phase[4]};

  // The symbol of candidate g is registered in its product cycle g + 1 and
  // chooses the predecessor metric of its path sum.
  logic       metric_load;
  logic [1:0] metric_group;

  assign metric_load  = phase[1] | phase[2] | phase[3] | phase[4];
  assign metric_group = {phase[3] | phase[4], phase[2] | phase[4]};

  logic [23:0] c_entry [16];

  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign c_entry[e] = in_c[24 * e +: 24];
  end

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load | phase[4] | phase[5]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  for (genvar q = 0; q < STATES; q++) begin : g_select
    logic [1:0]  group_symbol [4];
    logic [1:0]  group_correlative [4];
    logic [3:0]  group_entry [4];
    logic [3:0]  entry_left;
    logic [3:0]  entry_winner;
    logic [3:0]  entry_next;
    logic [3:0]  group_unit [4];
    logic [3:0]  table_select;
    logic        first_even;
    logic        first_odd;
    logic [23:0] table_next;
    logic [23:0] stored_table [4];
    logic [23:0] table_left;
    logic [23:0] table_winner;

    // the decisions of the step before are the correlative symbols
    for (genvar g = 0; g < 4; g++) begin : g_group
      localparam int EVEN_SYMBOL = ((q >> 2) - g) & 3;
      localparam int ODD_SYMBOL = (q - g) & 3;

      assign group_symbol[g]      = state_parity[q] ? 2'(ODD_SYMBOL) : 2'(EVEN_SYMBOL);
      assign group_correlative[g] = state_first[q] ? trellis_start[5:4]
                                  : (state_parity[q] ? decision[predecessor(1, q, ODD_SYMBOL)]
                                                     : decision[predecessor(0, q, EVEN_SYMBOL)]);
      assign group_entry[g]       = {group_symbol[g], group_correlative[g]};

      // the predecessor of candidate g is looked up in cycle g
      localparam int EVEN_UNIT = lookup_unit(predecessor(0, q, EVEN_SYMBOL));
      localparam int ODD_UNIT = lookup_unit(predecessor(1, q, ODD_SYMBOL));

      assign group_unit[g]   = state_parity[q] ? 4'(1 << ODD_UNIT) : 4'(1 << EVEN_UNIT);
      if (g == 0) begin : g_first
        assign stored_table[g] = state_parity[q]
                               ? first_stored[first_lookup(predecessor(1, q, ODD_SYMBOL))]
                               : first_stored[first_lookup(predecessor(0, q, EVEN_SYMBOL))];
      end else begin : g_later
        assign stored_table[g] = state_parity[q] ? table_value[ODD_UNIT][g] : table_value[EVEN_UNIT][g];
      end
    end

    // The lookup of the next candidate, one-hot and a cycle ahead, because
    // the lookups of cycle 0 end late.
    always_ff @(posedge clk) begin
      first_even <= capture & ~in_parity;
      first_odd  <= capture & in_parity;
      if (capture) begin
        table_select <= 4'd0;
      end else if (step_start | phase[1] | phase[2]) begin
        table_select <= group_unit[load_group + 2'd1];
      end else if (phase[3]) begin
        table_select <= 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (metric_load) begin
        symbol_select[q] <= group_symbol[metric_group];
      end
    end

    // winner of candidates 0 to 2, in the order of the compare-select
    assign entry_left   = left_second[q] ? group_entry[1] : group_entry[0];
    assign entry_winner = third_loses[q] ? entry_left : group_entry[2];
    assign entry_next   = phase[5] ? entry_winner : group_entry[load_group];

    assign table_left   = left_second[q] ? stored_table[1] : stored_table[0];
    assign table_winner = third_loses[q] ? table_left : stored_table[2];

    // The selects are one-hot and zero outside their cycles. The terms of
    // the later cycles are kept apart, so that the late lookups of cycle 0
    // pass a single and-or gate.
    (* keep *) logic [23:0] table_later;

    always_comb begin
      table_later = ({24{phase[4]}} & {stored_table[3][11:0], ~stored_table[3][23:12]})
                  | ({24{phase[5]}} & {table_winner[11:0], ~table_winner[23:12]});
      for (int u = 0; u < 4; u++) begin
        table_later |= {24{table_select[u]}} & lookup_value[u];
      end
    end

    assign table_next = table_later
                      | ({24{first_even}} & first_value[first_lookup(predecessor(0, q, q >> 2))])
                      | ({24{first_odd}} & first_value[first_lookup(predecessor(1, q, q & 3))]);

    // The correlation is stored as the radix-4 Booth digits of its real
    // (digits 0 to 5) and imaginary part (6 to 11), digit i from bits 2i+1,
    // 2i and 2i-1, so that the multipliers start from encoded digits.
    logic [23:0] c_next;

    assign c_next = c_entry[entry_next];

    always_ff @(posedge operand_clk) begin
      for (int part = 0; part < 2; part++) begin
        for (int i = 0; i < 6; i++) begin
          logic high;
          logic middle;
          logic low;
          high   = c_next[12 * part + 2 * i + 1];
          middle = c_next[12 * part + 2 * i];
          low    = (i == 0) ? 1'b0 : c_next[12 * part + 2 * i - 1];
          c_one[q][6 * part + i]      <= middle ^ low;
          c_two[q][6 * part + i]      <= (high & ~middle & ~low) | (~high & middle & low);
          c_negative[q][6 * part + i] <= high;
        end
      end
      table_operand[q] <= table_next;
    end
  end

  // Shared multipliers, two per state: branch products cos Cr and sin Ci,
  // phase-error products (~sin) Cr and cos Ci.
  for (genvar q = 0; q < STATES; q++) begin : g_multiply
    logic               product_clk;
    logic [17:0]        real_product;
    logic [17:0]        imag_product;
    logic signed [17:0] stored_real;
    logic signed [17:0] stored_imag;

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (phase[1] | phase[2] | phase[3] | phase[4] | phase[5] | (phase[6] & acs_winner[q] != 2'd3)),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    trl_multiplier u_real (
      .digit_one      (c_one[q][5:0]),
      .digit_two      (c_two[q][5:0]),
      .digit_negative (c_negative[q][5:0]),
      .multiplicand   (table_operand[q][11:0]),
      .product        (real_product)
    );

    trl_multiplier u_imag (
      .digit_one      (c_one[q][11:6]),
      .digit_two      (c_two[q][11:6]),
      .digit_negative (c_negative[q][11:6]),
      .multiplicand   (table_operand[q][23:12]),
      .product        (imag_product)
    );

    always_ff @(posedge product_clk) begin
      stored_real <= real_product;
      stored_imag <= imag_product;
    end

    assign product_real[q] = stored_real;
    assign product_imag[q] = stored_imag;
  end

  // Predecessor metrics, chosen in the path-sum cycle of each candidate
  for (genvar q = 0; q < STATES; q++) begin : g_metric_operand
    logic [15:0] even_metric [4];
    logic [15:0] odd_metric [4];
    logic        even_start [4];
    logic        odd_start [4];
    logic        start_chosen;

    for (genvar v = 0; v < 4; v++) begin : g_candidate
      localparam int EVEN_STATE = predecessor(0, q, v);
      localparam int ODD_STATE = predecessor(1, q, v);

      assign even_metric[v] = metric[EVEN_STATE];
      assign odd_metric[v]  = metric[ODD_STATE];
      assign even_start[v]  = trellis_start[3:0] == 4'(EVEN_STATE);
      assign odd_start[v]   = trellis_start[3:0] == 4'(ODD_STATE);
    end

    // A first step starts from 0 at the start state and a penalty elsewhere.
    assign start_chosen = state_parity[q] ? odd_start[symbol_select[q]] : even_start[symbol_select[q]];

    assign metric_operand[q] = state_first[q] ? (start_chosen ? 16'd0 : START_PENALTY)
                                              : (state_parity[q] ? odd_metric[symbol_select[q]]
                                                                 : even_metric[symbol_select[q]]);
  end

  // Path sums: predecessor metric plus the rounded branch metric
  for (genvar q = 0; q < STATES; q++) begin : g_path
    logic [21:0] path_sum;

    assign add_x[2 * STATES + q] = {metric_operand[q], 6'd32};
    assign add_y[2 * STATES + q] = 22'(product_real[q]);
    assign add_z[2 * STATES + q] = 22'(product_imag[q]);
    assign path_sum              = add_sum[2 * STATES + q];

    // Candidates 0 and 2 share a register, as do 1 and 3, because the
    // compare of cycle 4 has read the first of each pair before the second
    // is stored.
    for (genvar g = 0; g < 2; g++) begin : g_store
      logic        path_clk;
      logic [15:0] stored_path;

      clock_gate u_path_gate (
        .clk         (clk),
        .enable      (phase[g + 2] | phase[g + 4]),
        .test_enable (scan_en),
        .gated_clk   (path_clk)
      );

      always_ff @(posedge path_clk) begin
        stored_path <= path_sum[21:6];
      end

      assign path[q][g] = stored_path;
    end
  end

  // Compare-select. The first pair is compared in cycle 4 and its winner
  // against candidate 2 in cycle 5, so that cycle 6 holds one compare level.
  logic        left_clk;
  logic        third_clk;
  logic [15:0] left_metric [STATES];
  logic        left_over_third [STATES];

  clock_gate u_left_gate (
    .clk         (clk),
    .enable      (phase[4]),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (phase[5]),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  // Metrics wrap, so a is at least b when a - b is below half the range.
  function automatic logic at_least(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    at_least = ~difference[15];
  endfunction

  // Compares of cycles 4 (0 to 15) and 5 (16 to 31), and the two group
  // compares of the best-state search (32 and 33). a is at least b when
  // a - b is below half the range, and bit 15 of a + ~b + 1 takes its carry
  // from a binary tree over the carry in (leaf 0) and bits 0 to 14. Its
  // second and fourth levels are kept, so that the mapper cannot ripple it.
  localparam int COMPARES = 2 * STATES + 2;

  logic [15:0] compare_a [COMPARES];
  logic [15:0] compare_b [COMPARES];
  logic        compare_at_least [COMPARES];

  for (genvar k = 0; k < COMPARES; k++) begin : g_compare
    logic [30:0]           tree_generate;
    logic [30:0]           tree_propagate;
    (* keep *) logic [3:0] kept_second;
    (* keep *) logic       kept_fourth;

    assign kept_second = tree_generate[27:24];
    assign kept_fourth = tree_generate[30];

    assign tree_generate[15:0]  = {compare_a[k][14:0] & ~compare_b[k][14:0], 1'b1};
    assign tree_propagate[15:0] = {compare_a[k][14:0] ^ ~compare_b[k][14:0], 1'b0};

    for (genvar l = 1; l <= 4; l++) begin : g_level
      localparam int BASE = 32 - (32 >> l);
      localparam int CHILD = 32 - (64 >> l);

      for (genvar n = 0; n < (16 >> l); n++) begin : g_node
        assign tree_generate[BASE + n]  = tree_generate[CHILD + 2 * n + 1]
                                        | (tree_propagate[CHILD + 2 * n + 1] & tree_generate[CHILD + 2 * n]);
        assign tree_propagate[BASE + n] = tree_propagate[CHILD + 2 * n + 1] & tree_propagate[CHILD + 2 * n];
      end
    end

    assign compare_at_least[k] = ~(compare_a[k][15] ^ ~compare_b[k][15] ^ tree_generate[30]);
  end

  for (genvar q = 0; q < STATES; q++) begin : g_left
    logic second;

    assign compare_a[q]          = path[q][0];
    assign compare_b[q]          = path[q][1];
    assign compare_a[STATES + q] = left_metric[q];
    assign compare_b[STATES + q] = path[q][0];
    assign second                = ~compare_at_least[q];
    assign third_loses[q]        = compare_at_least[STATES + q];

    always_ff @(posedge left_clk) begin
      left_second[q] <= second;
      left_metric[q] <= second ? path[q][1] : path[q][0];
    end

    always_ff @(posedge third_clk) begin
      left_over_third[q] <= compare_at_least[STATES + q];
    end
  end

  logic [127:0] left_low;
  logic [127:0] left_high;
  logic [7:0]   second_low;
  logic [7:0]   second_high;
  logic [7:0]   over_low;
  logic [7:0]   over_high;
  logic [255:0] path_low;
  logic [255:0] path_high;
  logic [127:0] metric_low;
  logic [127:0] metric_high;
  logic [15:0]  winner_low;
  logic [15:0]  winner_high;
  logic [15:0]  acs_metric [STATES];

  for (genvar q = 0; q < 8; q++) begin : g_acs_inputs
    assign left_low[16 * q +: 16]   = left_metric[q];
    assign left_high[16 * q +: 16]  = left_metric[q + 8];
    assign second_low[q]            = left_second[q];
    assign second_high[q]           = left_second[q + 8];
    assign over_low[q]              = left_over_third[q];
    assign over_high[q]             = left_over_third[q + 8];
    assign path_low[32 * q +: 32]   = {path[q][1], path[q][0]};
    assign path_high[32 * q +: 32]  = {path[q + 8][1], path[q + 8][0]};
  end

  trl_acs u_acs_low (
    .left_metric     (left_low),
    .left_second     (second_low),
    .left_over_third (over_low),
    .path            (path_low),
    .metric          (metric_low),
    .winner          (winner_low)
  );

  trl_acs u_acs_high (
    .left_metric     (left_high),
    .left_second     (second_high),
    .left_over_third (over_high),
    .path            (path_high),
    .metric          (metric_high),
    .winner          (winner_high)
  );

  for (genvar q = 0; q < 8; q++) begin : g_acs_outputs
    assign acs_metric[q]       = metric_low[16 * q +: 16];
    assign acs_metric[q + 8]   = metric_high[16 * q +: 16];
    assign acs_winner[q]       = winner_low[2 * q +: 2];
    assign acs_winner[q + 8]   = winner_high[2 * q +: 2];
  end

  logic metric_clk;

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (phase[6]),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    for (int q = 0; q < STATES; q++) begin
      metric[q]   <= acs_metric[q];
      decision[q] <= branch_symbol(state_parity[q], 4'(q), acs_winner[q]);
    end
    word_first <= step_first;
    word_last  <= step_last;
  end

  // Best-state search over cycles 7 to 11 of the step. Groups of four
  // states are paired in cycles 7 to 10, and the two pair winners meet the
  // best so far a cycle later, with the earlier state kept on a tie. The
  // metrics of a step lie within half the modulo range, so the order of the
  // compares does not change the result.
  logic [15:0] group_metric [4];
  logic        group_left_second;
  logic        group_right_second;
  logic [15:0] left_value;
  logic [3:0]  left_index;
  logic [15:0] right_value;
  logic [3:0]  right_index;
  logic [1:0]  group_number;
  logic        keep_best;
  logic        take_left;
  logic [15:0] next_value;
  logic [3:0]  next_index;
  logic [3:0]  best_index;
  logic [15:0] best_value;

  assign group_number = {search[3] | search[4], search[2] | search[4]};

  for (genvar i = 0; i < 4; i++) begin : g_group_metric
    assign group_metric[i] = ({16{search[1]}} & metric[i])
                           | ({16{search[2]}} & metric[4 + i])
                           | ({16{search[3]}} & metric[8 + i])
                           | ({16{search[4]}} & metric[12 + i]);
  end

  assign compare_a[2 * STATES]     = group_metric[0];
  assign compare_b[2 * STATES]     = group_metric[1];
  assign compare_a[2 * STATES + 1] = group_metric[2];
  assign compare_b[2 * STATES + 1] = group_metric[3];
  assign group_left_second         = ~compare_at_least[2 * STATES];
  assign group_right_second        = ~compare_at_least[2 * STATES + 1];

  always_ff @(posedge clk) begin
    if (search[4:1] != 4'd0) begin
      left_value  <= group_left_second ? group_metric[1] : group_metric[0];
      left_index  <= {group_number, 1'b0, group_left_second};
      right_value <= group_right_second ? group_metric[3] : group_metric[2];
      right_index <= {group_number, 1'b1, group_right_second};
    end
  end

  assign keep_best  = ~search[2] & at_least(best_value, left_value) & at_least(best_value, right_value);
  assign take_left  = ~keep_best & at_least(left_value, right_value);
  assign next_value = keep_best ? best_value : (take_left ? left_value : right_value);
  assign next_index = keep_best ? best_index : (take_left ? left_index : right_index);

  always_ff @(posedge clk) begin
    if (search[5:2] != 4'd0) begin
      best_index <= next_index;
      best_value <= next_value;
    end
  end

  // Output registers
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (search[5]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int q = 0; q < STATES; q++) begin
      out_word[2 * q +: 2] <= decision[q];
    end
    out_best  <= next_index;
    out_first <= word_first;
    out_last  <= word_last;
  end

  // Loop checks: the lookups of a step read the phases that the survivor
  // copy of the step before wrote, through the loop filter in cycle 0.
  logic [255:0] theta_flat;
  logic [255:0] theta_copy_flat;

  for (genvar q = 0; q < STATES; q++) begin : g_flat
    assign theta_flat[16 * q +: 16]      = theta[q];
    assign theta_copy_flat[16 * q +: 16] = theta_copy[q];
  end

  copy_reaches_phase: assert property (@(posedge clk) disable iff (!rst_n)
    phase[7] |=> theta_flat == $past(theta_copy_flat));

  phase_held_between_steps: assert property (@(posedge clk) disable iff (!rst_n)
    !(step_start | phase[7]) |=> theta_flat == $past(theta_flat));

  for (genvar j = 0; j < 4; j++) begin : g_lookup_check
    first_lookup_from_filter: assert property (@(posedge clk) disable iff (!rst_n)
      step_start |-> first_index[first_lookup(lookup_state(lookup_parity, 0, j))]
                     == theta_next[lookup_state(lookup_parity, 0, j)][15:8]);

    for (genvar g = 1; g < 4; g++) begin : g_cycle
      later_lookup_from_phase: assert property (@(posedge clk) disable iff (!rst_n)
        phase[g] |-> lookup_index[j] == (lookup_parity ? theta[lookup_state(1, g, j)][15:8]
                                                       : theta[lookup_state(0, g, j)][15:8]));
    end
  end

endmodule
