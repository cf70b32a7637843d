`timescale 1ps/1ps

// Bench of ahb, regs and crg on two free-running clocks, driven by vectors.txt.
module bus_tb;

  localparam longint HCLK_PS = 20000;

  // The final revision's regs adds CFO_CTRL.CORRECT and the FREQUENCY input.
`ifdef FINAL_REVISION
  localparam logic [31:0] BLOCK_ID = 32'h444D0002;
`else
  localparam logic [31:0] BLOCK_ID = 32'h444D0001;
`endif

  // clocks and resets
  longint clk_ps;
  longint clk_drift_ps;
  longint core_len_ps;
  longint fab_len_ps;
  bit     miss_model;
  int     verbose;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;

  // status and event inputs of regs
  logic        idle        = 1'b1;
  logic        run         = 1'b0;
  logic        est_busy    = 1'b0;
  logic [31:0] noise       = 32'd0;
  logic [15:0] est_cycles  = 16'd0;
  logic [15:0] frequency   = 16'd0;
`ifdef FINAL_REVISION
  logic        correct;
`endif
  logic        evt_pkt_done = 1'b0;
  logic        evt_cut      = 1'b0;
  logic        evt_discard  = 1'b0;

  // AHB
  logic        ahb_hsel   = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr  = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  // between the units
  logic        core_rst_n;
  logic        fab_rst_n;
  logic        core_rst_n_fab;
  logic        fab_rst_n_core;
  logic        bridge_req_toggle;
  logic        bridge_write;
  logic [11:2] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack_toggle;
  logic [31:0] bridge_rdata;
  logic        bridge_err;
  logic        irq_core;
  logic        enable;
  logic        tbl_fw_req;
  logic        tbl_fw_write;
  logic [7:0]  tbl_fw_addr;
  logic [31:0] tbl_fw_wdata;
  logic        tbl_fw_ack;
  logic [31:0] tbl_fw_rdata;
  logic        gram_fw_req;
  logic        gram_fw_write;
  logic [8:0]  gram_fw_addr;
  logic [31:0] gram_fw_wdata;
  logic        gram_fw_ack;
  logic [31:0] gram_fw_rdata;
  int          tbl_errors;
  int          tbl_accesses;
  int          gram_errors;
  int          gram_accesses;

  crg u_crg (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .test_mode      (1'b0),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .core_rst_n_fab (core_rst_n_fab),
    .fab_rst_n_core (fab_rst_n_core)
  );

  ahb u_ahb (
    .hclk              (hclk),
    .fab_rst_n         (fab_rst_n),
    .core_rst_n_fab    (core_rst_n_fab),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hreadyout),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .bridge_req_toggle (bridge_req_toggle),
    .bridge_write      (bridge_write),
    .bridge_addr       (bridge_addr),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack_toggle (bridge_ack_toggle),
    .bridge_rdata      (bridge_rdata),
    .bridge_err        (bridge_err),
    .irq_core          (irq_core)
  );

  regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .fab_rst_n_core    (fab_rst_n_core),
    .bridge_req_toggle (bridge_req_toggle),
    .bridge_write      (bridge_write),
    .bridge_addr       (bridge_addr),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack_toggle (bridge_ack_toggle),
    .bridge_rdata      (bridge_rdata),
    .bridge_err        (bridge_err),
    .irq_core          (irq_core),
    .enable            (enable),
    .run               (run),
    .idle              (idle),
    .est_busy          (est_busy),
    .evt_pkt_done      (evt_pkt_done),
    .evt_cut           (evt_cut),
    .evt_discard       (evt_discard),
    .noise             (noise),
    .est_cycles        (est_cycles),
`ifdef FINAL_REVISION
    .correct           (correct),
    .frequency         (frequency),
`endif
    .tbl_fw_req        (tbl_fw_req),
    .tbl_fw_write      (tbl_fw_write),
    .tbl_fw_addr       (tbl_fw_addr),
    .tbl_fw_wdata      (tbl_fw_wdata),
    .tbl_fw_ack        (tbl_fw_ack),
    .tbl_fw_rdata      (tbl_fw_rdata),
    .gram_fw_req       (gram_fw_req),
    .gram_fw_write     (gram_fw_write),
    .gram_fw_addr      (gram_fw_addr),
    .gram_fw_wdata     (gram_fw_wdata),
    .gram_fw_ack       (gram_fw_ack),
    .gram_fw_rdata     (gram_fw_rdata)
  );

  fw_memory #(.ADDR_BITS(8)) u_table (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .fw_req   (tbl_fw_req),
    .fw_write (tbl_fw_write),
    .fw_addr  (tbl_fw_addr),
    .fw_wdata (tbl_fw_wdata),
    .fw_ack   (tbl_fw_ack),
    .fw_rdata (tbl_fw_rdata),
    .errors   (tbl_errors),
    .accesses (tbl_accesses)
  );

  fw_memory #(.ADDR_BITS(9)) u_gram (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .fw_req   (gram_fw_req),
    .fw_write (gram_fw_write),
    .fw_addr  (gram_fw_addr),
    .fw_wdata (gram_fw_wdata),
    .fw_ack   (gram_fw_ack),
    .fw_rdata (gram_fw_rdata),
    .errors   (gram_errors),
    .accesses (gram_accesses)
  );

  // failures
  int errors = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("%t FAIL %s", $realtime, message);
  endfunction

  // AHB master
  typedef struct {
    int          id;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          sel;
  } transfer_t;

  transfer_t   queue [$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_valid = 1'b0;
  bit          data_valid = 1'b0;
  bit          error_first = 1'b0;
  bit          seen_ready = 1'b1;
  bit          seen_resp = 1'b0;
  logic [31:0] seen_rdata;
  int          next_id = 0;
  bit          done [int];
  int          result_resp [int];
  logic [31:0] result_rdata [int];
  longint      taken_at [int];
  int          result_waits [int];
  int          current_waits;

  function automatic void finish(int id, int resp, logic [31:0] rdata, int waits);
    done[id]         = 1'b1;
    result_resp[id]  = resp;
    result_rdata[id] = rdata;
    result_waits[id] = waits;
  endfunction

  function automatic void resolve_edge();
    longint edge_time;
    edge_time = longint'($time) - HCLK_PS / 2;
    if (data_valid) begin
      if (!data_phase.trans[1]) begin
        if (!seen_ready || seen_resp) begin
          fail($sformatf("IDLE or BUSY transfer %0d not answered by a zero-wait OKAY", data_phase.id));
        end
        finish(data_phase.id, 0, seen_rdata, 0);
        data_valid = 1'b0;
      end else if (!seen_ready) begin
        current_waits = current_waits + 1;
        if (seen_resp) begin
          if (error_first) begin
            fail("ERROR first cycle repeated");
          end
          error_first = 1'b1;
        end else if (error_first) begin
          fail("ERROR first cycle followed by a wait state");
        end
      end else begin
        if (seen_resp && !error_first) begin
          fail($sformatf("ERROR of transfer %0d without its first cycle", data_phase.id));
        end
        if (!seen_resp && error_first) begin
          fail($sformatf("ERROR first cycle of transfer %0d followed by OKAY", data_phase.id));
        end
        finish(data_phase.id, int'(seen_resp), seen_rdata, current_waits);
        data_valid  = 1'b0;
        error_first = 1'b0;
      end
    end else if (!seen_ready || seen_resp) begin
      fail("response without a transfer");
    end

    if (address_valid && seen_ready) begin
      if (address_phase.sel) begin
        data_phase    = address_phase;
        data_valid    = 1'b1;
        current_waits = 0;
        taken_at[address_phase.id] = edge_time;
      end else begin
        finish(address_phase.id, 0, 32'd0, 0);
      end
      address_valid = 1'b0;
    end

    // the master may drop its next transfer in the first ERROR cycle
    if (data_valid && error_first && address_valid && $urandom_range(1, 0) == 1) begin
      queue.push_front(address_phase);
      address_valid = 1'b0;
    end
  endfunction

  function automatic void drive_bus();
    if (!address_valid && queue.size() > 0) begin
      address_phase = queue.pop_front();
      address_valid = 1'b1;
    end
    if (address_valid) begin
      ahb_hsel   = address_phase.sel;
      ahb_htrans = address_phase.trans;
      ahb_haddr  = address_phase.addr;
      ahb_hwrite = address_phase.write;
      ahb_hsize  = address_phase.size;
    end else begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'd0;
      ahb_haddr  = 12'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize  = 3'($urandom);
    end
    if (data_valid && data_phase.write) begin
      ahb_hwdata = data_phase.wdata;
    end else begin
      ahb_hwdata = $urandom;
    end
  endfunction

  // a pulse of hresetn between two falling edges of hclk still resets the master
  bit master_reset = 1'b0;

  always @(negedge hresetn) begin
    master_reset = 1'b1;
  end

  always @(negedge hclk) begin
    if (!hresetn || master_reset) begin
      master_reset = 1'b0;
      if (data_valid) begin
        finish(data_phase.id, 2, 32'd0, current_waits);
      end
      if (address_valid) begin
        finish(address_phase.id, 2, 32'd0, 0);
      end
      while (queue.size() > 0) begin
        finish(queue[0].id, 2, 32'd0, 0);
        void'(queue.pop_front());
      end
      data_valid    = 1'b0;
      address_valid = 1'b0;
      error_first   = 1'b0;
      drive_bus();
    end else begin
      resolve_edge();
      drive_bus();
    end
    seen_ready = ahb_hreadyout;
    seen_resp  = ahb_hresp;
    seen_rdata = ahb_hrdata;
  end

  function automatic int push(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                              logic [1:0] trans, bit sel);
    transfer_t t;
    t.id    = next_id;
    t.write = write;
    t.addr  = addr;
    t.wdata = wdata;
    t.size  = size;
    t.trans = trans;
    t.sel   = sel;
    next_id = next_id + 1;
    queue.push_back(t);
    return t.id;
  endfunction

  task automatic wait_done(int id);
    while (!done.exists(id)) begin
      @(negedge hclk);
      #1;
    end
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(negedge hclk);
    #1;
  endtask

  // port checks in every cycle
  always @(negedge hclk) begin
    if (!fab_rst_n && (irq || !ahb_hreadyout || ahb_hresp)) begin
      fail("fabric reset: irq, hreadyout or hresp not idle");
    end
  end

  // irq latency
  longint irq_core_changed_at = 0;
  longint irq_latency_max = 0;

  logic irq_core_last = 1'b0;

  always @(posedge clk) begin
    #1;
    if (irq_core !== irq_core_last) begin
      irq_core_changed_at = longint'($time);
    end
    irq_core_last = irq_core;
  end

  longint fab_released_at = 0;

  always @(posedge fab_rst_n) begin
    fab_released_at = longint'($time);
  end

  // only changes that follow irq_core, not the return after a fabric reset
  always @(posedge irq or negedge irq) begin
    if (fab_rst_n && irq_core_changed_at > fab_released_at
        && longint'($time) - irq_core_changed_at > irq_latency_max) begin
      irq_latency_max = longint'($time) - irq_core_changed_at;
    end
  end

  // The core may acknowledge only a request that the fabric has open. Resets
  // and reset flags clear the toggles, so those moments are left out.
  logic bridge_req_last = 1'b0;
  logic bridge_ack_last = 1'b0;
  bit   bridge_open = 1'b0;
  int   bridge_acks = 0;

  always @(posedge hclk) begin
    #1;
    if (!fab_rst_n || !core_rst_n_fab) begin
      bridge_open = 1'b0;
    end else if (bridge_req_toggle !== bridge_req_last) begin
      bridge_open = 1'b1;
    end
    bridge_req_last = bridge_req_toggle;
  end

  always @(posedge clk) begin
    #1;
    if (bridge_ack_toggle !== bridge_ack_last && core_rst_n && fab_rst_n_core && fab_rst_n) begin
      if (!bridge_open || bridge_ack_toggle !== bridge_req_toggle) begin
        fail("acknowledge without an open request");
      end
      bridge_open = 1'b0;
      bridge_acks = bridge_acks + 1;
    end
    bridge_ack_last = bridge_ack_toggle;
  end

  // clk edge numbers, for the order of a clear and an event
  longint clk_edges = 0;
  longint ack_edge = 0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  always @(posedge bridge_ack_toggle or negedge bridge_ack_toggle) begin
    ack_edge = clk_edges;
  end

  // statistics
  int count_ops = 0;
  int count_access = 0;
  int count_error_resp = 0;
  int waits_min [3];
  int waits_max [3];
  int trial_count [3][2];
  int trial_cycle [3][16];
  int collision_order [3];
  int probe_errors_min = 99;
  int probe_errors_max = 0;
  longint first_okay_min = 64'h7fffffff;
  longint first_okay_max = 0;
  int early_count = 0;
  int raced_okay [3];
  int first_count [3];

  bit probe_done = 1'b0;

  // last reset, for the checks of the first access after it
  string  last_kind = "";
  longint last_release = 0;

  // time of the k-th rising edge of hclk after a moment
  function automatic longint hclk_edge_after(longint moment, int k);
    longint first;
    first = ((moment - HCLK_PS / 2) / HCLK_PS + 1) * HCLK_PS + HCLK_PS / 2;
    return first + longint'(k - 1) * HCLK_PS;
  endfunction

  // A core reset is seen by the fabric no earlier than Tclk + 2 Thclk and no
  // later than 3 Tclk + 4 Thclk after rst_n rises.
  function automatic void check_core_rule(int id, bit read, logic [31:0] rdata, string what);
    longint t;
    t = taken_at[id] - last_release;
    if (t < clk_ps + 2 * HCLK_PS && result_resp[id] != 1) begin
      fail($sformatf("%s taken %0d ps after rst_n rose: OKAY before the core can be up", what, t));
    end
    if (t > 3 * clk_ps + 4 * HCLK_PS && result_resp[id] != 0) begin
      fail($sformatf("%s taken %0d ps after rst_n rose: ERROR after the core is up", what, t));
    end
    if (read && result_resp[id] == 0 && result_rdata[id] !== rdata) begin
      fail($sformatf("%s read %08h, expected %08h", what, result_rdata[id], rdata));
    end
  endfunction

  // vectors
  string lines [$];

  typedef struct {
    int          id;
    bit          write;
    logic [11:0] addr;
    int          size;
    int          mode;
    string       resp;
    logic [31:0] rdata;
    logic [31:0] alt;
    int          line;
  } expect_t;

  expect_t pending [$];
  bit      rule_write_okay = 1'b0;
  bit      trial_write_okay = 1'b0;

  function automatic int region(logic [11:0] addr);
    if (addr >= 12'h400) begin
      return 2;
    end
    return addr[0] ? 1 : 0;
  endfunction

  task automatic check_pending();
    expect_t e;
    int      kind;
    while (pending.size() > 0) begin
      e = pending.pop_front();
      wait_done(e.id);
      count_access = count_access + 1;
      if (result_resp[e.id] == 1) begin
        count_error_resp = count_error_resp + 1;
      end
      if (e.mode == 3) begin
        e.rdata = rule_write_okay ? e.rdata : e.alt;
        e.alt   = e.rdata;
      end
      if (e.mode == 4 && trial_write_okay) begin
        e.alt = e.rdata;
      end
      if (e.resp == "X") begin
        check_core_rule(e.id, !e.write, e.rdata, $sformatf("line %0d", e.line));
        if (e.write) begin
          rule_write_okay = result_resp[e.id] == 0;
        end
      end else if (result_resp[e.id] != (e.resp == "E" ? 1 : 0)) begin
        fail($sformatf("line %0d: %s %03h response %0d, expected %s", e.line, e.write ? "write" : "read",
                       e.addr, result_resp[e.id], e.resp));
      end else if (e.resp == "O" && !e.write && e.mode != 2 && result_rdata[e.id] !== e.rdata
                   && result_rdata[e.id] !== e.alt) begin
        fail($sformatf("line %0d: read %03h gave %08h, expected %08h or %08h", e.line, e.addr,
                       result_rdata[e.id], e.rdata, e.alt));
      end
      if (e.mode == 2 && result_waits[e.id] != 0) begin
        fail($sformatf("line %0d: transfer before the fabric leaves reset had wait states", e.line));
      end
      if (e.mode == 0 && e.resp == "O" && e.size == 2) begin
        kind = e.addr >= 12'h400 ? 2 : (e.write ? 1 : 0);
        if (result_waits[e.id] < waits_min[kind]) waits_min[kind] = result_waits[e.id];
        if (result_waits[e.id] > waits_max[kind]) waits_max[kind] = result_waits[e.id];
      end
      if (verbose > 1) begin
        $display("%t line %0d id %0d resp %0d rdata %08h waits %0d", $realtime, e.line, e.id,
                 result_resp[e.id], result_rdata[e.id], result_waits[e.id]);
      end
    end
  endtask

  function automatic expect_t parse_access(string line, int number, output bit write,
                                           output logic [31:0] wdata, output int chain);
    expect_t e;
    string   op;
    string   resp;
    int      addr;
    int      size;
    int      mode;
    int      rdata;
    int      alt;
    int      wd;
    void'($sscanf(line, "A %s %h %h %d %d %s %h %h %d", op, addr, wd, size, mode, resp, rdata, alt, chain));
    write   = op == "W";
    wdata   = wd;
    e.write = write;
    e.addr  = 12'(addr);
    e.size  = size;
    e.mode  = mode;
    e.resp  = resp;
    e.rdata = rdata;
    e.alt   = alt;
    e.line  = number;
    return e;
  endfunction

  task automatic run_access(string line, int number);
    expect_t     e;
    bit          write;
    logic [31:0] wdata;
    int          chain;
    e = parse_access(line, number, write, wdata, chain);
    if (!chain) begin
      check_pending();
    end
    e.id = push(write, e.addr, wdata, 3'(e.size), 2'b10, 1'b1);
    pending.push_back(e);
  endtask

  task automatic pulse_events(logic [2:0] mask);
    @(negedge clk);
    evt_pkt_done = mask[0];
    evt_cut      = mask[1];
    evt_discard  = mask[2];
    @(negedge clk);
    evt_pkt_done = 1'b0;
    evt_cut      = 1'b0;
    evt_discard  = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic run_collision(int mask, int evt, int prior, int k);
    int     id;
    longint event_edge;
    longint request_edge;
    int     expected;
    int     order;
    check_pending();
    id = push(1'b1, 12'h008, 32'(mask), 3'd2, 2'b10, 1'b1);
    @(bridge_req_toggle);
    request_edge = clk_edges;
    while (clk_edges < request_edge + k - 1) begin
      @(posedge clk);
    end
    @(negedge clk);
    event_edge   = clk_edges + 1;
    evt_pkt_done = evt[0];
    evt_cut      = evt[1];
    evt_discard  = evt[2];
    @(negedge clk);
    evt_pkt_done = 1'b0;
    evt_cut      = 1'b0;
    evt_discard  = 1'b0;
    wait_done(id);
    if (result_resp[id] != 0) begin
      fail("IRQ_STATUS clear answered ERROR");
    end
    if (event_edge < ack_edge) begin
      order    = 0;
      expected = (prior | evt) & ~mask;
    end else begin
      order    = event_edge == ack_edge ? 1 : 2;
      expected = (prior & ~mask) | evt;
    end
    collision_order[order] = collision_order[order] + 1;
    id = push(1'b0, 12'h008, 32'd0, 3'd2, 2'b10, 1'b1);
    wait_done(id);
    if (result_rdata[id] !== 32'(expected)) begin
      fail($sformatf("collision k %0d order %0d: IRQ_STATUS %08h, expected %08h", k, order,
                     result_rdata[id], expected));
    end
  endtask

  task automatic check_parity();
    if (bridge_req_toggle !== bridge_ack_toggle) begin
      fail($sformatf("bridge toggles unequal at rest: request %b acknowledge %b", bridge_req_toggle,
                     bridge_ack_toggle));
    end
  endtask

  // probe: back-to-back reads of ID from the first cycle after a reset
  task automatic run_probe(int first_edge);
    int ids [8];
    int errors_seen;
    for (int i = 0; i < 8; i++) begin
      ids[i] = push(1'b0, 12'h024, 32'd0, 3'd2, 2'b10, 1'b1);
    end
    errors_seen = 0;
    for (int i = 0; i < 8; i++) begin
      wait_done(ids[i]);
      if (i == 0 && first_edge > 0 && taken_at[ids[i]] != hclk_edge_after(last_release, first_edge)) begin
        fail($sformatf("probe started %0d ps after the reset", taken_at[ids[i]] - last_release));
      end
      check_core_rule(ids[i], 1'b1, BLOCK_ID, "probe");
      if (result_resp[ids[i]] == 1) begin
        errors_seen = errors_seen + 1;
      end else if (errors_seen == i) begin
        if (taken_at[ids[i]] - last_release < first_okay_min) first_okay_min = taken_at[ids[i]] - last_release;
        if (taken_at[ids[i]] - last_release > first_okay_max) first_okay_max = taken_at[ids[i]] - last_release;
      end
    end
    if (errors_seen < probe_errors_min) probe_errors_min = errors_seen;
    if (errors_seen > probe_errors_max) probe_errors_max = errors_seen;
  endtask

  task automatic offer_first(bit probe, int first_edge, bit write, logic [31:0] wdata, ref expect_t e);
    if (probe) begin
      probe_done = 1'b0;
      fork
        begin
          run_probe(first_edge);
          probe_done = 1'b1;
        end
      join_none
    end else begin
      e.id = push(write, e.addr, wdata, 3'(e.size), 2'b10, 1'b1);
    end
  endtask

  task automatic run_reset_trial(string line, int number, ref int index);
    string       kind;
    string       op;
    longint      offset;
    int          addr;
    int          wd;
    int          rd;
    int          id;
    longint      start;
    longint      length;
    longint      t0;
    longint      t1;
    longint      offer;
    int          kind_index;
    int          cycle;
    string       next;
    bit          next_probe;
    bit          next_early;
    expect_t     e_first;
    expect_t     e_early;
    bit          w;
    logic [31:0] wdata;
    logic [31:0] early_wdata;
    int          chain;
    int          first_edge;

    void'($sscanf(line, "T %s %d %s %h %h %h", kind, offset, op, addr, wd, rd));
    kind_index = kind == "C" ? 0 : (kind == "F" ? 1 : 2);
    length     = kind == "C" ? core_len_ps : (kind == "F" ? fab_len_ps
                 : (core_len_ps > fab_len_ps ? core_len_ps : fab_len_ps));
    check_pending();
    wait_hclk(2);
    check_parity();
    trial_count[kind_index][bridge_ack_toggle] = trial_count[kind_index][bridge_ack_toggle] + 1;

    // access in flight, driven from the next falling edge of hclk
    id    = -1;
    start = (longint'($time) / HCLK_PS + 1) * HCLK_PS;
    if (op != "N") begin
      id = push(op == "W", 12'(addr), 32'(wd), 3'd2, 2'b10, 1'b1);
    end

    // assertion at the offset from the start of the address phase
    t0 = start + offset + longint'($urandom_range(999, 0));
    t1 = t0 + length;
    #(t0 - longint'($time));
    if (kind != "F") rst_n = 1'b0;
    if (kind != "C") hresetn = 1'b0;
    cycle = int'((t0 - start) / HCLK_PS);
    if (op != "N" && cycle < 16) begin
      trial_cycle[kind_index][cycle] = trial_cycle[kind_index][cycle] + 1;
    end

    // the operation after the trial is the first access
    index      = index + 1;
    next       = lines[index];
    next_probe = next.substr(0, 0) == "P";
    next_early = 1'b0;
    if (next.substr(0, 0) == "A") begin
      e_first = parse_access(next, index + 1, w, wdata, chain);
      if (e_first.mode == 2) begin
        next_early  = 1'b1;
        e_early     = e_first;
        early_wdata = wdata;
        index       = index + 1;
        e_first     = parse_access(lines[index], index + 1, w, wdata, chain);
      end
    end

    last_kind    = kind;
    last_release = t1;
    if (kind == "C") begin
      // Offered from the falling edge ahead of the first rising edge after
      // the release, so that the address phase is taken at that edge.
      offer = hclk_edge_after(t1, 1) - HCLK_PS / 2 - 1;
      first_edge = op == "N" ? 1 : 0;
      if (offer < t1) begin
        #(offer - longint'($time));
        offer_first(next_probe, first_edge, w, wdata, e_first);
        #(t1 - longint'($time));
        rst_n = 1'b1;
      end else begin
        #(t1 - longint'($time));
        rst_n = 1'b1;
        #(offer - longint'($time));
        offer_first(next_probe, first_edge, w, wdata, e_first);
      end
      if (next_probe) begin
        wait (probe_done);
      end
    end else begin
      #(t1 - longint'($time));
      rst_n   = 1'b1;
      hresetn = 1'b1;
      first_edge = miss_model ? 4 : 3;
      if (next_early) begin
        // The second edge after the release still finds the fabric in reset.
        #(hclk_edge_after(t1, 1) + 1 - longint'($time));
        e_early.id = push(1'b1, e_early.addr, early_wdata, 3'(e_early.size), 2'b10, 1'b1);
        early_count = early_count + 1;
      end
      #(hclk_edge_after(t1, first_edge - 1) + 1 - longint'($time));
      if (next_probe) begin
        run_probe(first_edge);
      end else begin
        e_first.id = push(w, e_first.addr, wdata, 3'(e_first.size), 2'b10, 1'b1);
      end
    end

    // in-flight access
    if (id >= 0) begin
      wait_done(id);
      trial_write_okay = result_resp[id] == 0;
      if (result_resp[id] == 0 && taken_at[id] + HCLK_PS * (result_waits[id] + 1) > t0) begin
        raced_okay[kind_index] = raced_okay[kind_index] + 1;
      end
      if (done.exists(id) && result_resp[id] != 2 && taken_at[id] + HCLK_PS * (result_waits[id] + 1) <= t0) begin
        if (result_resp[id] != 0 || (op == "R" && result_rdata[id] !== 32'(rd))) begin
          fail($sformatf("line %0d: access finished before the reset went wrong", number));
        end
      end else if (kind == "C") begin
        if (result_resp[id] == 2) begin
          fail($sformatf("line %0d: access lost in a core reset", number));
        end else if (result_resp[id] == 0 && op == "R" && result_rdata[id] !== 32'(rd)) begin
          fail($sformatf("line %0d: read raced a core reset and returned %08h", number, result_rdata[id]));
        end
      end else if (result_resp[id] != 2) begin
        fail($sformatf("line %0d: access survived a fabric reset", number));
      end
    end

    // first access after the reset
    if (next_early) begin
      wait_done(e_early.id);
      if (taken_at[e_early.id] != hclk_edge_after(t1, 2) || result_resp[e_early.id] != 0
          || result_waits[e_early.id] != 0) begin
        fail($sformatf("line %0d: transfer in the fabric's reset was not a zero-wait OKAY", number));
      end
    end
    if (!next_probe) begin
      wait_done(e_first.id);
      first_count[kind_index] = first_count[kind_index] + 1;
      if (kind == "C" && op == "N" && taken_at[e_first.id] != hclk_edge_after(t1, 1)) begin
        fail($sformatf("line %0d: first access not taken at the first edge", number));
      end
      if (kind != "C" && taken_at[e_first.id] != hclk_edge_after(t1, first_edge)) begin
        fail($sformatf("line %0d: first access not taken at edge %0d", number, first_edge));
      end
      pending.push_back(e_first);
      check_pending();
    end
    if (verbose > 0) begin
      $display("%t trial %s offset %0d op %s cycle %0d", $realtime, kind, offset, op, cycle);
    end
  endtask

  // main program
  initial begin
    int     fd;
    string  line;
    string  op;
    int     a;
    int     b;
    int     c;
    int     d;
    int     f;
    int     g;
    longint clk_offset_ps;

    if (!$value$plusargs("clk_ps=%d", clk_ps)) clk_ps = 12000;
    if (!$value$plusargs("drift_ps=%d", clk_drift_ps)) clk_drift_ps = 7;
    if (!$value$plusargs("core_len_ps=%d", core_len_ps)) core_len_ps = 4 * HCLK_PS;
    if (!$value$plusargs("fab_len_ps=%d", fab_len_ps)) fab_len_ps = 4 * (clk_ps + clk_drift_ps);
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    miss_model = $test$plusargs("miss");
    clk_ps = clk_ps + clk_drift_ps;
    clk_offset_ps = longint'($urandom_range(11999, 0));
    for (int i = 0; i < 3; i++) begin
      waits_min[i] = 999;
      waits_max[i] = 0;
    end

    fork
      forever #(HCLK_PS / 2) hclk = ~hclk;
      begin
        #(clk_offset_ps);
        forever begin
          #(clk_ps / 2) clk = 1'b1;
          #(clk_ps - clk_ps / 2) clk = 1'b0;
        end
      end
    join_none

    // power-up from a random state, both resets at their minimum
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(core_len_ps > fab_len_ps ? core_len_ps : fab_len_ps);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    last_kind    = "B";
    last_release = longint'($time);
    wait_hclk(12);

    fd = $fopen("vectors.txt", "r");
    if (fd == 0) begin
      $fatal(1, "vectors.txt not found");
    end
    while ($fgets(line, fd)) begin
      if (line.len() > 1 && line.substr(0, 0) != "#") begin
        lines.push_back(line);
      end
    end
    $fclose(fd);

    for (int index = 0; index < lines.size(); index++) begin
      line = lines[index];
      void'($sscanf(line, "%s", op));
      count_ops = count_ops + 1;
      case (op)
        "A": run_access(line, index + 1);
        "I": begin
          void'($sscanf(line, "I %d %d", a, b));
          check_pending();
          c = push(1'b0, 12'h024, 32'd0, 3'd2, 2'(a), 1'(b));
          wait_done(c);
          wait_hclk(2);
        end
        "S": begin
          g = 0;
          void'($sscanf(line, "S %d %d %d %h %h %h", a, b, c, d, f, g));
          check_pending();
          @(negedge clk);
          idle       = 1'(a);
          run        = 1'(b);
          est_busy   = 1'(c);
          noise      = 32'(d);
          est_cycles = 16'(f);
          frequency  = 16'(g);
          repeat (2) @(negedge clk);
        end
        "E": begin
          void'($sscanf(line, "E %d", a));
          check_pending();
          pulse_events(3'(a));
        end
        "C": begin
          void'($sscanf(line, "C %d %d %d %d", a, b, c, d));
          run_collision(a, b, c, d);
        end
        "K": begin
          void'($sscanf(line, "K %d", a));
          check_pending();
          wait_hclk(12);
          check_parity();
          if (irq !== 1'(a)) begin
            fail($sformatf("line %0d: irq %b, expected %0d", index + 1, irq, a));
          end
        end
        "D": begin
          void'($sscanf(line, "D %d", a));
          check_pending();
          wait_hclk(a);
          check_parity();
        end
        "T": run_reset_trial(line, index + 1, index);
        "P": begin
          check_pending();
          run_probe(0);
        end
        default: fail($sformatf("line %0d: unknown operation %s", index + 1, op));
      endcase
    end
    check_pending();
    wait_hclk(12);
    check_parity();

    if (tbl_errors + gram_errors > 0) begin
      fail($sformatf("firmware port protocol errors: table %0d, Gram %0d", tbl_errors, gram_errors));
    end

    $display("operations %0d, AHB accesses %0d (%0d ERROR), table accesses %0d, Gram accesses %0d",
             count_ops, count_access, count_error_resp, tbl_accesses, gram_accesses);
    $display("wait states: register read %0d..%0d, register write %0d..%0d, window %0d..%0d",
             waits_min[0], waits_max[0], waits_min[1], waits_max[1], waits_min[2], waits_max[2]);
    for (int k = 0; k < 3; k++) begin
      string cycles;
      cycles = "";
      for (int i = 0; i < 16; i++) begin
        cycles = {cycles, $sformatf(" %0d", trial_cycle[k][i])};
      end
      $display("reset %s: trials at parity 0/1 %0d/%0d, first accesses %0d, by hclk cycle of the transfer:%s",
               k == 0 ? "rst_n" : (k == 1 ? "hresetn" : "both"), trial_count[k][0], trial_count[k][1],
               first_count[k], cycles);
    end
    $display("transfers offered inside the fabric reset %0d, answered OKAY after the reset asserted %0d/%0d/%0d",
             early_count, raced_okay[0], raced_okay[1], raced_okay[2]);
    $display("probe after a core reset: ERROR responses %0d..%0d, first OKAY taken %0d..%0d ps after release",
             probe_errors_min, probe_errors_max, first_okay_min, first_okay_max);
    $display("event against clear: before %0d, same cycle %0d, after %0d", collision_order[0],
             collision_order[1], collision_order[2]);
    $display("irq latency max %0d ps, bridge acknowledges %0d", irq_latency_max, bridge_acks);
    $display("clk period %0d ps, reset lengths rst_n %0d ps, hresetn %0d ps, synchronizer misses %s",
             clk_ps, core_len_ps, fab_len_ps, miss_model ? "on" : "off");
    if (errors > 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(64'd200_000_000_000);
    $fatal(1, "FAIL: timeout");
  end

endmodule
