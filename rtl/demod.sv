// Golconda-DEMOD top: sample buffer, slot sequencer, datapath units and bus.
module demod #(
  parameter int EQ_TAPS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_sop,
  input  logic [31:0] smp_data,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [7:0]  dec_data,
  output logic        dec_sop,
  output logic        dec_eop,
  output logic        dec_err,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The flow stitches the chains and replaces these ties.
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic fab_rst_n;
  logic core_rst_n_fab;
  logic fab_rst_n_core;

  crg u_crg (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .core_rst_n_fab (core_rst_n_fab),
    .fab_rst_n_core (fab_rst_n_core)
  );

  // bus bridge
  logic        bridge_req_toggle;
  logic        bridge_write;
  logic [11:2] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack_toggle;
  logic [31:0] bridge_rdata;
  logic        bridge_err;
  logic        irq_core;

  ahb u_ahb (
    .hclk              (hclk),
    .fab_rst_n         (fab_rst_n),
    .core_rst_n_fab    (core_rst_n_fab),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hready),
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

  // registers
  logic        enable;
  logic        run;
  logic        idle;
  logic        est_busy;
  logic        evt_pkt_done;
  logic        evt_cut;
  logic        evt_discard;
  logic [31:0] est_noise;
  logic [15:0] est_cycles;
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

  regs #(
    .EQ_TAPS (EQ_TAPS)
  ) u_regs (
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
    .noise             (est_noise),
    .est_cycles        (est_cycles),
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

  // slot sequencer and packet buffer
  logic        slot_start;
  logic [2:0]  slot_cycle;
  logic        slot_read;
  logic        read_start;
  logic        read_active;
  logic        read_ready;
  logic        frame_preamble;
  logic        cut_read;
  logic        cut_est;
  logic        buffer_empty;
  logic        est_start;
  logic        est_abort;
  logic        est_done;
  logic        est_rd_req;
  logic [5:0]  est_rd_word;
  logic        est_rd_grant;
  logic        est_rd_valid;
  logic [31:0] est_rd_data;
  logic        tap_swap;
  logic        cache_load;
  logic        cache_ready;
  logic        trb_cut;
  logic        trb_step_ready;
  logic        trb_idle;
  logic        dout_idle;
  logic        dout_room;
  logic        buf_valid;
  logic        buf_first;
  logic        buf_last;
  logic [31:0] buf_word;

  seq u_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (enable),
    .run            (run),
    .cache_load     (cache_load),
    .cache_ready    (cache_ready),
    .slot_start     (slot_start),
    .slot_cycle     (slot_cycle),
    .slot_read      (slot_read),
    .read_start     (read_start),
    .read_active    (read_active),
    .read_ready     (read_ready),
    .frame_preamble (frame_preamble),
    .frame_cut      (evt_cut),
    .cut_read       (cut_read),
    .cut_est        (cut_est),
    .buffer_empty   (buffer_empty),
    .est_start      (est_start),
    .est_abort      (est_abort),
    .est_busy       (est_busy),
    .est_done       (est_done),
    .tap_swap       (tap_swap),
    .step_ready     (trb_step_ready),
    .room           (dout_room),
    .trb_idle       (trb_idle),
    .dout_idle      (dout_idle),
    .trb_cut        (trb_cut),
    .idle           (idle)
  );

  pbuf u_pbuf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_sop        (smp_sop),
    .smp_data       (smp_data),
    .run            (run),
    .slot_read      (slot_read),
    .read_start     (read_start),
    .read_active    (read_active),
    .read_ready     (read_ready),
    .frame_preamble (frame_preamble),
    .frame_cut      (evt_cut),
    .cut_read       (cut_read),
    .cut_est        (cut_est),
    .evt_discard    (evt_discard),
    .empty          (buffer_empty),
    .eq_valid       (buf_valid),
    .eq_first       (buf_first),
    .eq_last        (buf_last),
    .eq_word        (buf_word),
    .rd_req         (est_rd_req),
    .rd_word        (est_rd_word),
    .rd_grant       (est_rd_grant),
    .rd_valid       (est_rd_valid),
    .rd_data        (est_rd_data)
  );

  // estimator
  logic [4:0]  tap_rd_index0;
  logic [4:0]  tap_rd_index1;
  logic [31:0] tap_rd_data0;
  logic [31:0] tap_rd_data1;
  logic        tap_wr_en;
  logic [4:0]  tap_wr_index;
  logic [31:0] tap_wr_data;

  est #(
    .EQ_TAPS (EQ_TAPS)
  ) u_est (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (est_start),
    .abort         (est_abort),
    .busy          (est_busy),
    .done          (est_done),
    .rd_req        (est_rd_req),
    .rd_word       (est_rd_word),
    .rd_grant      (est_rd_grant),
    .rd_valid      (est_rd_valid),
    .rd_data       (est_rd_data),
    .fw_req        (gram_fw_req),
    .fw_write      (gram_fw_write),
    .fw_addr       (gram_fw_addr),
    .fw_wdata      (gram_fw_wdata),
    .fw_ack        (gram_fw_ack),
    .fw_rdata      (gram_fw_rdata),
    .tap_rd_index0 (tap_rd_index0),
    .tap_rd_index1 (tap_rd_index1),
    .tap_rd_data0  (tap_rd_data0),
    .tap_rd_data1  (tap_rd_data1),
    .tap_wr_en     (tap_wr_en),
    .tap_wr_index  (tap_wr_index),
    .tap_wr_data   (tap_wr_data),
    .noise         (est_noise),
    .cycles        (est_cycles)
  );

  // equalizer
  logic        eq_out_valid;
  logic        eq_out_first;
  logic        eq_out_last;
  logic [39:0] eq_out_samples;

  eq #(
    .EQ_TAPS (EQ_TAPS)
  ) u_eq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_start    (slot_start),
    .slot_cycle    (slot_cycle),
    .in_valid      (buf_valid),
    .in_first      (buf_first),
    .in_last       (buf_last),
    .in_word       (buf_word),
    .tap_rd_index0 (tap_rd_index0),
    .tap_rd_index1 (tap_rd_index1),
    .tap_rd_data0  (tap_rd_data0),
    .tap_rd_data1  (tap_rd_data1),
    .tap_wr_en     (tap_wr_en),
    .tap_wr_index  (tap_wr_index),
    .tap_wr_data   (tap_wr_data),
    .tap_swap      (tap_swap),
    .out_valid     (eq_out_valid),
    .out_first     (eq_out_first),
    .out_last      (eq_out_last),
    .out_samples   (eq_out_samples)
  );

  // matched filters
  logic          mf_out_valid;
  logic          mf_out_first;
  logic          mf_out_last;
  logic          mf_out_parity;
  logic [71:0]   mf_out_y;
  logic [1151:0] pseudo;
  logic [5:0]    trellis_start;
  logic [31:0]   loop_gains;

  mf u_mf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_start    (slot_start),
    .slot_cycle    (slot_cycle),
    .in_valid      (eq_out_valid),
    .in_first      (eq_out_first),
    .in_last       (eq_out_last),
    .in_samples    (eq_out_samples),
    .cache_load    (cache_load),
    .cache_ready   (cache_ready),
    .fw_req        (tbl_fw_req),
    .fw_write      (tbl_fw_write),
    .fw_addr       (tbl_fw_addr),
    .fw_wdata      (tbl_fw_wdata),
    .fw_ack        (tbl_fw_ack),
    .fw_rdata      (tbl_fw_rdata),
    .out_valid     (mf_out_valid),
    .out_first     (mf_out_first),
    .out_last      (mf_out_last),
    .out_parity    (mf_out_parity),
    .out_y         (mf_out_y),
    .pseudo        (pseudo),
    .trellis_start (trellis_start),
    .loop_gains    (loop_gains)
  );

  // branch-metric precompute
  logic         bmp_out_valid;
  logic         bmp_out_first;
  logic         bmp_out_last;
  logic         bmp_out_parity;
  logic [383:0] bmp_out_c;

  bmp u_bmp (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .slot_start (slot_start),
    .slot_cycle (slot_cycle),
    .in_valid   (mf_out_valid),
    .in_first   (mf_out_first),
    .in_last    (mf_out_last),
    .in_parity  (mf_out_parity),
    .in_y       (mf_out_y),
    .pseudo     (pseudo),
    .out_valid  (bmp_out_valid),
    .out_first  (bmp_out_first),
    .out_last   (bmp_out_last),
    .out_parity (bmp_out_parity),
    .out_c      (bmp_out_c)
  );

  // trellis
  logic        trl_out_valid;
  logic        trl_out_first;
  logic        trl_out_last;
  logic [31:0] trl_out_word;
  logic [3:0]  trl_out_best;

  trl u_trl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_start    (slot_start),
    .slot_cycle    (slot_cycle),
    .in_valid      (bmp_out_valid),
    .in_first      (bmp_out_first),
    .in_last       (bmp_out_last),
    .in_parity     (bmp_out_parity),
    .in_c          (bmp_out_c),
    .trellis_start (trellis_start),
    .loop_gains    (loop_gains),
    .out_valid     (trl_out_valid),
    .out_first     (trl_out_first),
    .out_last      (trl_out_last),
    .out_word      (trl_out_word),
    .out_best      (trl_out_best)
  );

  // traceback
  logic       trb_dec_valid;
  logic       trb_dec_ready;
  logic [1:0] trb_dec_symbol;
  logic       trb_dec_first;
  logic       trb_dec_last;
  logic       trb_dec_cut;

  trb u_trb (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (trl_out_valid),
    .in_first   (trl_out_first),
    .in_last    (trl_out_last),
    .in_word    (trl_out_word),
    .in_best    (trl_out_best),
    .cut        (trb_cut),
    .step_ready (trb_step_ready),
    .idle       (trb_idle),
    .dec_valid  (trb_dec_valid),
    .dec_ready  (trb_dec_ready),
    .dec_symbol (trb_dec_symbol),
    .dec_first  (trb_dec_first),
    .dec_last   (trb_dec_last),
    .dec_cut    (trb_dec_cut)
  );

  // decision output
  dout u_dout (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (trb_dec_valid),
    .in_ready  (trb_dec_ready),
    .in_symbol (trb_dec_symbol),
    .in_first  (trb_dec_first),
    .in_last   (trb_dec_last),
    .in_cut    (trb_dec_cut),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_sop   (dec_sop),
    .dec_eop   (dec_eop),
    .dec_err   (dec_err),
    .idle      (dout_idle),
    .room      (dout_room),
    .pkt_done  (evt_pkt_done)
  );

endmodule
