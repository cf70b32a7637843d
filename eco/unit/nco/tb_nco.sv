// Unit testbench of the derotator against the vectors of gen_vectors.py.
`timescale 1ns / 1ps

module tb_nco;

  localparam int MAX_VECTORS = 65536;

  logic        clk = 1'b0;
  logic        select_eq = 1'b0;
  logic [21:0] eq_phase = '0;
  logic [15:0] eq_frequency = '0;
  logic [21:0] est_phase = '0;
  logic [15:0] est_frequency = '0;
  logic [31:0] word = '0;
  logic [31:0] rotated;

  logic [31:0] vectors [1 + 4 * MAX_VECTORS];
  int          count;
  int          errors = 0;
  int          checked = 0;

  always #5 clk = ~clk;

  nco dut (
    .clk           (clk),
    .select_eq     (select_eq),
    .eq_phase      (eq_phase),
    .eq_frequency  (eq_frequency),
    .est_phase     (est_phase),
    .est_frequency (est_frequency),
    .word          (word),
    .rotated       (rotated)
  );

  // The phase that a reader holds for word m: 2 F m with half a table step.
  function automatic logic [21:0] phase_of(input logic [15:0] frequency, input logic [31:0] index);
    phase_of = 22'(32'd2048 + 32'd2 * index * 32'(signed'(frequency)));
  endfunction

  // Vector v is granted in cycle v (at most one a cycle, some cycles idle),
  // its bank word arrives two cycles later and its result is checked three
  // cycles later. The reader that is not granted shows random values.
  int grant_cycle [MAX_VECTORS];
  int cycle = 0;

  initial begin
    string path;
    int next;
    int idle_percent;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 20;
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count == 0 || count > MAX_VECTORS) begin
      $display("ERROR no vectors read from %s", path);
      $fatal(1, "nco unit test failed");
    end
    next = 0;
    for (int v = 0; v < MAX_VECTORS; v++) begin
      grant_cycle[v] = -10;
    end
    while (checked < count) begin
      @(negedge clk);
      cycle++;

      // grant cycle of the next vector
      eq_phase      = $urandom;
      eq_frequency  = $urandom;
      est_phase     = $urandom;
      est_frequency = $urandom;
      select_eq     = $urandom_range(0, 1);
      if (next < count && $urandom_range(0, 99) >= idle_percent) begin
        grant_cycle[next] = cycle;
        if (select_eq) begin
          eq_frequency = vectors[2 + 4 * next][15:0];
          eq_phase     = phase_of(eq_frequency, vectors[3 + 4 * next]);
        end else begin
          est_frequency = vectors[2 + 4 * next][15:0];
          est_phase     = phase_of(est_frequency, vectors[3 + 4 * next]);
        end
        next++;
      end

      // bank data of the read granted two cycles ago, random otherwise
      word = $urandom;
      for (int back = 1; back <= 3 && next - back >= 0; back++) begin
        if (grant_cycle[next - back] == cycle - 2) begin
          word = vectors[1 + 4 * (next - back)];
        end
      end

      // result of the read granted three cycles ago
      for (int back = 1; back <= 4 && next - back >= 0; back++) begin
        if (grant_cycle[next - back] == cycle - 3) begin
          checked++;
          if (rotated !== vectors[4 + 4 * (next - back)]) begin
            $display("ERROR vector %0d: word %08x, frequency %0d, index %0d gives %08x, model %08x",
                     next - back, vectors[1 + 4 * (next - back)], $signed(vectors[2 + 4 * (next - back)][15:0]),
                     vectors[3 + 4 * (next - back)], rotated, vectors[4 + 4 * (next - back)]);
            errors++;
          end
        end
      end
      if (cycle > 4 * count + 100) begin
        $display("ERROR only %0d of %0d vectors checked", checked, count);
        errors++;
        break;
      end
    end
    if (errors == 0) begin
      $display("PASS nco, %0d vectors in %0d cycles", checked, cycle);
    end else begin
      $display("FAIL nco, %0d errors", errors);
      $fatal(1, "nco unit test failed");
    end
    $finish;
  end

endmodule
