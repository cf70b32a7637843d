// Golconda-DEMOD top-level testbench, checked against the reference model's cases.
`timescale 1ns / 1ps

module demod_tb;

  // packet figures
  localparam int PACKET_WORDS = 3168;
  localparam int PACKET_BYTES = 768;
  localparam int EQUALIZER_WORDS = 3122;
  localparam int ESTIMATE_BOUND = 6000;
  localparam int CACHE_LOAD_BOUND = 512;
  localparam int NOISE_WORD = 900;
  localparam int KEPT_WORD = 40;
  localparam int FREQUENCY_STEP_CYCLES = 812;
  localparam int STEP_TOLERANCE = 16;

  // case storage
  localparam int MAX_INPUTS = 16384;
  localparam int MAX_BYTES = 4096;
  localparam int MAX_PACKETS = 8;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_MASK = 12'h00C;
  localparam logic [11:0] PKT_COUNT = 12'h010;
  localparam logic [11:0] CUT_COUNT = 12'h014;
  localparam logic [11:0] DISCARD_COUNT = 12'h018;
  localparam logic [11:0] NOISE = 12'h01C;
  localparam logic [11:0] EST_CYCLES = 12'h020;
  localparam logic [11:0] ID = 12'h024;
  localparam logic [11:0] CFO_CTRL = 12'h028;
  localparam logic [11:0] FREQUENCY = 12'h02C;
  localparam logic [11:0] TABLE_BASE = 12'h400;
  localparam logic [11:0] GRAM_BASE = 12'h800;
  localparam logic [31:0] ID_BASE = 32'h444D0001;
  localparam logic [31:0] ID_FINAL = 32'h444D0002;

  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_RUN = 32'h2;
  localparam logic [31:0] STATUS_EST_BUSY = 32'h4;
  localparam logic [31:0] EVENT_PKT_DONE = 32'h1;
  localparam logic [31:0] EVENT_PKT_CUT = 32'h2;
  localparam logic [31:0] EVENT_DISCARD = 32'h4;

  // Minimum reset lengths: rst_n four hclk cycles, hresetn four clk cycles.
  localparam int CORE_RESET_HCLK_CYCLES = 4;
  localparam int FABRIC_RESET_CLK_CYCLES = 4;

  localparam int AHB_TIMEOUT = 2000;

  // run options
  string test_name = "workload";
  string then_name = "";
  int    run_number = 0;
  string revision = "base";
  bit    final_revision = 1'b0;
  logic [31:0] id_value = ID_BASE;
  logic [11:0] first_unmapped = 12'h028;
  string cases_dir = "tests/cases";
  int    seed = 1;
  real   clk_period = 12.0;
  real   hclk_period = 20.0;
  real   hclk_start = 3.0;

  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin : fabric_clock
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    hclk_start = 1.0 + real'(((seed * 7919) % 97)) * hclk_period / 100.0;
    #(hclk_start);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // design
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_sop = 1'b0;
  logic [31:0] smp_data = 32'd0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [7:0]  dec_data;
  logic        dec_sop;
  logic        dec_eop;
  logic        dec_err;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd0;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_out;

  // Another slave's wait state is modelled by holding ahb_hready low.
  logic hready_forced = 1'b0;
  assign ahb_hready = hready_forced ? 1'b0 : ahb_hreadyout;

  demod dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_sop       (smp_sop),
    .smp_data      (smp_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_sop       (dec_sop),
    .dec_eop       (dec_eop),
    .dec_err       (dec_err),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic fatal(input string message);
    fail(message);
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // case data, two cases at most
  logic [31:0] gram_image [512];
  logic [31:0] table_image [256];
  logic [63:0] input_a [MAX_INPUTS];
  logic [63:0] input_b [MAX_INPUTS];
  logic [10:0] output_a [MAX_BYTES];
  logic [10:0] output_b [MAX_BYTES];
  logic [63:0] packets_a [MAX_PACKETS];
  logic [63:0] packets_b [MAX_PACKETS];
  logic [31:0] counts_a [6];
  logic [31:0] counts_b [6];
  logic [31:0] frequency_a [MAX_PACKETS];
  logic [31:0] frequency_b [MAX_PACKETS];
  int          offset_a [MAX_PACKETS];
  int          offset_b [MAX_PACKETS];

  function automatic logic [63:0] input_entry(int slot, int index);
    return slot == 0 ? input_a[index] : input_b[index];
  endfunction

  function automatic logic [10:0] output_byte(int slot, int index);
    return slot == 0 ? output_a[index] : output_b[index];
  endfunction

  function automatic logic [63:0] packet_record(int slot, int index);
    return slot == 0 ? packets_a[index] : packets_b[index];
  endfunction

  function automatic logic [31:0] case_count(int slot, int index);
    return slot == 0 ? counts_a[index] : counts_b[index];
  endfunction

  function automatic int packet_offset(int slot, int index);
    return slot == 0 ? offset_a[index] : offset_b[index];
  endfunction

  function automatic logic [31:0] frequency_record(int slot, int index);
    return slot == 0 ? frequency_a[index] : frequency_b[index];
  endfunction

  // FREQUENCY as read: bits [31:16] copy bit 15
  function automatic logic [31:0] frequency_value(int slot, int index);
    logic [15:0] value;
    value = frequency_record(slot, index)[15:0];
    return {{16{value[15]}}, value};
  endfunction

  // A case with a posted CFO_CTRL write has a second legal outcome, which
  // is loaded into slot 1. Where the two differ, a packet's expected values
  // come from the outcome that the run showed (chosen_slot, -1 until then).
  bit two_outcomes = 1'b0;
  int chosen_slot = -1;
  bit outcome_differs [MAX_PACKETS];
  bit own_follows = 1'b1;
  bit next_follows = 1'b1;

  function automatic int outcome_slot(int slot, int index);
    return slot == 0 && two_outcomes && outcome_differs[index] ? chosen_slot : slot;
  endfunction

  task automatic load_images();
    for (int i = 0; i < 512; i++) begin
      gram_image[i] = 32'd0;
    end
    for (int i = 0; i < 256; i++) begin
      table_image[i] = 32'd0;
    end
    $readmemh({cases_dir, "/gram.hex"}, gram_image);
    $readmemh({cases_dir, "/table.hex"}, table_image);
    if (gram_image[511] == 32'd0 || table_image[8'hC0] == 32'd0) begin
      fatal({"memory images missing or empty in ", cases_dir});
    end
  endtask

  task automatic load_case(input int slot, input string name);
    string path;
    int    offset;
    path = {cases_dir, "/", name};
    for (int i = 0; i < 6; i++) begin
      if (slot == 0) counts_a[i] = 32'hFFFFFFFF;
      else counts_b[i] = 32'hFFFFFFFF;
    end
    for (int i = 0; i < MAX_PACKETS; i++) begin
      if (slot == 0) frequency_a[i] = 32'hFFFFFFFF;
      else frequency_b[i] = 32'hFFFFFFFF;
    end
    if (slot == 0) begin
      $readmemh({path, "/counts.hex"}, counts_a);
      $readmemh({path, "/input.hex"}, input_a);
      $readmemh({path, "/packets.hex"}, packets_a);
      $readmemh({path, "/output.hex"}, output_a);
      $readmemh({path, "/frequency.hex"}, frequency_a);
    end else begin
      $readmemh({path, "/counts.hex"}, counts_b);
      $readmemh({path, "/input.hex"}, input_b);
      $readmemh({path, "/packets.hex"}, packets_b);
      $readmemh({path, "/output.hex"}, output_b);
      $readmemh({path, "/frequency.hex"}, frequency_b);
    end
    if (case_count(slot, 0) == 32'hFFFFFFFF || case_count(slot, 0) > MAX_INPUTS
        || case_count(slot, 1) > MAX_BYTES || case_count(slot, 2) > MAX_PACKETS) begin
      fatal({"case ", name, " missing or too large in ", cases_dir});
    end
    offset = 0;
    for (int p = 0; p < int'(case_count(slot, 2)); p++) begin
      if (slot == 0) offset_a[p] = offset;
      else offset_b[p] = offset;
      offset += int'(packet_record(slot, p)[15:0]);
    end
    if (offset != int'(case_count(slot, 1))) begin
      fatal({"case ", name, ": packet byte counts do not add up"});
    end

    // The frequency file gives a value exactly where the packet file gives NOISE.
    for (int p = 0; p < int'(case_count(slot, 2)); p++) begin
      if (frequency_record(slot, p)[31:17] != 0 || frequency_record(slot, p)[16] != packet_record(slot, p)[17]) begin
        fatal($sformatf("case %s: frequency entry %0d missing or not matching the packet file", name, p));
      end
    end

    // A CFO_CTRL entry exists only for the final revision.
    for (int e = 0; e < int'(case_count(slot, 0)); e++) begin
      if (input_entry(slot, e)[34] && !final_revision) begin
        fatal({"case ", name, " writes CFO_CTRL and holds for the final revision only (+revision=final)"});
      end
    end
    $display("case %s: %0d entries, %0d bytes, %0d packets", name, case_count(slot, 0),
             case_count(slot, 1), case_count(slot, 2));
  endtask

  // next/ of the case in slot 0, which shares its input and counts
  task automatic load_next_outcome(input string name);
    string path;
    int    offset;
    int    listed;
    string differing;
    path = {cases_dir, "/", name, "/next"};
    for (int i = 0; i < 6; i++) begin
      counts_b[i] = counts_a[i];
    end
    for (int i = 0; i < MAX_PACKETS; i++) begin
      packets_b[i] = '1;
      frequency_b[i] = 32'hFFFFFFFF;
    end
    $readmemh({path, "/packets.hex"}, packets_b);
    $readmemh({path, "/output.hex"}, output_b);
    $readmemh({path, "/frequency.hex"}, frequency_b);
    offset = 0;
    differing = "";
    for (int p = 0; p < int'(counts_a[2]); p++) begin
      offset_b[p] = offset;
      listed = int'(packets_b[p][15:0]);
      outcome_differs[p] = packets_b[p] != packets_a[p] || frequency_b[p] != frequency_a[p];
      for (int b = 0; b < listed && !outcome_differs[p]; b++) begin
        outcome_differs[p] = output_b[offset + b] != output_a[offset_a[p] + b];
      end
      if (frequency_b[p][31:17] != 0 || frequency_b[p][16] != packets_b[p][17]) begin
        fatal($sformatf("case %s: next/ frequency entry %0d missing or not matching its packet file", name, p));
      end
      if (outcome_differs[p]) begin
        differing = {differing, $sformatf(" %0d", p)};
        if (packets_a[p][16] || packets_b[p][16]) begin
          fatal($sformatf("case %s: packet %0d differs between the outcomes and is cut", name, p));
        end
      end
      offset += listed;
    end
    if (offset != int'(counts_a[1]) || differing == "") begin
      fatal({"case ", name, ": next/ missing, not adding up or the same as the case"});
    end
    two_outcomes = 1'b1;
    chosen_slot = -1;
    own_follows = 1'b1;
    next_follows = 1'b1;
    $display("case %s: second outcome in next/, packets%s differ", name, differing);
  endtask

  function automatic bit has_posted_write(input int slot);
    for (int e = 0; e < int'(case_count(slot, 0)); e++) begin
      if (input_entry(slot, e)[35]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // cycle count and watchdog
  int cycle = 0;
  int watchdog_cycles = 400000;

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fatal($sformatf("watchdog: run %s not finished after %0d cycles", test_name, watchdog_cycles));
    end
  end

  // expected output
  typedef struct packed {
    logic [1:0] slot;
    logic [7:0] index;
    logic [15:0] listed;
    logic [15:0] offset;
    logic       cut;
    logic       exact_one;
  } expected_packet_t;

  expected_packet_t expected_queue[$];
  int packet_bytes_taken = 0;
  int bytes_taken = 0;
  int complete_packets = 0;
  int closing_bytes = 0;
  int silent_cuts = 0;
  int eop_cycles[$];

  task automatic expect_packet(input int slot, input int index, input bit exact_one = 1'b0);
    expected_packet_t packet;
    logic [63:0] record;
    record = packet_record(slot, index);
    packet.slot = 2'(slot);
    packet.index = 8'(index);
    packet.listed = record[15:0];
    packet.offset = 16'(packet_offset(slot, index));
    packet.cut = record[16];
    packet.exact_one = exact_one;
    expected_queue.push_back(packet);
  endtask

  task automatic expect_case(input int slot);
    for (int p = 0; p < int'(case_count(slot, 2)); p++) begin
      expect_packet(slot, p);
    end
  endtask

  function automatic bit is_closing(logic [10:0] value);
    return value[9] && value[10];
  endfunction

  task automatic take_byte(input logic [10:0] value);
    expected_packet_t packet;
    logic [10:0] wanted;
    int slot;
    bytes_taken++;
    forever begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("byte %03x taken with no packet expected", value));
        return;
      end
      packet = expected_queue[0];
      slot = outcome_slot(packet.slot, packet.index);
      if (slot < 0) begin
        follow_outcomes(packet.index, value, slot);
      end
      packet.listed = packet_record(slot, packet.index)[15:0];
      packet.offset = 16'(packet_offset(slot, packet.index));
      if (packet_bytes_taken == 0 && packet.cut && !is_closing(value)
          && (packet.listed == 0 || value != output_byte(slot, packet.offset))) begin
        expected_queue.pop_front();
        silent_cuts++;
        continue;
      end
      break;
    end

    if (is_closing(value)) begin
      if (!packet.cut) begin
        fail($sformatf("closing byte %03x inside complete packet %0d after %0d bytes", value,
                       packet.index, packet_bytes_taken));
      end else if (packet_bytes_taken == 0) begin
        fail($sformatf("closing byte for cut packet %0d, which offered no byte", packet.index));
      end else if (packet.exact_one && packet_bytes_taken != 1) begin
        fail($sformatf("cut packet %0d gave %0d bytes before its closing byte, expected the held byte only",
                       packet.index, packet_bytes_taken));
      end
      if (value[8] || value[7:0] != 8'd0) begin
        fail($sformatf("closing byte is %03x, expected data 0 without dec_sop", value));
      end
      expected_queue.pop_front();
      packet_bytes_taken = 0;
      closing_bytes++;
      return;
    end

    if (packet.cut && packet_bytes_taken >= int'(packet.listed)) begin
      fail($sformatf("cut packet %0d gave more than its %0d listed bytes", packet.index, packet.listed));
    end else begin
      wanted = output_byte(slot, int'(packet.offset) + packet_bytes_taken);
      if (value != wanted) begin
        fail($sformatf("packet %0d byte %0d is %03x, expected %03x (err, eop, sop, data)",
                       packet.index, packet_bytes_taken, value, wanted));
      end
    end
    packet_bytes_taken++;
    if (!packet.cut && packet_bytes_taken == int'(packet.listed)) begin
      expected_queue.pop_front();
      packet_bytes_taken = 0;
      complete_packets++;
      eop_cycles.push_back(cycle);
    end
  endtask

  // A core reset ends every packet on the port without a closing byte.
  task automatic abandon_output();
    expected_queue.delete();
    packet_bytes_taken = 0;
  endtask

  function automatic bit output_done();
    if (packet_bytes_taken != 0) begin
      return 1'b0;
    end
    foreach (expected_queue[i]) begin
      if (!expected_queue[i].cut) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // port rules, core clock
  bit          judging = 1'b0;
  bit          offer_pending = 1'b0;
  logic [10:0] offered_byte = 11'd0;
  logic [10:0] port_byte;
  assign port_byte = {dec_err, dec_eop, dec_sop, dec_data};

  always @(posedge clk) begin
    if (judging) begin
      if (!rst_n && !test_mode && $realtime > core_asserted_at) begin
        if (smp_ready !== 1'b0 || dec_valid !== 1'b0) begin
          fail($sformatf("smp_ready %b, dec_valid %b during core reset", smp_ready, dec_valid));
        end
        // The head entry of the decision FIFO is reset with the rest.
        if (port_byte !== 11'd0) begin
          fail($sformatf("decision byte and flags %03x during core reset, expected 0", port_byte));
        end
        offer_pending = 1'b0;
      end else if (rst_n) begin
        if ($isunknown({smp_ready, dec_valid})) begin
          fail("smp_ready or dec_valid unknown");
        end
        if (offer_pending && (dec_valid !== 1'b1 || port_byte !== offered_byte)) begin
          fail($sformatf("offered byte %03x changed to %03x (dec_valid %b) before it was taken",
                         offered_byte, port_byte, dec_valid));
        end
        if (dec_valid === 1'b1) begin
          if ($isunknown(port_byte)) begin
            fail("decision byte or flags unknown while dec_valid is high");
          end
          if (dec_err && !dec_eop) begin
            fail("dec_err without dec_eop");
          end
          if (dec_ready) begin
            take_byte(port_byte);
          end
        end else if (dec_err !== 1'b0) begin
          fail("dec_err high with no byte offered");
        end
        offer_pending = dec_valid && !dec_ready;
        offered_byte = port_byte;
      end
      if (!hresetn && !test_mode && $realtime > fabric_asserted_at
          && (irq !== 1'b0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("irq %b, hreadyout %b, hresp %b during fabric reset", irq, ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // port rules, fabric clock
  bit ahb_data_phase = 1'b0;
  bit ahb_error_first = 1'b0;

  always @(posedge hclk) begin
    if (judging) begin
      if (!hresetn && !test_mode && $realtime > fabric_asserted_at) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0) begin
          fail($sformatf("hreadyout %b, hresp %b, irq %b during fabric reset", ahb_hreadyout, ahb_hresp, irq));
        end
        ahb_data_phase = 1'b0;
        ahb_error_first = 1'b0;
      end else if (hresetn) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
          fail("hreadyout, hresp or irq unknown");
        end
        if (!ahb_data_phase && (!ahb_hreadyout || ahb_hresp)) begin
          fail($sformatf("hreadyout %b, hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
        end
        if (ahb_error_first && !(ahb_hresp && ahb_hreadyout)) begin
          fail("ERROR response without its second cycle");
        end
        if (ahb_hresp && ahb_hreadyout && !ahb_error_first) begin
          fail("ERROR response without its first cycle");
        end
        ahb_error_first = ahb_hresp && !ahb_hreadyout;
        if (ahb_hready) begin
          ahb_data_phase = ahb_hsel && ahb_htrans[1];
        end
      end
      if (!rst_n && !test_mode && $realtime > core_asserted_at && (smp_ready !== 1'b0 || dec_valid !== 1'b0)) begin
        fail("smp_ready or dec_valid high during core reset");
      end
    end
  end

  // AHB master
  bit   bus_busy = 1'b0;
  int   last_wait_states = 0;
  real  last_completed_at = 0.0;
  real  address_taken_at = 0.0;
  int   address_taken_cycle = 0;
  logic [11:0] address_taken_address = 12'd0;
  bit   address_taken_write = 1'b0;
  event address_taken;

  task automatic bus_acquire();
    while (bus_busy) begin
      @(negedge hclk);
    end
    bus_busy = 1'b1;
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random32());
    ahb_hwrite = random32() & 1;
    ahb_hsize = 3'(random32());
  endtask

  // One single transfer. With now set, the address phase is driven at once,
  // otherwise at the next falling edge of hclk. aborted is set when hresetn
  // falls before the transfer ends.
  //
  // Every access runs in the master process below, so that Verilator builds
  // the transfer once instead of inlining it at each of the bench's accesses.
  // Callers queue for the process in the order in which they arrive.
  bit          access_requested = 1'b0;
  bit          access_claimed = 1'b0;
  bit          access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic [2:0]  access_size;
  bit          access_now;
  logic [31:0] access_rdata;
  bit          access_error;
  bit          access_aborted;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            output bit aborted, input bit now = 1'b0);
    while (access_claimed) begin
      wait (!access_claimed);
    end
    access_claimed = 1'b1;
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    access_size = size;
    access_now = now;
    access_requested = 1'b1;
    wait (!access_requested);
    rdata = access_rdata;
    error = access_error;
    aborted = access_aborted;
    access_claimed = 1'b0;
  endtask

  initial begin : master
    forever begin
      wait (access_requested);
      transfer(access_write, access_address, access_wdata, access_size, access_rdata, access_error,
               access_aborted, access_now);
      access_requested = 1'b0;
    end
  end

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error,
                          output bit aborted, input bit now);
    int waited;
    bus_acquire();
    rdata = 32'd0;
    error = 1'b0;
    aborted = 1'b0;
    if (!now) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;

    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hready) begin
        break;
      end
      if (++waited > AHB_TIMEOUT) begin
        fatal($sformatf("AHB address phase at %03x not taken", address));
      end
    end
    address_taken_at = $realtime;
    address_taken_cycle = cycle;
    address_taken_address = address;
    address_taken_write = write;
    -> address_taken;

    if (!aborted) begin
      @(negedge hclk);
      bus_idle();
      ahb_hwdata = write ? wdata : random32();
      waited = 0;
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          aborted = 1'b1;
          break;
        end
        if (ahb_hreadyout) begin
          break;
        end
        if (++waited > AHB_TIMEOUT) begin
          fatal($sformatf("AHB access at %03x never completed", address));
        end
      end
      rdata = ahb_hrdata;
      error = ahb_hresp;
      last_wait_states = waited;
      last_completed_at = $realtime;
      if (!aborted && !write && !error && $isunknown(rdata)) begin
        fail($sformatf("read data of %03x unknown", address));
      end
    end
    if (aborted) begin
      bus_idle();
    end
    bus_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_access(1'b0, address, 32'd0, 3'd2, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("read of %03x: %s", address, aborted ? "aborted" : "ERROR response"));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_access(1'b1, address, data, 3'd2, unused, error, aborted);
    if (error || aborted) begin
      fail($sformatf("write of %08x to %03x: %s", data, address, aborted ? "aborted" : "ERROR response"));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] wanted,
                             input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: %03x reads %08x, expected %08x under mask %08x", what, address, data, wanted, mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_access(write, address, wdata, size, data, error, aborted);
    if (!error) begin
      fail($sformatf("%s: %s of %03x, size %0d, got OKAY instead of ERROR", what, write ? "write" : "read",
                     address, size));
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input int limit,
                             input string what);
    logic [31:0] data;
    int start;
    start = cycle;
    forever begin
      reg_read(STATUS, data);
      if ((data & mask) == wanted) begin
        break;
      end
      if (cycle - start > limit) begin
        fatal($sformatf("%s: STATUS is %08x after %0d cycles", what, data, limit));
      end
      hclk_cycles(8);
    end
  endtask

  // firmware steps
  task automatic write_images();
    int index;
    for (int a = 0; a < 512; a++) begin
      reg_write(GRAM_BASE + 12'(4 * a), gram_image[a]);
    end
    for (int a = 0; a < 256; a++) begin
      reg_write(TABLE_BASE + 12'(4 * a), table_image[a]);
    end
    for (int i = 0; i < 12; i++) begin
      index = i == 0 ? 0 : i == 1 ? 511 : random_range(0, 511);
      expect_read(GRAM_BASE + 12'(4 * index), 32'hFFFFFFFF, gram_image[index], "Gram read-back");
      index = i == 0 ? 0 : i == 1 ? 255 : random_range(0, 255);
      expect_read(TABLE_BASE + 12'(4 * index), 32'hFFFFFFFF, table_image[index], "table read-back");
    end
  endtask

  task automatic enable_and_wait();
    int start;
    reg_write(CTRL, 32'd1);
    start = cycle;
    wait_status(STATUS_RUN, STATUS_RUN, 4 * CACHE_LOAD_BOUND, "RUN after ENABLE");
    if (cycle - start > CACHE_LOAD_BOUND + 64) begin
      fail($sformatf("RUN seen %0d cycles after ENABLE was written", cycle - start));
    end
    @(negedge clk);
  endtask

  // sample source
  bit source_stop = 1'b0;
  bit source_busy = 1'b0;
  int words_taken = 0;
  int source_wait = 0;
  int source_wait_run = 0;
  int source_wait_longest = 0;
  int source_packet = -1;
  int source_packet_word = 0;
  int last_sop_cycle = 0;
  int last_word_cycle = 0;
  int sops_taken = 0;
  int words_since_reset = 0;
  real word_offered_at = 0.0;
  real word_taken_at = 0.0;

  always @(negedge clk) begin
    if (!smp_valid) begin
      smp_data = random32();
      smp_sop = random32() & 1;
    end
  end

  // Called at a falling edge of clk, returns at the falling edge after the
  // transfer. The idle cycles count from the cycle after the last transfer.
  task automatic send_word(input logic [31:0] data, input bit sop, input int idle);
    smp_valid = 1'b0;
    repeat (idle) @(negedge clk);
    smp_valid = 1'b1;
    smp_data = data;
    smp_sop = sop;
    word_offered_at = $realtime;
    source_wait_run = 0;
    forever begin
      @(posedge clk);
      if (smp_ready === 1'b1) begin
        word_taken_at = $realtime;
        break;
      end
      source_wait++;
      source_wait_run++;
      if (source_wait_run > source_wait_longest) begin
        source_wait_longest = source_wait_run;
      end
    end
    words_taken++;
    words_since_reset++;
    last_word_cycle = cycle;
    if (sop) begin
      last_sop_cycle = cycle;
      sops_taken++;
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  bit noise_checks = 1'b1;
  int noise_checked = 0;
  int frequency_checked = 0;
  int kept_checked = 0;

  // register values as read at word 900, by packet of the case
  logic [31:0] noise_read [MAX_PACKETS];
  logic [31:0] cycles_read [MAX_PACKETS];
  logic [31:0] frequency_read [MAX_PACKETS];
  bit          cycles_valid [MAX_PACKETS];

  // FREQUENCY loads with NOISE and EST_CYCLES when an estimate ends.
  task automatic check_noise(input int slot, input int index);
    logic [63:0] record;
    logic [31:0] data;
    logic [31:0] frequency;
    if (outcome_slot(slot, index) < 0) begin
      reg_read(NOISE, data);
      reg_read(FREQUENCY, frequency);
      choose_outcome(index, data, frequency);
    end
    slot = outcome_slot(slot, index);
    record = packet_record(slot, index);
    if (record[17]) begin
      noise_checked++;
      reg_read(NOISE, data);
      noise_read[index] = data;
      if (data !== record[63:32]) begin
        fail($sformatf("NOISE of packet %0d: %03x reads %08x, expected %08x", index, NOISE, data, record[63:32]));
      end
      reg_read(EST_CYCLES, data);
      cycles_read[index] = data;
      cycles_valid[index] = 1'b1;
      if (data == 0 || data > ESTIMATE_BOUND) begin
        fail($sformatf("EST_CYCLES of packet %0d is %0d", index, data));
      end
      if (final_revision) begin
        frequency_checked++;
        reg_read(FREQUENCY, data);
        frequency_read[index] = data;
        if (data !== frequency_value(slot, index)) begin
          fail($sformatf("FREQUENCY of packet %0d: %03x reads %08x, expected %08x", index, FREQUENCY, data,
                         frequency_value(slot, index)));
        end
      end
    end
  endtask

  // The last finished estimate, which NOISE, EST_CYCLES and FREQUENCY hold in
  // the final revision until the next one ends. A cut that aborts an estimate
  // leaves them as they were, and a core reset clears them. The case's NOISE
  // stands for a packet only when the run sent it at least GIVEN_WORDS words,
  // since a run may cut a packet earlier than its case. A packet cut without
  // it counts as aborted only when it was cut before its word 63 or less than
  // ABORT_SURE_CYCLES after it, which no estimator program can finish in;
  // otherwise the registers are taken as unknown.
  localparam int GIVEN_WORDS = 814;
  localparam int ABORT_SURE_CYCLES = 512;

  bit          open_packet = 1'b0;
  int          open_slot = 0;
  int          open_index = 0;
  int          open_word63_cycle = -1;
  int          open_words = 0;
  bit          kept_known = 1'b1;
  bit          kept_cycles_known = 1'b1;
  logic [31:0] kept_noise = 32'd0;
  logic [31:0] kept_cycles = 32'd0;
  logic [31:0] kept_frequency = 32'd0;

  task automatic close_packet(input int end_cycle);
    logic [63:0] record;
    int slot;
    if (!open_packet) begin
      return;
    end
    slot = outcome_slot(open_slot, open_index);
    record = packet_record(slot < 0 ? 0 : slot, open_index);
    if (slot < 0) begin
      kept_known = 1'b0;
    end else if (record[17] && open_words >= GIVEN_WORDS) begin
      kept_known = 1'b1;
      kept_noise = record[63:32];
      kept_frequency = frequency_value(slot, open_index);
      kept_cycles_known = cycles_valid[open_index];
      kept_cycles = cycles_read[open_index];
    end else if (open_word63_cycle >= 0 && end_cycle - open_word63_cycle >= ABORT_SURE_CYCLES) begin
      kept_known = 1'b0;
    end
    open_packet = 1'b0;
  endtask

  always @(negedge rst_n) begin
    open_packet = 1'b0;
    kept_known = 1'b1;
    kept_cycles_known = 1'b1;
    kept_noise = 32'd0;
    kept_cycles = 32'd0;
    kept_frequency = 32'd0;
  end

  task automatic check_kept(input string when);
    logic [31:0] data;
    if (!kept_known) begin
      return;
    end
    kept_checked++;
    reg_read(NOISE, data);
    if (data !== kept_noise) begin
      fail($sformatf("NOISE %s reads %08x, expected %08x of the last finished estimate", when, data, kept_noise));
    end
    if (kept_cycles_known) begin
      reg_read(EST_CYCLES, data);
      if (data !== kept_cycles) begin
        fail($sformatf("EST_CYCLES %s reads %0d, expected %0d of the last finished estimate", when, data,
                       kept_cycles));
      end
    end
    reg_read(FREQUENCY, data);
    if (data !== kept_frequency) begin
      fail($sformatf("FREQUENCY %s reads %08x, expected %08x of the last finished estimate", when, data,
                     kept_frequency));
    end
  endtask

  int cfo_writes = 0;

  // A posted CFO_CTRL write lets the stream go on from its address phase.
  // The bench notes when its response comes (ahb_hreadyout rising) and when
  // word 63 of the packet after it is offered and taken.
  bit  posted_busy = 1'b0;
  bit  posted_open = 1'b0;
  real posted_response_at = -1.0;
  real posted_completed_at = -1.0;
  real window_offered_at = -1.0;
  real window_taken_at = -1.0;
  int  window_packet = -1;

  task automatic post_cfo_write(input logic [31:0] value);
    if (posted_busy) begin
      fatal("a posted CFO_CTRL write while the last one is still open");
    end
    posted_busy = 1'b1;
    posted_open = 1'b1;
    posted_response_at = -1.0;
    posted_completed_at = -1.0;
    window_offered_at = -1.0;
    window_taken_at = -1.0;
    cfo_writes++;
    fork
      begin
        reg_write(CFO_CTRL, value);
        posted_completed_at = last_completed_at;
        posted_busy = 1'b0;
      end
      begin
        do @(address_taken); while (!address_taken_write || address_taken_address != CFO_CTRL);
        @(posedge ahb_hreadyout);
        posted_response_at = $realtime;
      end
    join_none
    do @(address_taken); while (!address_taken_write || address_taken_address != CFO_CTRL);
    @(negedge clk);
  endtask

  // Outcomes that the interface document allows for the posted write, by
  // the time of its response: 1 the case's own (the write applies to the
  // packet), 2 next/ (from the packet after it), 3 either.
  function automatic int allowed_window_outcomes();
    if (posted_response_at < 0.0 || window_taken_at < 0.0) begin
      return 0;
    end
    if (posted_response_at < window_offered_at) begin
      return 1;
    end
    if (posted_response_at > window_taken_at + 2.0 * clk_period + 5.0 * hclk_period) begin
      return 2;
    end
    return 3;
  endfunction

  // The outcome that the run took, from whichever shows it first: a byte
  // that only one outcome lists, or NOISE and FREQUENCY at word 900.
  task automatic settle_outcome(input int index, input int slot, input string evidence);
    int allowed;
    string names [4];
    string effect;
    names = '{"neither", "the case's own", "next/", "either"};
    effect = "uncorrected, the write applied to it";
    if (slot == 1) begin
      effect = "corrected, the write applied from the next packet";
    end
    allowed = allowed_window_outcomes();
    chosen_slot = slot;
    $display("posted CFO_CTRL write: response %0.1f ns after word 63 of packet %0d was taken (%0.1f ns after it was offered, transfer ended %0.1f ns after it was taken), so the interface allows %s",
             posted_response_at - window_taken_at, window_packet, posted_response_at - window_offered_at,
             posted_completed_at - window_taken_at, names[allowed]);
    $display("OUTCOME packet %0d %s (%s, shown by %s at cycle %0d)", index, effect, names[slot + 1], evidence,
             cycle);
    if ((allowed & (slot == 0 ? 1 : 2)) == 0) begin
      fail($sformatf("packet %0d took the outcome of %s, which a response at that time does not allow",
                     index, names[slot + 1]));
    end
  endtask

  task automatic choose_outcome(input int index, input logic [31:0] noise, input logic [31:0] frequency);
    bit own;
    bit late;
    if (chosen_slot >= 0) begin
      return;
    end
    own = noise === packets_a[index][63:32] && frequency === frequency_value(0, index);
    late = noise === packets_b[index][63:32] && frequency === frequency_value(1, index);
    if (own && late) begin
      fatal($sformatf("packet %0d: both outcomes give the same NOISE and FREQUENCY", index));
    end
    if (!own && !late) begin
      fail($sformatf("packet %0d: NOISE %08x and FREQUENCY %08x match neither outcome (%08x, %08x or %08x, %08x)",
                     index, noise, frequency, packets_a[index][63:32], frequency_value(0, index),
                     packets_b[index][63:32], frequency_value(1, index)));
    end
    settle_outcome(index, own ? 0 : 1, $sformatf("NOISE %0d and FREQUENCY %0d", noise, $signed(frequency)));
  endtask

  // A byte of an undecided packet is held to both outcomes until one of
  // them stops listing it.
  task automatic follow_outcomes(input int index, input logic [10:0] value, output int slot);
    own_follows &= value == output_a[offset_a[index] + packet_bytes_taken];
    next_follows &= value == output_b[offset_b[index] + packet_bytes_taken];
    slot = next_follows && !own_follows ? 1 : 0;
    if (own_follows != next_follows) begin
      settle_outcome(index, slot, $sformatf("byte %0d (%03x)", packet_bytes_taken, value));
    end
  endtask

  // Every play runs in the source process below, so that Verilator builds its
  // body once instead of inlining it at each call.
  int play_slot = 0;
  int play_first = 0;
  int play_count = 0;
  int play_first_packet = 0;
  bit play_requested = 1'b0;

  task automatic play(input int slot, input int first, input int count, input int first_packet = 0);
    source_busy = 1'b1;
    play_slot = slot;
    play_first = first;
    play_count = count;
    play_first_packet = first_packet;
    play_requested = 1'b1;
    wait (!play_requested);
  endtask

  initial begin : source
    forever begin
      wait (play_requested);
      play_entries(play_slot, play_first, play_count, play_first_packet);
      play_requested = 1'b0;
    end
  end

  task automatic play_entries(input int slot, input int first, input int count, input int first_packet);
    logic [63:0] entry;
    int idle;
    source_busy = 1'b1;
    source_packet = first_packet - 1;
    @(negedge clk);
    for (int e = first; e < first + count && !source_stop; e++) begin
      entry = input_entry(slot, e);
      idle = int'(entry[63:40]);
      if (entry[33]) begin
        repeat (idle) @(negedge clk);
        reg_write(CTRL, entry[31:0]);
        if (entry[0]) begin
          wait_status(STATUS_RUN, STATUS_RUN, 4 * CACHE_LOAD_BOUND, "RUN after ENABLE");
        end else begin
          after_disable();
        end
        @(negedge clk);
      end else if (entry[34] && entry[35]) begin
        repeat (idle) @(negedge clk);
        post_cfo_write(entry[31:0]);
      end else if (entry[34]) begin
        repeat (idle) @(negedge clk);
        reg_write(CFO_CTRL, entry[31:0]);
        cfo_writes++;
        @(negedge clk);
      end else begin
        if (entry[32]) begin
          source_packet++;
          source_packet_word = 0;
        end else begin
          source_packet_word++;
        end
        send_word(entry[31:0], entry[32], idle);
        if (entry[32]) begin
          close_packet(cycle);
          open_packet = 1'b1;
          open_slot = slot;
          open_index = source_packet;
          open_word63_cycle = -1;
          open_words = 0;
          cycles_valid[source_packet] = 1'b0;
        end
        open_words++;
        if (open_packet && source_packet_word == 63) begin
          open_word63_cycle = cycle;
        end
        if (posted_open && source_packet_word == 63) begin
          posted_open = 1'b0;
          window_offered_at = word_offered_at;
          window_taken_at = word_taken_at;
          window_packet = source_packet;
        end
        if (noise_checks && final_revision && open_packet && source_packet_word == KEPT_WORD) begin
          fork
            check_kept($sformatf("at word %0d of packet %0d", KEPT_WORD, source_packet));
          join_none
        end
        if (noise_checks && entry[32] == 1'b0 && source_packet >= 0 && source_packet_word == NOISE_WORD) begin
          fork
            check_noise(slot, source_packet);
          join_none
        end
      end
    end
    source_busy = 1'b0;
  endtask

  task automatic stop_source();
    source_stop = 1'b1;
    while (source_busy) begin
      @(negedge clk);
    end
    source_stop = 1'b0;
  endtask

  // Hook of the disable run, after a CTRL write that clears ENABLE.
  bit disable_hook = 1'b0;

  task automatic after_disable();
    if (disable_hook) begin
      wait_status(STATUS_IDLE, STATUS_IDLE, 60000, "IDLE after ENABLE was cleared");
      check_table_access();
    end
  endtask

  // decision sink
  int  ready_percent = 100;
  int  hold_until = 0;
  bit  hold_on_cut_sop = 1'b0;
  bit  holding = 1'b0;
  int  hold_start = -1;
  int  hold_release_after_cut = 3000;
  int  cut_sop = 0;
  int  stall_after_bytes = -1;
  int  stall_length = 0;
  bit  stall_done = 1'b0;

  always @(negedge clk) begin
    bit ready;
    ready = random_range(0, 99) < ready_percent;
    if (cycle < hold_until) begin
      ready = 1'b0;
    end
    if (!stall_done && stall_after_bytes >= 0 && bytes_taken >= stall_after_bytes) begin
      stall_done = 1'b1;
      hold_until = cycle + stall_length;
      ready = 1'b0;
    end
    if (hold_on_cut_sop && !holding && hold_start < 0 && dec_valid && dec_sop && rst_n
        && expected_queue.size() > 0 && expected_queue[0].cut && packet_bytes_taken == 0) begin
      holding = 1'b1;
      hold_start = cycle;
    end
    if (holding) begin
      ready = 1'b0;
      if (cut_sop > 0 && sops_taken >= cut_sop && cycle > last_sop_cycle + hold_release_after_cut) begin
        holding = 1'b0;
      end
    end
    dec_ready = ready;
  end

  // end of a case
  int  base_pkt_count = 0;
  int  base_cut_count = 0;
  int  base_discard_count = 0;
  int  extra_discards = 0;

  task automatic wait_output(input int limit, input string what);
    int start;
    start = cycle;
    while (!output_done()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fatal($sformatf("%s: output incomplete after %0d cycles, %0d packets left, %0d bytes into the current one",
                        what, limit, expected_queue.size(), packet_bytes_taken));
      end
    end
  endtask

  task automatic finish_case(input int slot);
    logic [31:0] events;
    int quiet;
    while (source_busy) begin
      @(negedge clk);
    end
    wait_output(80000, "end of case");
    wait_status(STATUS_IDLE | STATUS_EST_BUSY, STATUS_IDLE, 80000, "IDLE at the end of the case");
    quiet = bytes_taken;
    if (final_revision && noise_checks) begin
      close_packet(cycle);
      check_kept("at the end of the case");
    end
    expect_read(PKT_COUNT, 32'hFFFFFFFF, case_count(slot, 3) + base_pkt_count, "PKT_COUNT");
    expect_read(CUT_COUNT, 32'hFFFFFFFF, case_count(slot, 4) + base_cut_count, "CUT_COUNT");
    expect_read(DISCARD_COUNT, 32'hFFFFFFFF, case_count(slot, 5) + base_discard_count + extra_discards,
                "DISCARD_COUNT");
    events = 32'd0;
    if (case_count(slot, 3) != 0) events |= EVENT_PKT_DONE;
    if (case_count(slot, 4) != 0) events |= EVENT_PKT_CUT;
    if (case_count(slot, 5) + extra_discards != 0) events |= EVENT_DISCARD;
    expect_read(IRQ_STATUS, 32'h7, events, "IRQ_STATUS at the end of the case");
    hclk_cycles(4);
    if (irq !== (events != 0)) begin
      fail($sformatf("irq is %b with IRQ_STATUS %0x and IRQ_MASK 7", irq, events));
    end
    reg_write(IRQ_STATUS, 32'h7);
    expect_read(IRQ_STATUS, 32'h7, 32'd0, "IRQ_STATUS after clearing");
    hclk_cycles(8);
    if (irq !== 1'b0) begin
      fail("irq still high after IRQ_STATUS was cleared");
    end
    if (bytes_taken != quiet || dec_valid) begin
      fail("decision byte after the last expected one");
    end
    base_pkt_count += int'(case_count(slot, 3));
    base_cut_count += int'(case_count(slot, 4));
    base_discard_count += int'(case_count(slot, 5)) + extra_discards;
    extra_discards = 0;
  endtask

  // resets
  real core_reset_length = 80.0;
  real fabric_reset_length = 48.0;
  real core_asserted_at = -1.0;
  real fabric_asserted_at = -1.0;

  // Both resets fall at 0.1 ns, before the first edge of either clock, and
  // are held for the longer minimum length once hclk runs. A reset net that
  // starts at 0 in a random start has no falling edge, so its flops are only
  // reset by the first clock edge, and judging waits for the second hclk
  // edge. The first access waits for the fourth hclk cycle and for 116 ns
  // after rst_n.
  initial begin : power_up_reset
    #(0.1);
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_asserted_at = $realtime;
    fabric_asserted_at = $realtime;
  end

  task automatic initial_reset();
    core_reset_length = real'(CORE_RESET_HCLK_CYCLES) * hclk_period;
    fabric_reset_length = real'(FABRIC_RESET_CLK_CYCLES) * clk_period;
    @(posedge hclk);
    #(hclk_period + 0.1);
    judging = 1'b1;
    #((core_reset_length > fabric_reset_length ? core_reset_length : fabric_reset_length) - hclk_period - 0.1);
    rst_n = 1'b1;
    hresetn = 1'b1;
    hclk_cycles(8);
    @(negedge clk);
  endtask

  task automatic setup();
    if (run_number == 0) begin
      initial_reset();
    end
    expect_read(ID, 32'hFFFFFFFF, id_value, "ID");
    write_images();
    reg_write(IRQ_MASK, 32'h7);
    enable_and_wait();
  endtask

  // table access after the block is disabled and idle
  task automatic check_table_access();
    int index;
    for (int i = 0; i < 4; i++) begin
      index = random_range(0, 255);
      expect_read(TABLE_BASE + 12'(4 * index), 32'hFFFFFFFF, table_image[index], "table read while idle");
      reg_write(TABLE_BASE + 12'(4 * index), table_image[index]);
      index = random_range(0, 511);
      expect_read(GRAM_BASE + 12'(4 * index), 32'hFFFFFFFF, gram_image[index], "Gram read while idle");
    end
  endtask

  // Table window accesses in a cache load that ENABLE started and a clearing
  // write left running. The block is idle, so the window is open, and each
  // access must wait for the last read of the load. The measured length shows
  // that the access met the load, because one that missed it takes about as
  // long as a plain access.
  task automatic window_during_load();
    int plain;
    int index;
    int written;

    // plain access, no load running
    plain = 0;
    for (int i = 0; i < 8; i++) begin
      index = random_range(0, 255);
      expect_read(TABLE_BASE + 12'(4 * index), 32'hFFFFFFFF, table_image[index], "table read with no cache load");
      if (cycle - address_taken_cycle > plain) begin
        plain = cycle - address_taken_cycle;
      end
    end

    // read in a load
    reg_write(CTRL, 32'd1);
    reg_write(CTRL, 32'd0);
    index = random_range(0, 255);
    expect_read(TABLE_BASE + 12'(4 * index), 32'hFFFFFFFF, table_image[index], "table read during a cache load");
    check_load_wait("table read", plain);

    // A write during the load reaches the memory but not the cache, so the
    // word is restored before the next load.
    written = random_range(0, 47);
    reg_write(CTRL, 32'd1);
    reg_write(CTRL, 32'd0);
    reg_write(TABLE_BASE + 12'(4 * written), ~table_image[written]);
    check_load_wait("table write", plain);
    expect_read(TABLE_BASE + 12'(4 * written), 32'hFFFFFFFF, ~table_image[written],
                "table word written during a cache load");
    reg_write(TABLE_BASE + 12'(4 * written), table_image[written]);
    expect_read(TABLE_BASE + 12'(4 * written), 32'hFFFFFFFF, table_image[written], "table word restored");
  endtask

  task automatic check_load_wait(input string what, input int plain);
    int length;
    length = cycle - address_taken_cycle;
    $display("%s during a cache load: %0d core cycles from the address phase to the response, at most %0d with no load",
             what, length, plain);

    // The phase of hclk against clk moves a plain access by a cycle or two,
    // so an access that met the load must be longer by more than that.
    if (length <= plain + 8) begin
      fail($sformatf("%s during a cache load took %0d core cycles, within 8 of a plain window access (%0d), so it did not wait for the load",
                     what, length, plain));
    end else if (length > plain + 100) begin
      fail($sformatf("%s during a cache load took %0d core cycles, more than 100 beyond a plain window access (%0d)",
                     what, length, plain));
    end
  endtask

  // runs

  // The workload case, or cfo_workload (the same stream with CORRECT set).
  task automatic test_workload(input string name);
    real figure;
    load_case(0, name);
    watchdog_cycles = cycle + 200000;
    setup();
    ready_percent = 100;
    expect_case(0);
    play(0, 0, int'(case_count(0, 0)));
    finish_case(0);
    if (noise_checked != int'(case_count(0, 2))) begin
      fail($sformatf("NOISE checked for %0d of %0d packets", noise_checked, case_count(0, 2)));
    end
    print_estimates(0);
    $display("sample port: %0d cycles of back-pressure in all, longest %0d", source_wait, source_wait_longest);
    if (eop_cycles.size() >= 4) begin
      for (int p = 1; p < eop_cycles.size(); p++) begin
        $display("packet %0d: last byte %0d cycles after the one before", p, eop_cycles[p] - eop_cycles[p - 1]);
      end
      figure = real'(eop_cycles[3] - eop_cycles[0]) / real'(3 * PACKET_WORDS);
      $display("FIGURE symbol_cycles %0.3f", figure);
      if (figure > 8.0) begin
        fail($sformatf("%0.3f cycles a symbol, more than the 8 of the specification", figure));
      end
    end else begin
      fail("too few packets for the throughput figure");
    end
  endtask

  task automatic print_estimates(input int slot);
    for (int p = 0; p < int'(case_count(slot, 2)); p++) begin
      if (packet_record(slot, p)[17] && cycles_valid[p]) begin
        $display("packet %0d: NOISE %0d, EST_CYCLES %0d%s", p, noise_read[p], cycles_read[p],
                 final_revision ? $sformatf(", FREQUENCY %0d", $signed(frequency_read[p])) : "");
      end
    end
  endtask

  // final revision runs

  task automatic require_final();
    if (!final_revision) begin
      fatal({"run ", test_name, " is for the final revision only (+revision=final)"});
    end
  endtask

  // Carrier offset at sample 71.5 of each packet of a case, in cycles per
  // sample, from the case list. NO_OFFSET marks a packet that is not
  // estimated with the correction. Past the range the estimate wraps, so for
  // the first packet of cfo_past the value given is +9e-3 less 1/64.
  localparam real NO_OFFSET = 1.0;

  function automatic real case_offset(input string name, input int index);
    real offsets[$];
    case (name)
      "cfo_range": offsets = '{-4.0e-3, -1.0e-3, 2.0e-3, 5.0e-3};
      "cfo_edge": offsets = '{6.0e-3, -6.0e-3};
      "cfo_past": offsets = '{9.0e-3 - 1.0 / 64.0, 1.0e-3};
      "cfo_drift": offsets = '{2.0e-3, 2.0e-3 + 2.4e-7 * real'(2 * PACKET_WORDS)};
      "cfo_back_to_back": offsets = '{5.0e-3, -5.0e-3, 0.0, 2.5e-3};
      "cfo_zero": offsets = '{0.0};
      "cfo_toggle": offsets = '{1.0e-3, NO_OFFSET, 1.0e-3};
      "cfo_cut": offsets = '{3.0e-3, NO_OFFSET, -3.0e-3};
      "cfo_workload": offsets = '{1.0e-5, 1.0e-5, 1.0e-5, 1.0e-5, 1.0e-5};
      "cfo_window": offsets = '{2.0e-3, chosen_slot == 1 ? 2.0e-3 : NO_OFFSET, NO_OFFSET};
      default: offsets = {};
    endcase
    return index < offsets.size() ? offsets[index] : NO_OFFSET;
  endfunction

  // Estimate error allowed by the range rule of the specification: 7.4e-4
  // without noise and three deviations of 2.4e-4 at 10 dB.
  localparam real ESTIMATE_ERROR = 7.4e-4 + 3.0 * 2.4e-4;

  task automatic check_offsets(input string name);
    real offset;
    real estimate;
    for (int p = 0; p < int'(case_count(0, 2)); p++) begin
      offset = case_offset(name, p);
      if (!packet_record(0, p)[17] || offset == NO_OFFSET) begin
        continue;
      end
      estimate = real'($signed(frequency_read[p][15:0])) / real'(1 << 22);
      if (estimate - offset > ESTIMATE_ERROR || offset - estimate > ESTIMATE_ERROR) begin
        fail($sformatf("packet %0d: FREQUENCY gives %0.3e cycles per sample for an offset of %0.3e", p, estimate,
                       offset));
      end
    end
  endtask

  // A core reset clears CFO_CTRL and the three estimate registers.
  task automatic reset_clears_estimate();
    @(negedge clk);
    rst_n = 1'b0;
    core_asserted_at = $realtime;
    #(core_reset_length);
    @(negedge clk);
    rst_n = 1'b1;
    #(3.0 * clk_period + 4.0 * hclk_period);
    expect_read(CFO_CTRL, 32'hFFFFFFFF, 32'd0, "CFO_CTRL after a core reset");
    expect_read(NOISE, 32'hFFFFFFFF, 32'd0, "NOISE after a core reset");
    expect_read(EST_CYCLES, 32'hFFFFFFFF, 32'd0, "EST_CYCLES after a core reset");
    expect_read(FREQUENCY, 32'hFFFFFFFF, 32'd0, "FREQUENCY after a core reset");
  endtask

  task automatic test_cfo_case(input string name, input int percent, input int limit);
    int given;
    require_final();
    load_case(0, name);
    if (has_posted_write(0)) begin
      load_next_outcome(name);
    end
    watchdog_cycles = cycle + limit;
    setup();
    ready_percent = percent;
    expect_case(0);
    play(0, 0, int'(case_count(0, 0)));
    finish_case(0);
    if (two_outcomes && chosen_slot < 0) begin
      fail("the run never showed which outcome the posted CFO_CTRL write took");
    end

    given = 0;
    for (int p = 0; p < int'(case_count(0, 2)); p++) begin
      given += int'(packet_record(0, p)[17]);
    end
    if (frequency_checked != given || cfo_writes == 0) begin
      fail($sformatf("FREQUENCY checked for %0d of %0d packets, %0d CFO_CTRL writes", frequency_checked, given,
                     cfo_writes));
    end
    print_estimates(0);
    check_offsets(name);

    // With the decoder always ready, line rate needs no back-pressure.
    if (percent == 100) begin
      $display("sample port: %0d cycles of back-pressure in all", source_wait);
      if (source_wait != 0) begin
        fail($sformatf("smp_ready held back the source for %0d cycles at line rate", source_wait));
      end
    end

    case (name)
      "cfo_past": begin
        // Past the range the packet closes normally with a large NOISE.
        if (noise_read[0] < 10 * noise_read[1]) begin
          fail($sformatf("NOISE of the wrapped packet is %0d, less than ten times the %0d of the next one",
                         noise_read[0], noise_read[1]));
        end
      end
      "cfo_toggle": begin
        // Packets 1 and 2 both arrive behind a packet at line rate, so the
        // frequency step should set their difference. The tolerance allows
        // for another phase of the buffer traffic after the CFO_CTRL writes.
        if ($signed(cycles_read[2] - cycles_read[1]) < FREQUENCY_STEP_CYCLES - STEP_TOLERANCE
            || $signed(cycles_read[2] - cycles_read[1]) > FREQUENCY_STEP_CYCLES + STEP_TOLERANCE) begin
          fail($sformatf("EST_CYCLES %0d with CORRECT set against %0d with it clear, expected %0d more",
                         cycles_read[2], cycles_read[1], FREQUENCY_STEP_CYCLES));
        end
        expect_read(CFO_CTRL, 32'hFFFFFFFF, 32'd1, "CFO_CTRL at the end of the case");
      end
      default: ;
    endcase
    reset_clears_estimate();
  endtask

  task automatic test_cfo_workload();
    require_final();
    test_workload("cfo_workload");
    check_offsets("cfo_workload");
    if (source_wait != 0) begin
      fail($sformatf("smp_ready held back the source for %0d cycles at line rate", source_wait));
    end
    reset_clears_estimate();
  endtask

  task automatic test_stall();
    int interval;
    load_case(0, "workload");
    watchdog_cycles = 220000;
    setup();
    ready_percent = 100;
    stall_after_bytes = PACKET_BYTES + 100;
    stall_length = 12000;
    expect_case(0);
    play(0, 0, int'(case_count(0, 0)));
    finish_case(0);
    $display("sample port: %0d cycles of back-pressure in all, longest %0d", source_wait, source_wait_longest);
    if (source_wait_longest < 1000) begin
      fail($sformatf("the stall did not fill the buffer, longest back-pressure %0d cycles", source_wait_longest));
    end
    for (int p = 2; p < eop_cycles.size(); p++) begin
      interval = eop_cycles[p] - eop_cycles[p - 1];
      $display("packet %0d: last byte %0d cycles after the one before", p, interval);
      if (interval > 8 * EQUALIZER_WORDS + 7) begin
        fail($sformatf("packet %0d took %0d cycles with the buffer backed up, expected %0d",
                       p, interval, 8 * EQUALIZER_WORDS));
      end
    end
    if (words_taken != int'(case_count(0, 0))) begin
      fail($sformatf("%0d words taken of %0d", words_taken, case_count(0, 0)));
    end
  endtask

  task automatic test_case_run(input string name, input int percent, input int limit);
    load_case(0, name);
    watchdog_cycles = limit;
    setup();
    ready_percent = percent;
    expect_case(0);
    play(0, 0, int'(case_count(0, 0)));
    finish_case(0);
  endtask

  task automatic test_cut_stall();
    load_case(0, "cut");
    watchdog_cycles = 180000;
    setup();
    ready_percent = 100;
    hold_on_cut_sop = 1'b1;
    expect_packet(0, 0);
    expect_packet(0, 1, 1'b1);
    expect_packet(0, 2);
    cut_sop = sops_taken + 3;
    play(0, 0, int'(case_count(0, 0)));
    finish_case(0);
    if (hold_start < 0 || hold_start > last_sop_cycle) begin
      fail("the cut packet offered no byte before the cut, so the held byte was not tested");
    end else begin
      $display("first byte of the cut packet held from cycle %0d, cut at cycle %0d, released after %0d",
               hold_start, last_sop_cycle, last_sop_cycle + hold_release_after_cut);
    end
    if (closing_bytes != 1) begin
      fail($sformatf("%0d closing bytes, expected 1", closing_bytes));
    end
    reset_under_closing_byte();
  endtask

  // The cut packet is sent again up to the word that cuts it, with its first
  // byte held on the port, so that the closing byte waits behind it. rst_n
  // falls there for the minimum length, and the last packet of the case must
  // then come out whole.
  task automatic reset_under_closing_byte();
    int first;
    int cut_entry;
    first = -1;
    cut_entry = -1;
    for (int e = 0, sops = 0; e < int'(case_count(0, 0)) && cut_entry < 0; e++) begin
      if (input_entry(0, e)[32] && !input_entry(0, e)[33]) begin
        sops++;
        if (sops == 2) first = e;
        if (sops == 3) cut_entry = e;
      end
    end
    if (first < 0 || cut_entry < 0) begin
      fatal("case cut: no second and third packet start");
    end

    holding = 1'b0;
    hold_start = -1;
    cut_sop = sops_taken + 2;
    expect_packet(0, 1, 1'b1);
    play(0, first, cut_entry - first + 1, 1);
    repeat (hold_release_after_cut / 2) @(negedge clk);
    if (!holding || dec_valid !== 1'b1 || dec_sop !== 1'b1) begin
      fail("first byte of the resent cut packet not held on the port");
    end

    rst_n = 1'b0;
    core_asserted_at = $realtime;
    abandon_output();
    hold_on_cut_sop = 1'b0;
    holding = 1'b0;
    #(core_reset_length);
    @(negedge clk);
    rst_n = 1'b1;
    #(3.0 * clk_period + 4.0 * hclk_period);
    expect_read(STATUS, 32'hFFFFFFFF, STATUS_IDLE, "STATUS after a core reset under a closing byte");

    reg_write(IRQ_MASK, 32'h7);
    enable_and_wait();
    expect_packet(0, 2);
    play(0, cut_entry, int'(case_count(0, 0)) - cut_entry, 2);
    wait_output(80000, "packet after the core reset");
    wait_status(STATUS_IDLE | STATUS_EST_BUSY, STATUS_IDLE, 80000, "IDLE after the packet behind the core reset");
    expect_read(PKT_COUNT, 32'hFFFFFFFF, 32'd1, "PKT_COUNT of the packet behind the core reset");
    expect_read(CUT_COUNT, 32'hFFFFFFFF, 32'd0, "CUT_COUNT of the packet behind the core reset");
    expect_read(IRQ_STATUS, 32'h7, EVENT_PKT_DONE, "IRQ_STATUS after the packet behind the core reset");
  endtask

  task automatic test_disable();
    logic [31:0] data;
    bit error;
    bit aborted;
    load_case(0, "workload");
    load_case(1, "enable");
    watchdog_cycles = 190000;
    setup();
    ready_percent = 80;

    // complete packet, then ENABLE cleared in the next one
    expect_packet(0, 0);
    play(0, 0, PACKET_WORDS + 100);
    repeat (2000) @(negedge clk);
    if (complete_packets != 0) begin
      fail("packet 0 finished before ENABLE was cleared, so the run does not test its completion");
    end
    reg_write(CTRL, 32'd0);
    expect_read(STATUS, STATUS_RUN | STATUS_IDLE, 32'd0, "STATUS after clearing ENABLE with a packet held");
    ahb_access(1'b0, TABLE_BASE + 12'h10, 32'd0, 3'd2, data, error, aborted);
    if (complete_packets == 0 && !error) begin
      fail("table read with IDLE low got OKAY");
    end
    ahb_access(1'b1, GRAM_BASE + 12'h20, ~gram_image[8], 3'd2, data, error, aborted);
    if (complete_packets == 0 && !error) begin
      fail("Gram write with IDLE low got OKAY");
    end
    wait_status(STATUS_IDLE, STATUS_IDLE, 60000, "IDLE after ENABLE was cleared");
    expect_read(GRAM_BASE + 12'h20, 32'hFFFFFFFF, gram_image[8], "Gram word after a refused write");
    check_table_access();
    wait_output(1000, "packet 0 after ENABLE was cleared");
    expect_read(PKT_COUNT, 32'hFFFFFFFF, 32'd1, "PKT_COUNT after the disable");
    expect_read(CUT_COUNT, 32'hFFFFFFFF, 32'd1, "CUT_COUNT after the disable");
    base_pkt_count = 1;
    base_cut_count = 1;
    reg_write(IRQ_STATUS, 32'h7);
    enable_and_wait();

    // the enable case
    disable_hook = 1'b1;
    expect_case(1);
    play(1, 0, int'(case_count(1, 0)));
    finish_case(1);
  endtask

  // ENABLE cleared right after the last word of a whole packet and set again
  // a given number of cycles after that write's response. The packet was
  // received in full, so it must come out as if neither write had happened.
  int reenable_delay = 100;

  task automatic reenable_round(input int delay);
    logic [31:0] data;
    int cleared_at;
    int bytes_at_clear;
    int set_at;
    int taken;
    watchdog_cycles = cycle + 90000;
    setup();
    ready_percent = 100;
    noise_checks = 1'b1;
    disable_hook = 1'b0;
    expect_case(0);
    play(0, 0, int'(case_count(0, 0)));

    // both writes, with no other access between them
    bytes_at_clear = packet_bytes_taken;
    reg_write(CTRL, 32'd0);
    cleared_at = address_taken_cycle;
    repeat (delay) @(negedge clk);
    reg_write(CTRL, 32'd1);
    set_at = cycle;
    if (complete_packets != 0) begin
      fail("the packet finished before ENABLE was set again, so the run does not test its decoding across the writes");
    end

    // A read taken 512 cycles or more after the response must show RUN.
    forever begin
      reg_read(STATUS, data);
      taken = address_taken_cycle - set_at;
      if ((data & STATUS_RUN) != 0) begin
        break;
      end
      if (taken >= CACHE_LOAD_BOUND) begin
        fail($sformatf("STATUS is %08x in a read taken %0d cycles after ENABLE was set again", data, taken));
        break;
      end
    end
    $display("ENABLE cleared in an address phase %0d cycles after the last word, at byte %0d, set again %0d cycles after that response (cycle %0d), STATUS %08x in a read taken %0d cycles later",
             cleared_at - last_word_cycle, bytes_at_clear, delay, set_at, data, taken);
    finish_case(0);
  endtask

  task automatic test_reenable();
    if (reenable_delay < 0 || reenable_delay > 100) begin
      fatal($sformatf("+reenable_delay=%0d is outside 0 to 100", reenable_delay));
    end
    load_case(0, "single");
    reenable_round(0);
    next_run();
    reenable_round(reenable_delay);
  endtask

  // The divisor case brings its own noise divisor for Gram word 0x101, which
  // firmware writes with the rest of the image. The image's own word is put
  // back afterwards, so that a later run sees the image of its case.
  localparam int NOISE_DIVISOR_WORD = 'h101;

  logic [31:0] divisor_entry [1];

  task automatic test_divisor();
    logic [31:0] image_word;
    int given;
    load_case(0, "divisor");
    divisor_entry[0] = 32'hFFFFFFFF;
    $readmemh({cases_dir, "/divisor/divisor.hex"}, divisor_entry);
    if (divisor_entry[0] == 32'd0 || divisor_entry[0][31:24] != 8'd0) begin
      fatal($sformatf("case divisor: divisor.hex missing or not a nonzero 24-bit divisor (%08x)", divisor_entry[0]));
    end
    image_word = gram_image[NOISE_DIVISOR_WORD];
    gram_image[NOISE_DIVISOR_WORD] = divisor_entry[0];
    $display("noise divisor %06x (%0d) in Gram word 0x101, the image's is %0d", divisor_entry[0], divisor_entry[0],
             image_word[23:0]);

    watchdog_cycles = cycle + 90000;
    setup();
    ready_percent = 70;
    noise_checks = 1'b1;
    expect_case(0);
    play(0, 0, int'(case_count(0, 0)));
    finish_case(0);
    gram_image[NOISE_DIVISOR_WORD] = image_word;

    // every packet of the case must have had its NOISE read
    given = 0;
    for (int p = 0; p < int'(case_count(0, 2)); p++) begin
      given += int'(packet_record(0, p)[17]);
    end
    if (given == 0 || noise_checked != given) begin
      fail($sformatf("NOISE checked for %0d of %0d packets of the divisor case", noise_checked, given));
    end
    print_estimates(0);
  endtask

  // bridge transfer length in core cycles, from the address phase to the response
  int bridge_cycles = 0;

  task automatic measure_bridge();
    logic [31:0] data;
    bit error;
    bit aborted;
    int longest;
    longest = 0;
    for (int i = 0; i < 4; i++) begin
      ahb_access(1'b0, ID, 32'd0, 3'd2, data, error, aborted);
      if (cycle - address_taken_cycle > longest) begin
        longest = cycle - address_taken_cycle;
      end
    end
    bridge_cycles = longest;
    $display("bridge transfer: %0d core cycles from the address phase to the response", bridge_cycles);
  endtask

  // Distance of a time from the nearest edge of either clock, so that no
  // reset edge shares a time step with a clock edge.
  function automatic real edge_distance(real at);
    real half;
    real phase;
    real nearest;
    half = clk_period / 2.0;
    phase = at - half * $floor(at / half);
    nearest = phase < half - phase ? phase : half - phase;
    half = hclk_period / 2.0;
    phase = (at - hclk_start) - half * $floor((at - hclk_start) / half);
    if (phase < nearest) nearest = phase;
    if (half - phase < nearest) nearest = half - phase;
    return nearest;
  endfunction

  // Outcomes of the first access after a reset, from the table in the bus
  // unit section: not taken (zero-wait OKAY, no effect), refused (ERROR, no
  // effect) or carried out.
  localparam int NOT_TAKEN = 1;
  localparam int REFUSED = 2;
  localparam int CARRIED_OUT = 4;

  function automatic int allowed_outcomes(bit core, bit fabric, real taken_at, real core_release,
                                          real fabric_release);
    int  edges;
    int  allowed;
    real since;
    allowed = 0;
    if (fabric) begin
      edges = int'($ceil((taken_at - fabric_release) / hclk_period - 1.0e-6));
      if (edges <= 2) begin
        return NOT_TAKEN;
      end
      if (edges == 3) begin
        allowed = NOT_TAKEN;
      end
      if (!core) begin
        return allowed | CARRIED_OUT;
      end
    end
    since = taken_at - core_release;
    if (since < clk_period + 2.0 * hclk_period) begin
      return allowed | REFUSED;
    end
    if (since > 3.0 * clk_period + 4.0 * hclk_period) begin
      return allowed | CARRIED_OUT;
    end
    return allowed | REFUSED | CARRIED_OUT;
  endfunction

  function automatic string outcome_name(int outcome);
    return outcome == NOT_TAKEN ? "not taken" : outcome == REFUSED ? "refused" :
           outcome == CARRIED_OUT ? "carried out" : "unclear";
  endfunction

  // One reset at a given core-cycle offset into a bridge transfer. Transfer A
  // is under way when the reset falls, and transfer B is offered in the first
  // cycle after the last reset ends, behind A if A is still waiting. Either A
  // writes IRQ_MASK and B reads it back, or A reads ID and B writes IRQ_MASK.
  // With a negative offset the reset falls that many core cycles before A's
  // address phase, so that the core-reset flag reaches the fabric in the
  // address or data phase of A, which is then a write.
  logic [31:0] mask_value = 32'd0;
  int          resets_done = 0;
  int          outcome_counts [8] = '{default: 0};

  task automatic reset_in_transfer(input bit core, input bit fabric, input int offset);
    logic [31:0] data_a;
    logic [31:0] data_b;
    logic [31:0] data;
    bit          error_a;
    bit          error_b;
    bit          aborted_a;
    bit          aborted_b;
    bit          write_a;
    real         completed_a;
    real         taken_b;
    int          waits_b;
    logic [2:0]  previous_mask;
    logic [2:0]  value_a;
    logic [2:0]  value_b;
    logic [2:0]  settled;
    logic [2:0]  without_b;
    bit          ambiguous_a;
    real         asserted_at;
    real         core_release;
    real         fabric_release;
    real         settle_at;
    real         lead;
    real         address_at;
    int          outcome;
    int          allowed;

    previous_mask = mask_value[2:0];
    write_a = offset < 0 || offset % 2 == 0;
    value_a = previous_mask == 3'h5 ? 3'h6 : 3'h5;
    value_b = previous_mask == 3'h5 ? 3'h6 : 3'h5;
    core_release = 0.0;
    fabric_release = 0.0;

    // A's address phase, one hclk cycle after the first falling edge of hclk
    // that follows the lead
    lead = 6.0 * clk_period;
    address_at = hclk_start + hclk_period * $ceil(($realtime + lead - hclk_start) / hclk_period + 1.0e-6)
               + hclk_period / 2.0;

    fork
      begin
        if (offset < 0) begin
          #(lead);
        end
        if (write_a) begin
          ahb_access(1'b1, IRQ_MASK, 32'(value_a), 3'd2, data_a, error_a, aborted_a);
        end else begin
          ahb_access(1'b0, ID, 32'd0, 3'd2, data_a, error_a, aborted_a);
        end
        completed_a = last_completed_at;
      end
      begin
        if (offset >= 0) begin
          @(address_taken);
          asserted_at = $realtime + real'(offset) * clk_period;
        end else begin
          asserted_at = address_at + real'(offset) * clk_period;
        end
        asserted_at += real'(random_range(0, 99)) * clk_period / 100.0;
        while (edge_distance(asserted_at) < 0.3
               || (core && edge_distance(asserted_at + core_reset_length) < 0.3)
               || (fabric && edge_distance(asserted_at + fabric_reset_length) < 0.3)) begin
          asserted_at += 0.4;
        end
        #(asserted_at - $realtime);
        if (core) begin
          rst_n = 1'b0;
          core_asserted_at = $realtime;
          abandon_output();
          source_stop = 1'b1;
          words_since_reset = 0;
          core_release = asserted_at + core_reset_length;
        end
        if (fabric) begin
          hresetn = 1'b0;
          fabric_asserted_at = $realtime;
          fabric_release = asserted_at + fabric_reset_length;
        end
        if (fabric && (!core || fabric_release < core_release)) begin
          #(fabric_release - $realtime);
          hresetn = 1'b1;
        end
        if (core) begin
          #(core_release - $realtime);
          if (irq !== 1'b0) begin
            fail($sformatf("irq still high %0.1f ns after rst_n fell", core_reset_length));
          end
          rst_n = 1'b1;
        end
        if (fabric && core && fabric_release >= core_release) begin
          #(fabric_release - $realtime);
          hresetn = 1'b1;
        end

        // B in the first cycle after the release, or behind A. The master
        // clears the bus half a cycle after A's address phase, so B is not
        // driven before then.
        if (offset < 0 && address_taken_at < asserted_at) begin
          @(address_taken);
        end
        if ($realtime < address_taken_at + hclk_period / 2.0 + 1.0) begin
          #(address_taken_at + hclk_period / 2.0 + 1.0 - $realtime);
        end
        if (!bus_busy) begin
          ahb_access(!write_a, IRQ_MASK, 32'(value_b), 3'd2, data_b, error_b, aborted_b, 1'b1);
          taken_b = address_taken_at;
          waits_b = last_wait_states;
        end else begin
          ahb_hsel = 1'b1;
          ahb_haddr = IRQ_MASK;
          ahb_htrans = 2'b10;
          ahb_hwrite = !write_a;
          ahb_hsize = 3'd2;
          wait (!bus_busy);
          bus_busy = 1'b1;
          taken_b = $realtime;
          aborted_b = 1'b0;
          @(negedge hclk);
          bus_idle();
          ahb_hwdata = 32'(value_b);
          waits_b = 0;
          forever begin
            @(posedge hclk);
            if (ahb_hreadyout) break;
            if (++waits_b > AHB_TIMEOUT) fatal("pipelined access after a reset never completed");
          end
          data_b = ahb_hrdata;
          error_b = ahb_hresp;
          bus_busy = 1'b0;
        end
      end
    join
    resets_done++;

    // transfer A
    if (!aborted_a && !error_a && !write_a && data_a !== id_value) begin
      fail($sformatf("read of ID under a reset at offset %0d got OKAY with %08x", offset, data_a));
    end
    if (!core && !aborted_a && error_a) begin
      fail($sformatf("transfer A got ERROR under a fabric reset alone at offset %0d", offset));
    end
    if (core && !fabric && !error_a && completed_a > core_asserted_at + 5.0 * hclk_period) begin
      fail($sformatf("transfer A ended OKAY %0.1f ns after rst_n fell", completed_a - core_asserted_at));
    end

    // settled state, once every window of the table has passed
    settle_at = core ? core_release + 3.0 * clk_period + 5.0 * hclk_period : fabric_release + 5.0 * hclk_period;
    if ($realtime < settle_at) begin
      #(settle_at - $realtime);
    end
    reg_read(IRQ_MASK, data);
    settled = data[2:0];

    ambiguous_a = 1'b0;
    if (core) begin
      without_b = 3'd0;
    end else if (write_a) begin
      without_b = aborted_a ? settled : value_a;
      ambiguous_a = aborted_a;
      if (aborted_a && settled != previous_mask && settled != value_a) begin
        fail($sformatf("IRQ_MASK is %0x after a fabric reset cut its write of %0x (before %0x)",
                       settled, value_a, previous_mask));
      end
    end else begin
      without_b = previous_mask;
    end

    // transfer B against the table
    if (aborted_b) begin
      outcome = 0;
      fail("transfer after the reset was aborted");
    end else if (error_b) begin
      outcome = REFUSED;
    end else if (!write_a) begin
      outcome = settled == value_b && waits_b > 0 ? CARRIED_OUT
              : settled == without_b && waits_b == 0 ? NOT_TAKEN : 0;
    end else begin
      outcome = waits_b == 0 ? NOT_TAKEN : CARRIED_OUT;
      if (outcome == CARRIED_OUT && data_b[2:0] !== settled) begin
        fail($sformatf("read after a reset at offset %0d got OKAY with IRQ_MASK %0x, which is %0x",
                       offset, data_b[2:0], settled));
      end
    end
    if (error_b && settled != without_b) begin
      fail($sformatf("write refused after a reset at offset %0d changed IRQ_MASK to %0x", offset, settled));
    end
    allowed = allowed_outcomes(core, fabric, taken_b, core_release, fabric_release);
    outcome_counts[outcome]++;
    if ((outcome & allowed) == 0) begin
      fail($sformatf("%s after a reset at offset %0d: %s with %0d wait states, taken %0.1f ns after rst_n and %0.1f ns after hresetn rose (IRQ_MASK %0x, was %0x)",
                     write_a ? "read" : "write", offset, outcome_name(outcome), waits_b,
                     core ? taken_b - core_release : 0.0, fabric ? taken_b - fabric_release : 0.0,
                     settled, previous_mask));
    end
    mask_value = 32'(settled);

    expect_read(ID, 32'hFFFFFFFF, id_value, "ID after a reset");
    expect_read(CTRL, 32'h1, core ? 32'd0 : 32'd1, "CTRL after a reset");
    if (core) begin
      check_irq(1'b0, "after a core reset");
    end else begin
      check_irq(1'b1, "DISCARD and IRQ_MASK after a fabric reset");
    end
  endtask

  // A long core reset: every access that needs the core gets ERROR, and all
  // are carried out again from 116 ns after the release.
  task automatic long_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_asserted_at = $realtime;
    abandon_output();
    source_stop = 1'b1;
    words_since_reset = 0;
    hclk_cycles(6);
    expect_error(1'b0, ID, 32'd0, 3'd2, "read of ID in a core reset");
    expect_error(1'b1, IRQ_MASK, 32'h7, 3'd2, "write of IRQ_MASK in a core reset");
    expect_error(1'b0, TABLE_BASE + 12'h20, 32'd0, 3'd2, "table read in a core reset");
    expect_error(1'b1, GRAM_BASE + 12'h20, 32'd0, 3'd2, "Gram write in a core reset");
    expect_error(1'b0, STATUS, 32'd0, 3'd2, "read of STATUS in a core reset");
    @(negedge clk);
    rst_n = 1'b1;
    #(3.0 * clk_period + 4.0 * hclk_period);
    stop_source();
    expect_read(STATUS, 32'hFFFFFFFF, STATUS_IDLE, "STATUS 116 ns after a long core reset");
    expect_read(IRQ_MASK, 32'hFFFFFFFF, 32'd0, "IRQ_MASK after a long core reset");
    expect_read(GRAM_BASE + 12'h20, 32'hFFFFFFFF, gram_image[8], "Gram word after a refused write");
  endtask

  // A master that drives a write through a long fabric reset: the slave must
  // not take it.
  task automatic long_fabric_reset();
    logic [31:0] data;
    reg_read(IRQ_MASK, data);
    bus_acquire();
    @(negedge hclk);
    hresetn = 1'b0;
    fabric_asserted_at = $realtime;
    ahb_hsel = 1'b1;
    ahb_haddr = IRQ_MASK;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hwdata = ~data;
    hclk_cycles(20);
    bus_idle();
    @(negedge hclk);
    hresetn = 1'b1;
    bus_busy = 1'b0;
    hclk_cycles(4);
    expect_read(IRQ_MASK, 32'h7, data, "IRQ_MASK after a write held through a fabric reset");
  endtask

  task automatic test_core_reset();
    test_reset_run(1'b1, 1'b0);
  endtask

  task automatic test_fabric_reset();
    test_reset_run(1'b0, 1'b1);
  endtask

  task automatic test_both_resets();
    test_reset_run(1'b1, 1'b1);
  endtask

  task automatic start_packet(input int first_words);
    fork
      play(0, 0, PACKET_WORDS);
    join_none
    wait (words_taken >= first_words || !source_busy);
  endtask

  task automatic test_reset_run(input bit core, input bit fabric);
    int first_offset;
    load_case(0, "single");
    watchdog_cycles = 160000;
    setup();
    ready_percent = 70;
    noise_checks = 1'b0;
    measure_bridge();

    // With a fabric reset alone, a discarded word keeps irq high, so that
    // the reset must pull it low.
    if (!core) begin
      @(negedge clk);
      send_word(random32(), 1'b0, 0);
      extra_discards = 1;
    end
    mask_value = 32'h7;

    // First reset deep in a packet, the others early in one. A core reset
    // alone also falls up to five core cycles before the transfer.
    first_offset = core && !fabric ? -5 : 0;
    for (int offset = first_offset; offset <= bridge_cycles + 1; offset++) begin
      if (core && offset > first_offset) begin
        enable_and_wait();
        reg_write(IRQ_MASK, 32'h7);
        mask_value = 32'h7;
      end
      if (offset == first_offset || core) begin
        expect_packet(0, 0);
        start_packet(words_taken + (offset == first_offset ? random_range(1200, 1600) : random_range(64, 160)));
      end
      reset_in_transfer(core, fabric, offset);
      if (core) begin
        stop_source();
      end
    end
    $display("%0d resets over offsets %0d to %0d of a bridge transfer, next access %0d not taken, %0d refused, %0d carried out",
             resets_done, first_offset, bridge_cycles + 1, outcome_counts[NOT_TAKEN], outcome_counts[REFUSED],
             outcome_counts[CARRIED_OUT]);

    if (core) begin
      long_core_reset();
      // The words taken since the reset came while the block was disabled.
      extra_discards = words_since_reset;
      base_pkt_count = 0;
      base_cut_count = 0;
      base_discard_count = 0;
      reg_write(IRQ_MASK, 32'h7);
      enable_and_wait();
      expect_packet(0, 0);
      play(0, 0, PACKET_WORDS);
      finish_case(0);
    end else begin
      long_fabric_reset();
      reg_write(IRQ_MASK, 32'h7);
      finish_case(0);
      replay_check();
    end
  endtask

  // After a fabric reset the core must not repeat the last bridge write. The
  // last write clears DISCARD, a discarded word sets it again, and a repeated
  // write would clear it once more. Rounds 2 and 3 make three and four
  // transfers after the reset before theirs.
  task automatic replay_check();
    logic [31:0] data;
    for (int round = 1; round <= 3; round++) begin
      if (round == 3) begin
        reg_read(ID, data);
      end
      reg_write(IRQ_STATUS, 32'h7);
      @(negedge clk);
      send_word(random32(), 1'b0, 0);
      repeat (50) @(negedge clk);
      @(negedge hclk);
      hresetn = 1'b0;
      fabric_asserted_at = $realtime;
      #(fabric_reset_length);
      hresetn = 1'b1;
      hclk_cycles(6);
      expect_read(IRQ_STATUS, 32'h7, EVENT_DISCARD, $sformatf("IRQ_STATUS after a fabric reset, round %0d", round));
      expect_read(DISCARD_COUNT, 32'hFFFFFFFF, base_discard_count + round, "DISCARD_COUNT in the replay check");
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit error;
    bit aborted;
    load_case(0, "single");
    watchdog_cycles = 120000;
    initial_reset();
    measure_bridge();

    // reset values
    expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL reset value");
    expect_read(STATUS, 32'hFFFFFFFF, 32'h1, "STATUS reset value");
    expect_read(IRQ_STATUS, 32'hFFFFFFFF, 32'd0, "IRQ_STATUS reset value");
    expect_read(IRQ_MASK, 32'hFFFFFFFF, 32'd0, "IRQ_MASK reset value");
    expect_read(PKT_COUNT, 32'hFFFFFFFF, 32'd0, "PKT_COUNT reset value");
    expect_read(CUT_COUNT, 32'hFFFFFFFF, 32'd0, "CUT_COUNT reset value");
    expect_read(DISCARD_COUNT, 32'hFFFFFFFF, 32'd0, "DISCARD_COUNT reset value");
    expect_read(NOISE, 32'hFFFFFFFF, 32'd0, "NOISE reset value");
    expect_read(EST_CYCLES, 32'hFFFFFFFF, 32'd0, "EST_CYCLES reset value");
    expect_read(ID, 32'hFFFFFFFF, id_value, "ID");
    if (final_revision) begin
      expect_read(CFO_CTRL, 32'hFFFFFFFF, 32'd0, "CFO_CTRL reset value");
      expect_read(FREQUENCY, 32'hFFFFFFFF, 32'd0, "FREQUENCY reset value");
    end

    // read-only registers ignore writes
    reg_write(STATUS, 32'hFFFFFFFF);
    reg_write(PKT_COUNT, 32'hFFFFFFFF);
    reg_write(CUT_COUNT, 32'h12345678);
    reg_write(DISCARD_COUNT, 32'hFFFFFFFF);
    reg_write(NOISE, 32'hFFFFFFFF);
    reg_write(EST_CYCLES, 32'hFFFFFFFF);
    reg_write(ID, 32'h0);
    expect_read(STATUS, 32'hFFFFFFFF, 32'h1, "STATUS after a write");
    expect_read(PKT_COUNT, 32'hFFFFFFFF, 32'd0, "PKT_COUNT after a write");
    expect_read(CUT_COUNT, 32'hFFFFFFFF, 32'd0, "CUT_COUNT after a write");
    expect_read(DISCARD_COUNT, 32'hFFFFFFFF, 32'd0, "DISCARD_COUNT after a write");
    expect_read(NOISE, 32'hFFFFFFFF, 32'd0, "NOISE after a write");
    expect_read(EST_CYCLES, 32'hFFFFFFFF, 32'd0, "EST_CYCLES after a write");
    expect_read(ID, 32'hFFFFFFFF, id_value, "ID after a write");
    if (final_revision) begin
      reg_write(FREQUENCY, 32'hFFFFFFFF);
      expect_read(FREQUENCY, 32'hFFFFFFFF, 32'd0, "FREQUENCY after a write");
    end

    // CFO_CTRL holds bit 0 alone
    if (final_revision) begin
      reg_write(CFO_CTRL, 32'hFFFFFFFF);
      expect_read(CFO_CTRL, 32'hFFFFFFFF, 32'h1, "CFO_CTRL after writing all ones");
      reg_write(CFO_CTRL, 32'hFFFFFFFE);
      expect_read(CFO_CTRL, 32'hFFFFFFFF, 32'h0, "CFO_CTRL after writing all ones but bit 0");
    end

    // read-write mask
    reg_write(IRQ_MASK, 32'h5);
    expect_read(IRQ_MASK, 32'h7, 32'h5, "IRQ_MASK");
    reg_write(IRQ_MASK, 32'hFFFFFFFA);
    expect_read(IRQ_MASK, 32'h7, 32'h2, "IRQ_MASK");
    reg_write(IRQ_MASK, 32'h0);

    // images while disabled
    write_images();
    window_during_load();

    // bad sizes, alignments and addresses
    reg_write(IRQ_MASK, 32'h3);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, IRQ_MASK, 32'h4, 3'(size), "size");
        expect_error(1'b0, ID, 32'h0, 3'(size), "size");
        expect_error(1'b1, TABLE_BASE + 12'h8, ~table_image[2], 3'(size), "size");
      end
    end
    for (int low = 1; low < 4; low++) begin
      expect_error(1'b1, IRQ_MASK + 12'(low), 32'h4, 3'd2, "alignment");
      expect_error(1'b0, ID + 12'(low), 32'h0, 3'd2, "alignment");
      expect_error(1'b1, GRAM_BASE + 12'h40 + 12'(low), ~gram_image[16], 3'd2, "alignment");
    end
    for (int address = int'(first_unmapped); address < 12'h400; address += 12'h04C) begin
      expect_error(1'b0, 12'(address), 32'h0, 3'd2, "unmapped address");
      expect_error(1'b1, 12'(address), 32'hFFFFFFFF, 3'd2, "unmapped address");
    end
    if (final_revision) begin
      expect_error(1'b0, 12'h034, 32'h0, 3'd2, "unmapped address");
      expect_error(1'b1, 12'h034, 32'hFFFFFFFF, 3'd2, "unmapped address");
      expect_read(CFO_CTRL, 32'hFFFFFFFF, 32'h0, "CFO_CTRL after refused writes");
    end else begin
      expect_error(1'b0, FREQUENCY, 32'h0, 3'd2, "FREQUENCY in the base revision");
      expect_error(1'b1, FREQUENCY, 32'hFFFFFFFF, 3'd2, "FREQUENCY in the base revision");
    end
    expect_error(1'b0, 12'h3FC, 32'h0, 3'd2, "unmapped address");
    expect_error(1'b1, 12'h3FC, 32'h1, 3'd2, "unmapped address");
    expect_read(IRQ_MASK, 32'h7, 32'h3, "IRQ_MASK after refused writes");
    expect_read(TABLE_BASE + 12'h8, 32'hFFFFFFFF, table_image[2], "table word after refused writes");
    expect_read(GRAM_BASE + 12'h40, 32'hFFFFFFFF, gram_image[16], "Gram word after refused writes");
    expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL after refused writes");

    idle_transfers();
    pipelined_transfers();

    // discarded words while disabled, DISCARD and the mask
    reg_write(IRQ_MASK, 32'h0);
    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      send_word(random32(), i == 0, 1);
    end
    repeat (20) @(negedge clk);
    expect_read(DISCARD_COUNT, 32'hFFFFFFFF, 32'd3, "DISCARD_COUNT of words sent while disabled");
    expect_read(IRQ_STATUS, 32'hFFFFFFFF, EVENT_DISCARD, "IRQ_STATUS after discards");
    check_irq(1'b0, "IRQ_MASK 0");
    reg_write(IRQ_MASK, 32'h3);
    check_irq(1'b0, "IRQ_MASK 3 with DISCARD");
    reg_write(IRQ_MASK, 32'h4);
    check_irq(1'b1, "IRQ_MASK 4 with DISCARD");
    reg_write(IRQ_STATUS, 32'h3);
    expect_read(IRQ_STATUS, 32'h7, EVENT_DISCARD, "IRQ_STATUS after clearing other bits");
    check_irq(1'b1, "DISCARD still set");
    reg_write(IRQ_STATUS, 32'h4);
    expect_read(IRQ_STATUS, 32'h7, 32'd0, "IRQ_STATUS after clearing DISCARD");
    check_irq(1'b0, "DISCARD cleared");

    clear_against_event();

    // windows while enabled
    reg_write(CTRL, 32'd1);
    expect_error(1'b1, TABLE_BASE + 12'h14, ~table_image[5], 3'd2, "table write during the cache load");
    wait_status(STATUS_RUN, STATUS_RUN, 4 * CACHE_LOAD_BOUND, "RUN after ENABLE");
    expect_read(CTRL, 32'h1, 32'h1, "CTRL");
    expect_error(1'b1, TABLE_BASE + 12'h18, ~table_image[6], 3'd2, "table write while enabled");
    expect_error(1'b0, TABLE_BASE + 12'h18, 32'd0, 3'd2, "table read while enabled");
    expect_error(1'b1, GRAM_BASE + 12'h7FC, ~gram_image[511], 3'd2, "Gram write while enabled");
    expect_error(1'b0, GRAM_BASE + 12'h0, 32'd0, 3'd2, "Gram read while enabled");

    // cuts, the estimator and IRQ_STATUS; in the final revision the first
    // cut falls in the frequency step
    reg_write(IRQ_MASK, 32'h2);
    reg_write(IRQ_STATUS, 32'h7);
    if (final_revision) begin
      reg_write(CFO_CTRL, 32'h1);
    end
    @(negedge clk);
    for (int i = 0; i < 80; i++) begin
      send_word(input_entry(0, i)[31:0], i == 0, 7);
    end
    repeat (40) @(negedge clk);
    expect_read(STATUS, 32'h7, STATUS_RUN | STATUS_EST_BUSY, "STATUS during an estimate");
    send_word(input_entry(0, 0)[31:0], 1'b1, 7);
    for (int i = 1; i < 10; i++) begin
      send_word(input_entry(0, i)[31:0], 1'b0, 7);
    end
    repeat (40) @(negedge clk);
    expect_read(CUT_COUNT, 32'hFFFFFFFF, 32'd1, "CUT_COUNT after a cut by smp_sop");
    expect_read(IRQ_STATUS, 32'h7, EVENT_PKT_CUT, "IRQ_STATUS after a cut");
    check_irq(1'b1, "PKT_CUT with IRQ_MASK 2");
    expect_read(STATUS, 32'h7, STATUS_RUN, "STATUS with a packet open");
    repeat (2000) @(negedge clk);
    reg_write(CTRL, 32'd0);
    wait_status(STATUS_IDLE, STATUS_IDLE, 20000, "IDLE after ENABLE was cleared");
    expect_read(STATUS, 32'h7, STATUS_IDLE, "STATUS after the disable");
    expect_read(CUT_COUNT, 32'hFFFFFFFF, 32'd2, "CUT_COUNT after a cut by ENABLE");
    expect_read(DISCARD_COUNT, 32'hFFFFFFFF, 32'd3 + 32'(clear_rounds), "DISCARD_COUNT");
    expect_read(PKT_COUNT, 32'hFFFFFFFF, 32'd0, "PKT_COUNT");
    reg_write(IRQ_STATUS, 32'h2);
    check_irq(1'b0, "PKT_CUT cleared");
    if (final_revision) begin
      expect_read(NOISE, 32'hFFFFFFFF, 32'd0, "NOISE after an estimate cut in its frequency step");
      expect_read(EST_CYCLES, 32'hFFFFFFFF, 32'd0, "EST_CYCLES after an estimate cut in its frequency step");
      expect_read(FREQUENCY, 32'hFFFFFFFF, 32'd0, "FREQUENCY after an estimate cut in its frequency step");
    end

    // the refused window accesses changed nothing
    expect_read(TABLE_BASE + 12'h14, 32'hFFFFFFFF, table_image[5], "table word after refused writes");
    expect_read(TABLE_BASE + 12'h18, 32'hFFFFFFFF, table_image[6], "table word after refused writes");
    expect_read(GRAM_BASE + 12'h7FC, 32'hFFFFFFFF, gram_image[511], "Gram word after refused writes");
    check_table_access();
    test_mode_resets();
    if (final_revision) begin
      cfo_control_resets();
    end
  endtask

  // CFO_CTRL is a core register: a fabric reset keeps it, a core reset
  // clears it.
  task automatic cfo_control_resets();
    reg_write(CFO_CTRL, 32'h1);
    @(negedge hclk);
    hresetn = 1'b0;
    fabric_asserted_at = $realtime;
    #(fabric_reset_length);
    hresetn = 1'b1;
    hclk_cycles(4);
    expect_read(CFO_CTRL, 32'hFFFFFFFF, 32'h1, "CFO_CTRL after a fabric reset");
    @(negedge clk);
    rst_n = 1'b0;
    core_asserted_at = $realtime;
    #(core_reset_length);
    @(negedge clk);
    rst_n = 1'b1;
    #(3.0 * clk_period + 4.0 * hclk_period);
    expect_read(CFO_CTRL, 32'hFFFFFFFF, 32'h0, "CFO_CTRL after a core reset");
  endtask

  // With test_mode high the internal resets are held off, so both resets
  // together change nothing. Each round ends on a write that clears DISCARD,
  // and a discarded word sets it again, so a bridge half that was cleared
  // alone would repeat the write and clear it once more. The rounds are five
  // transfers apart, so the request toggle is 1 in one of them.
  task automatic test_mode_resets();
    reg_write(IRQ_MASK, 32'h5);
    if (final_revision) begin
      reg_write(CFO_CTRL, 32'h1);
    end
    for (int round = 0; round < 2; round++) begin
      reg_write(IRQ_STATUS, 32'h7);
      @(negedge clk);
      send_word(random32(), 1'b0, 0);
      check_irq(1'b1, "DISCARD and IRQ_MASK 5 before test mode");
      @(negedge hclk);
      test_mode = 1'b1;
      @(negedge clk);
      rst_n = 1'b0;
      hresetn = 1'b0;
      #(core_reset_length > fabric_reset_length ? core_reset_length : fabric_reset_length);
      if (irq !== 1'b1) begin
        fail("irq fell under the resets with test_mode high");
      end
      @(negedge clk);
      rst_n = 1'b1;
      hresetn = 1'b1;
      hclk_cycles(4);
      test_mode = 1'b0;
      hclk_cycles(4);
      expect_read(IRQ_STATUS, 32'h7, EVENT_DISCARD, $sformatf("IRQ_STATUS after resets in test mode, round %0d", round));
      expect_read(IRQ_MASK, 32'hFFFFFFFF, 32'h5, $sformatf("IRQ_MASK after resets in test mode, round %0d", round));
      expect_read(ID, 32'hFFFFFFFF, id_value, $sformatf("ID after resets in test mode, round %0d", round));
      expect_read(CTRL, 32'h1, 32'h0, $sformatf("CTRL after resets in test mode, round %0d", round));
      if (final_revision) begin
        expect_read(CFO_CTRL, 32'hFFFFFFFF, 32'h1, $sformatf("CFO_CTRL after resets in test mode, round %0d", round));
      end
    end
  endtask

  task automatic check_irq(input bit wanted, input string what);
    hclk_cycles(5);
    if (irq !== wanted) begin
      fail($sformatf("irq is %b, expected %b (%s)", irq, wanted, what));
    end
  endtask

  // IDLE and BUSY transfers, a deselected transfer, and a write held in its
  // address phase by another slave's wait state. The held write carries wrong
  // data in those cycles, so a slave that takes it early stores the wrong value.
  task automatic idle_transfers();
    bus_acquire();
    @(negedge hclk);
    for (int kind = 0; kind < 2; kind++) begin
      ahb_hsel = 1'b1;
      ahb_haddr = IRQ_MASK;
      ahb_htrans = 2'(kind);
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(negedge hclk);
      ahb_hwdata = 32'h7;
      bus_idle();
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("%s transfer: hreadyout %b, hresp %b", kind ? "BUSY" : "IDLE", ahb_hreadyout, ahb_hresp));
      end
    end
    ahb_hsel = 1'b0;
    ahb_haddr = IRQ_MASK;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hwdata = 32'h7;
    bus_idle();
    @(negedge hclk);
    bus_busy = 1'b0;
    expect_read(IRQ_MASK, 32'h7, 32'h3, "IRQ_MASK after IDLE, BUSY and deselected transfers");

    bus_acquire();
    @(negedge hclk);
    hready_forced = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = IRQ_MASK;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h1;
    repeat (3) @(negedge hclk);
    if (ahb_hreadyout !== 1'b1) begin
      fail("hreadyout low for a transfer held by another slave's wait state");
    end
    hready_forced = 1'b0;
    do @(posedge hclk); while (!ahb_hready);
    @(negedge hclk);
    bus_idle();
    ahb_hwdata = 32'h6;
    do @(posedge hclk); while (!ahb_hreadyout);
    if (ahb_hresp) begin
      fail("held write got ERROR");
    end
    @(negedge hclk);
    bus_busy = 1'b0;
    expect_read(IRQ_MASK, 32'h7, 32'h6, "IRQ_MASK after a write held by another slave");
  endtask

  // A second address phase in the data phase of the first: a write and a read
  // of the same register, then a read of ID and a write.
  task automatic pipelined_pair(input bit write_first, input logic [11:0] first_address,
                                input logic [31:0] first_data, input logic [11:0] second_address,
                                input logic [31:0] second_data, output logic [31:0] first_read,
                                output logic [31:0] second_read);
    bus_acquire();
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = first_address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write_first;
    ahb_hsize = 3'd2;
    do @(posedge hclk); while (!ahb_hready);
    @(negedge hclk);
    ahb_haddr = second_address;
    ahb_hwrite = !write_first;
    ahb_hwdata = first_data;
    do @(posedge hclk); while (!ahb_hready);
    first_read = ahb_hrdata;
    if (ahb_hresp) begin
      fail("first of two pipelined transfers got ERROR");
    end
    @(negedge hclk);
    bus_idle();
    ahb_hwdata = second_data;
    do @(posedge hclk); while (!ahb_hreadyout);
    second_read = ahb_hrdata;
    if (ahb_hresp) begin
      fail("second of two pipelined transfers got ERROR");
    end
    @(negedge hclk);
    bus_busy = 1'b0;
  endtask

  task automatic pipelined_transfers();
    logic [31:0] first_read;
    logic [31:0] second_read;
    pipelined_pair(1'b1, IRQ_MASK, 32'h6, IRQ_MASK, 32'h0, first_read, second_read);
    if (second_read[2:0] !== 3'h6) begin
      fail($sformatf("read of IRQ_MASK right behind its write got %0x", second_read[2:0]));
    end
    pipelined_pair(1'b0, ID, 32'h0, IRQ_MASK, 32'h1, first_read, second_read);
    if (first_read !== id_value) begin
      fail($sformatf("pipelined read of ID got %08x", first_read));
    end
    expect_read(IRQ_MASK, 32'h7, 32'h1, "IRQ_MASK after pipelined transfers");
    reg_write(IRQ_MASK, 32'h3);
  endtask

  // A clearing write of DISCARD against a discarded word, the word moved one
  // core cycle at a time. Once the word comes late enough to stay set, every
  // later word must stay set as well, and every word is counted.
  int clear_rounds = 0;

  task automatic clear_against_event();
    logic [31:0] data;
    bit error;
    bit aborted;
    bit was_set;
    int changes;
    was_set = 1'b0;
    changes = 0;
    for (int delay = 0; delay < bridge_cycles + 6; delay++) begin
      reg_write(IRQ_STATUS, 32'h7);
      fork
        ahb_access(1'b1, IRQ_STATUS, EVENT_DISCARD, 3'd2, data, error, aborted);
        begin
          @(address_taken);
          @(negedge clk);
          send_word(random32(), 1'b0, delay);
        end
      join
      clear_rounds++;
      repeat (10) @(negedge clk);
      reg_read(IRQ_STATUS, data);
      if (data[2] != was_set) begin
        changes++;
      end
      if (!data[2] && was_set) begin
        fail($sformatf("DISCARD cleared by a write that came before its word (delay %0d)", delay));
      end
      was_set = data[2];
    end
    if (changes != 1) begin
      fail($sformatf("DISCARD against a clearing write: %0d changes over the sweep, expected 1", changes));
    end
    reg_write(IRQ_STATUS, 32'h7);
  endtask

  // A second run in the same simulation (+then) starts with both resets at
  // their minimum length, and the bench forgets the first case.
  task automatic next_run();
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_asserted_at = $realtime;
    fabric_asserted_at = $realtime;
    #(core_reset_length > fabric_reset_length ? core_reset_length : fabric_reset_length);
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    hclk_cycles(8);
    @(negedge clk);

    run_number++;
    expected_queue.delete();
    packet_bytes_taken = 0;
    complete_packets = 0;
    closing_bytes = 0;
    eop_cycles.delete();
    noise_checked = 0;
    frequency_checked = 0;
    cfo_writes = 0;
    for (int p = 0; p < MAX_PACKETS; p++) begin
      noise_read[p] = 32'd0;
      cycles_read[p] = 32'd0;
      frequency_read[p] = 32'd0;
      cycles_valid[p] = 1'b0;
    end
    base_pkt_count = 0;
    base_cut_count = 0;
    base_discard_count = 0;
    extra_discards = 0;
    source_wait = 0;
    source_wait_longest = 0;
    two_outcomes = 1'b0;
    chosen_slot = -1;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload("workload");
      "stall": test_stall();
      "silence": test_case_run("single", 70, 90000);
      "gap": test_case_run("gap", 70, 140000);
      "framing": test_case_run("framing", 70, 110000);
      "cut_stall": test_cut_stall();
      "disable": test_disable();
      "reenable": test_reenable();
      "divisor": test_divisor();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "cfo_workload": test_cfo_workload();
      "cfo_range": test_cfo_case("cfo_range", 70, 260000);
      "cfo_edge": test_cfo_case("cfo_edge", 70, 140000);
      "cfo_past": test_cfo_case("cfo_past", 70, 140000);
      "cfo_drift": test_cfo_case("cfo_drift", 100, 140000);
      "cfo_back_to_back": test_cfo_case("cfo_back_to_back", 100, 180000);
      "cfo_zero": test_cfo_case("cfo_zero", 70, 90000);
      "cfo_toggle": test_cfo_case("cfo_toggle", 100, 140000);
      "cfo_cut": test_cfo_case("cfo_cut", 100, 140000);
      "cfo_window": test_cfo_case("cfo_window", 100, 140000);
      default: fatal({"unknown test ", name});
    endcase
  endtask

  // main
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("revision=%s", revision));
    if (revision == "final") begin
      final_revision = 1'b1;
      id_value = ID_FINAL;
      first_unmapped = 12'h030;
    end else if (revision != "base") begin
      fatal({"unknown revision ", revision});
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("hold_after_cut=%d", hold_release_after_cut));
    void'($value$plusargs("reenable_delay=%d", reenable_delay));
    random_state = random_state ^ {32'(seed), 32'(seed * 2654435761)};
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    $display("test %s, %s revision, seed %0d, clk %0.2f ns, hclk %0.2f ns", test_name, revision, seed, clk_period,
             hclk_period);
    load_images();

    // Two runs of the final revision's cases can share one simulation, and
    // reenable or divisor can follow any run.
    if (then_name != "" && then_name != "reenable" && then_name != "divisor"
        && (test_name.substr(0, 3) != "cfo_" || then_name.substr(0, 3) != "cfo_")) begin
      fatal("+then joins two runs of the final revision's cfo_ cases, or any run and reenable or divisor");
    end
    run_test(test_name);
    if (then_name != "") begin
      $display("run %s done at cycle %0d with %0d errors, then run %s", test_name, cycle, errors, then_name);
      next_run();
      run_test(then_name);
    end

    $display("run %s: %0d cycles, %0d words taken, %0d bytes taken, %0d complete packets, %0d closing bytes, %0d cut packets with no byte, %0d NOISE values",
             then_name == "" ? test_name : {test_name, "+", then_name}, cycle, words_taken, bytes_taken, complete_packets, closing_bytes, silent_cuts, noise_checked);
    if (final_revision) begin
      $display("final revision: %0d FREQUENCY values, %0d checks of the last finished estimate, %0d CFO_CTRL writes",
               frequency_checked, kept_checked, cfo_writes);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
