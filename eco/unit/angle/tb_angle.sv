// Unit testbench of the frequency step's angle against the vectors of gen_vectors.py.
`timescale 1ns / 1ps

module tb_angle;

  localparam int MAX_VECTORS = 32768;
  localparam int LATENCY     = 17;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               clear = 1'b0;
  logic               start = 1'b0;
  logic signed [39:0] real_sum = '0;
  logic signed [39:0] imag_sum = '0;
  logic               ready;
  logic [15:0]        angle;

  logic [39:0] vectors [1 + 3 * MAX_VECTORS];
  int          errors = 0;

  always #5 clk = ~clk;

  est_angle dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .clear    (clear),
    .start    (start),
    .real_sum (real_sum),
    .imag_sum (imag_sum),
    .ready    (ready),
    .angle    (angle)
  );

  // One vector: start for one cycle, then ready exactly LATENCY cycles later
  // with the angle. Inputs change and outputs are sampled at falling edges.
  task automatic run_vector(input int index);
    int waited;
    @(negedge clk);
    real_sum = vectors[1 + 3 * index];
    imag_sum = vectors[2 + 3 * index];
    start    = 1'b1;
    @(negedge clk);
    start    = 1'b0;
    real_sum = 40'hDEAD_BEEF_00;
    imag_sum = 40'h00_BEEF_DEAD;
    waited = 1;
    while (!ready && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (waited != LATENCY) begin
      $display("ERROR vector %0d: ready after %0d cycles, expected %0d", index, waited, LATENCY);
      errors++;
    end
    if (angle !== vectors[3 + 3 * index][15:0]) begin
      $display("ERROR vector %0d: P (%0d, %0d) gives angle %0d, model %0d", index,
               $signed(vectors[1 + 3 * index]), $signed(vectors[2 + 3 * index]),
               $signed(angle), $signed(vectors[3 + 3 * index][15:0]));
      errors++;
    end
  endtask

  initial begin
    string path;
    int count;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count == 0 || count > MAX_VECTORS) begin
      $display("ERROR no vectors read from %s", path);
      $fatal(1, "angle unit test failed");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < count; index++) begin
      run_vector(index);
    end

    // A clear in the middle of a computation stops it and zeroes the angle.
    @(negedge clk);
    real_sum = 40'sd1000;
    imag_sum = 40'sd1000;
    start    = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (5) @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if (ready || angle !== 16'd0) begin
        $display("ERROR clear left ready %0d, angle %0d", ready, angle);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS angle, %0d vectors", count);
    end else begin
      $display("FAIL angle, %0d errors", errors);
      $fatal(1, "angle unit test failed");
    end
    $finish;
  end

endmodule
