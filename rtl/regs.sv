// Core half of the register bridge, the register file and the two memory windows.
// A request is taken when its toggle, three flops after the fabric, differs
// from the last one taken. Registers answer in the same cycle, and window
// accesses are passed to mf or est and answered on their acknowledge.
module regs #(
  parameter int EQ_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fab_rst_n_core,
  input  logic        bridge_req_toggle,
  input  logic        bridge_write,
  input  logic [11:2] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack_toggle,
  output logic [31:0] bridge_rdata,
  output logic        bridge_err,
  output logic        irq_core,
  output logic        enable,
  input  logic        run,
  input  logic        idle,
  input  logic        est_busy,
  input  logic        evt_pkt_done,
  input  logic        evt_cut,
  input  logic        evt_discard,
  input  logic [31:0] noise,
  input  logic [15:0] est_cycles,
  output logic        tbl_fw_req,
  output logic        tbl_fw_write,
  output logic [7:0]  tbl_fw_addr,
  output logic [31:0] tbl_fw_wdata,
  input  logic        tbl_fw_ack,
  input  logic [31:0] tbl_fw_rdata,
  output logic        gram_fw_req,
  output logic        gram_fw_write,
  output logic [8:0]  gram_fw_addr,
  output logic [31:0] gram_fw_wdata,
  input  logic        gram_fw_ack,
  input  logic [31:0] gram_fw_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h444D_0001;

  logic        req_synced;
  logic        req_delayed;
  logic        req_taken;
  logic        busy;
  logic        take;
  logic        register_access;
  logic        window_open;
  logic        window_done;
  logic        register_write;
  logic [3:0]  register_index;
  logic [31:0] register_value;
  logic [2:0]  irq_status;
  logic [2:0]  irq_mask;
  logic [2:0]  irq_events;
  logic [2:0]  irq_clear;
  logic [31:0] pkt_count;
  logic [31:0] cut_count;
  logic [31:0] discard_count;
  logic        fw_write;
  logic [8:0]  fw_addr;
  logic [31:0] fw_wdata;

  // request crossing
  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req_toggle),
    .q     (req_synced)
  );

  // The request passes one flop more than the fabric-reset flag, so a
  // toggle cleared by a fabric reset is never taken ahead of the flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_delayed <= 1'b0;
    end else begin
      req_delayed <= req_synced;
    end
  end

  // request decode
  assign take            = fab_rst_n_core & ~busy & (req_delayed != req_taken);
  assign register_access = bridge_addr[11:10] == 2'b00;
  assign window_open     = ~enable & idle;
  assign window_done     = busy & (tbl_fw_ack | gram_fw_ack);
  assign register_write  = take & register_access & bridge_write;
  assign register_index  = bridge_addr[5:2];

  // bridge control
  // A fabric reset clears the request and acknowledge state but lets an open
  // window access finish, so that mf or est never sees it cut short. Its
  // acknowledge then copies the cleared request state and stays silent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_taken         <= 1'b0;
      bridge_ack_toggle <= 1'b0;
      busy              <= 1'b0;
      tbl_fw_req        <= 1'b0;
      gram_fw_req       <= 1'b0;
    end else begin
      tbl_fw_req  <= 1'b0;
      gram_fw_req <= 1'b0;
      if (!fab_rst_n_core) begin
        req_taken         <= 1'b0;
        bridge_ack_toggle <= 1'b0;
      end else if (take) begin
        req_taken <= req_delayed;
        if (register_access || !window_open) begin
          bridge_ack_toggle <= req_delayed;
        end else begin
          busy        <= 1'b1;
          tbl_fw_req  <= ~bridge_addr[11];
          gram_fw_req <= bridge_addr[11];
        end
      end else if (window_done) begin
        bridge_ack_toggle <= req_taken;
      end

      if (window_done) begin
        busy <= 1'b0;
      end
    end
  end

  // answer and window payload
  always_ff @(posedge clk) begin
    if (take) begin
      bridge_rdata <= register_value;
      bridge_err   <= ~register_access & ~window_open;
      fw_write     <= bridge_write;
      fw_addr      <= bridge_addr[10:2];
      fw_wdata     <= bridge_wdata;
    end else if (window_done) begin
      bridge_rdata <= tbl_fw_ack ? tbl_fw_rdata : gram_fw_rdata;
    end
  end

  assign tbl_fw_write  = fw_write;
  assign tbl_fw_addr   = fw_addr[7:0];
  assign tbl_fw_wdata  = fw_wdata;
  assign gram_fw_write = fw_write;
  assign gram_fw_addr  = fw_addr;
  assign gram_fw_wdata = fw_wdata;

  // register read
  always_comb begin
    case (register_index)
      4'd0:    register_value = {31'd0, enable};
      4'd1:    register_value = {29'd0, est_busy, run, idle};
      4'd2:    register_value = {29'd0, irq_status};
      4'd3:    register_value = {29'd0, irq_mask};
      4'd4:    register_value = pkt_count;
      4'd5:    register_value = cut_count;
      4'd6:    register_value = discard_count;
      4'd7:    register_value = noise;
      4'd8:    register_value = {16'd0, est_cycles};
      4'd9:    register_value = BLOCK_ID;
      default: register_value = 32'd0;
    endcase
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable   <= 1'b0;
      irq_mask <= 3'd0;
    end else begin
      if (register_write && register_index == 4'd0) begin
        enable <= bridge_wdata[0];
      end
      if (register_write && register_index == 4'd3) begin
        irq_mask <= bridge_wdata[2:0];
      end
    end
  end

  // interrupt status, an event wins over a clear in the same cycle
  assign irq_events = {evt_discard, evt_cut, evt_pkt_done};
  assign irq_clear  = (register_write && register_index == 4'd2) ? bridge_wdata[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      irq_core   <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_core   <= (irq_status & irq_mask) != 3'd0;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_count     <= 32'd0;
      cut_count     <= 32'd0;
      discard_count <= 32'd0;
    end else begin
      if (evt_pkt_done) begin
        pkt_count <= pkt_count + 32'd1;
      end
      if (evt_cut) begin
        cut_count <= cut_count + 32'd1;
      end
      if (evt_discard) begin
        discard_count <= discard_count + 32'd1;
      end
    end
  end

endmodule
