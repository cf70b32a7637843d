// Stand-in for the firmware port of mf or est: a word memory with a random latency.
module fw_memory #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fw_req,
  input  logic                 fw_write,
  input  logic [ADDR_BITS-1:0] fw_addr,
  input  logic [31:0]          fw_wdata,
  output logic                 fw_ack,
  output logic [31:0]          fw_rdata,
  output int                   errors,
  output int                   accesses
);

  logic [31:0]          memory [2**ADDR_BITS];
  logic                 pending;
  int                   countdown;
  logic                 held_write;
  logic [ADDR_BITS-1:0] held_addr;
  logic [31:0]          held_wdata;

  initial begin
    errors   = 0;
    accesses = 0;
  end

  // The request is a one-cycle pulse and the payload must hold until the
  // acknowledge, so the stand-in acts on the held copy and checks the port.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      fw_ack  <= 1'b0;
    end else begin
      fw_ack <= 1'b0;
      if (fw_req) begin
        if (pending) begin
          $display("%t fw_memory %m: request while busy", $realtime);
          errors = errors + 1;
        end
        pending    <= 1'b1;
        countdown  <= $urandom_range(5, 0);
        held_write <= fw_write;
        held_addr  <= fw_addr;
        held_wdata <= fw_wdata;
      end else if (pending) begin
        if (fw_write != held_write || fw_addr != held_addr || (held_write && fw_wdata != held_wdata)) begin
          $display("%t fw_memory %m: payload changed before the acknowledge", $realtime);
          errors = errors + 1;
        end
        if (countdown == 0) begin
          pending  <= 1'b0;
          fw_ack   <= 1'b1;
          accesses = accesses + 1;
          if (held_write) begin
            memory[held_addr] <= held_wdata;
            fw_rdata          <= $urandom;
          end else begin
            fw_rdata <= memory[held_addr];
          end
        end else begin
          countdown <= countdown - 1;
        end
      end
    end
  end

endmodule
