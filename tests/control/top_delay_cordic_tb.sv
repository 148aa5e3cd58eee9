// Unit testbench of top_delay_cordic against angles from the bit-exact model
`timescale 1ns / 1ps
module top_delay_cordic_tb;

  localparam int MAX_VECTORS = 1 << 14;
  localparam int LATENCY = 43;

  logic clk = 1'b0;
  logic rst_n;
  logic start;
  logic signed [23:0] in_re;
  logic signed [23:0] in_im;
  logic done;
  logic [15:0] angle;

  top_delay_cordic dut (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .in_re (in_re),
    .in_im (in_im),
    .done  (done),
    .angle (angle)
  );

  always #0.5 clk = ~clk;

  logic [63:0] vectors [MAX_VECTORS];

  initial begin
    string vector_file;
    int count;
    int errors;
    int cycles;

    if (!$value$plusargs("vectors_file=%s", vector_file) || !$value$plusargs("vectors=%d", count)) begin
      $fatal(1, "usage: +vectors_file=FILE +vectors=N");
    end
    if (count < 1000 || count > MAX_VECTORS) begin
      $fatal(1, "vector set too small or too large: %0d", count);
    end
    $readmemh(vector_file, vectors, 0, count - 1);

    rst_n = 1'b0;
    start = 1'b0;
    in_re = '0;
    in_im = '0;
    repeat (3) @(posedge clk);
    #0.25;
    rst_n = 1'b1;

    errors = 0;
    for (int v = 0; v < count; v++) begin
      @(posedge clk);
      #0.25;
      start = 1'b1;
      in_re = vectors[v][63:40];
      in_im = vectors[v][39:16];
      @(posedge clk);
      #0.25;
      start = 1'b0;
      in_re = 'x;
      in_im = 'x;

      // done must come exactly LATENCY cycles after the start, and hold no earlier pulse
      cycles = 1;
      while (done !== 1'b1 && cycles < 2 * LATENCY) begin
        @(posedge clk);
        #0.25;
        cycles++;
      end
      if (cycles != LATENCY || angle !== vectors[v][15:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d (%0d, %0d): angle %0d after %0d cycles, want %0d after %0d",
                   v, $signed(vectors[v][63:40]), $signed(vectors[v][39:16]), angle, cycles,
                   vectors[v][15:0], LATENCY);
        end
      end
    end

    // A start while busy begins again from the new vector
    @(posedge clk);
    #0.25;
    start = 1'b1;
    in_re = vectors[0][63:40];
    in_im = vectors[0][39:16];
    @(posedge clk);
    #0.25;
    start = 1'b0;
    repeat (10) @(posedge clk);
    #0.25;
    start = 1'b1;
    in_re = vectors[1][63:40];
    in_im = vectors[1][39:16];
    @(posedge clk);
    #0.25;
    start = 1'b0;
    cycles = 1;
    while (done !== 1'b1 && cycles < 2 * LATENCY) begin
      if (done !== 1'b0) begin
        errors++;
      end
      @(posedge clk);
      #0.25;
      cycles++;
    end
    if (cycles != LATENCY || angle !== vectors[1][15:0]) begin
      errors++;
      $display("restart: angle %0d after %0d cycles, want %0d", angle, cycles, vectors[1][15:0]);
    end

    $display("top_delay_cordic: %0d vectors, %0d errors", count, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "angles differ from the model");
    end
    $display("PASS");
    $finish;
  end

endmodule
