// AHB-Lite slave on hclk and the fabric half of the register bridge.
// A legal word access is passed to the core by flipping the request toggle,
// with address, write flag and write data held in registers until the core's
// acknowledge toggle comes back. Illegal accesses, and every access while the
// core is seen in reset, end with a two-cycle ERROR and never cross.
module ahb (
  input  logic        hclk,
  input  logic        fab_rst_n,
  input  logic        core_rst_n_fab,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  output logic        bridge_req_toggle,
  output logic        bridge_write,
  output logic [11:2] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack_toggle,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_err,
  input  logic        irq_core
);

  typedef enum logic [1:0] {
    IDLE,
    WDATA,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   take;
  logic   mapped;
  logic   legal;
  logic   ack_synced;
  logic   ack_seen;
  logic   ack_arrived;
  logic   irq_synced;

  // address phase decode
  assign take   = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign mapped = (ahb_haddr[11:10] != 2'b00) | (ahb_haddr[9:2] < 8'd10);
  assign legal  = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & mapped;

  // acknowledge crossing
  sync_bit u_ack_sync (
    .clk   (hclk),
    .rst_n (fab_rst_n),
    .d     (bridge_ack_toggle),
    .q     (ack_synced)
  );

  // The acknowledge passes one flop more than the core-reset flag, so an
  // acknowledge that races a core reset is never seen ahead of the flag.
  always_ff @(posedge hclk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
    end
  end

  assign ack_arrived = ack_seen == bridge_req_toggle;

  // response and request control
  always_ff @(posedge hclk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      state             <= IDLE;
      ahb_hreadyout     <= 1'b1;
      ahb_hresp         <= 1'b0;
      bridge_req_toggle <= 1'b0;
    end else begin
      if (!core_rst_n_fab) begin
        bridge_req_toggle <= 1'b0;
      end

      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (take) begin
            ahb_hreadyout <= 1'b0;
            if (!legal || !core_rst_n_fab) begin
              state     <= ERROR;
              ahb_hresp <= 1'b1;
            end else if (ahb_hwrite) begin
              state <= WDATA;
            end else begin
              state             <= WAIT;
              bridge_req_toggle <= ~bridge_req_toggle;
            end
          end
        end

        WDATA: begin
          if (!core_rst_n_fab) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state             <= WAIT;
            bridge_req_toggle <= ~bridge_req_toggle;
          end
        end

        WAIT: begin
          if (!core_rst_n_fab) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (ack_arrived) begin
            if (bridge_err) begin
              state     <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state         <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end

        ERROR: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // crossing payload, held while the request is open
  always_ff @(posedge hclk) begin
    if (state == IDLE && take) begin
      bridge_addr  <= ahb_haddr[11:2];
      bridge_write <= ahb_hwrite;
    end
    if (state == WDATA) begin
      bridge_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == WAIT && ack_arrived) begin
      ahb_hrdata <= bridge_rdata;
    end
  end

  // interrupt
  sync_bit u_irq_sync (
    .clk   (hclk),
    .rst_n (fab_rst_n),
    .d     (irq_core),
    .q     (irq_synced)
  );

  // The port is driven from a flop of its own to keep the output delay off
  // the synchronizer's settling time.
  always_ff @(posedge hclk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_synced;
    end
  end

  // crossing payload stable while the core may read it
  assert property (@(posedge hclk) disable iff (!fab_rst_n)
    (state == WAIT) |=> $stable(bridge_addr) && $stable(bridge_write) && $stable(bridge_wdata));

endmodule
