// Unit testbench of sa_xform against cycle vectors from the reference model
module sa_xform_tb;

  localparam int LATENCY = 138;
  localparam int MAX_CYCLES = 1 << 16;

  logic clk = 1'b0;
  logic rst_n;
  logic in_first;
  logic in_inverse;
  logic signed [31:0] in_re;
  logic signed [31:0] in_im;
  logic out_first;
  logic out_inverse;
  logic signed [22:0] out_re;
  logic signed [22:0] out_im;

  sa_xform dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_first(in_first),
    .in_inverse(in_inverse),
    .in_re(in_re),
    .in_im(in_im),
    .out_first(out_first),
    .out_inverse(out_inverse),
    .out_re(out_re),
    .out_im(out_im)
  );

  always #5 clk = ~clk;

  logic [66:0] stimulus [MAX_CYCLES];
  logic [48:0] expected [MAX_CYCLES];

  // Accepted starts, kept apart from the vectors to check the latency on its own. The first
  // in_first after reset sets the 128-cycle grid, and an in_first off it does not count.
  bit accepted [MAX_CYCLES];
  bit in_reset [MAX_CYCLES];
  bit on_grid;
  int grid_origin;

  initial begin
    string stimulus_file;
    string expected_file;
    int cycles;
    int frames;
    int errors;
    int compared;
    int marks;
    int expected_marks;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("frames=%d", frames)) begin
      $fatal(1, "usage: +stimulus=FILE +expected=FILE +cycles=N +frames=N");
    end
    if (cycles <= LATENCY || cycles > MAX_CYCLES || frames < 40) begin
      $fatal(1, "vector set too small or too large: %0d cycles, %0d frames", cycles, frames);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);

    errors = 0;
    compared = 0;
    marks = 0;
    expected_marks = 0;
    on_grid = 1'b0;
    grid_origin = 0;
    rst_n = 1'b0;
    in_first = 1'b0;
    in_inverse = 1'b0;
    in_re = '0;
    in_im = '0;

    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);

      // Outputs of cycle c
      if (out_first !== expected[c][47]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: out_first %b, expected %b", c, out_first, expected[c][47]);
        end
      end
      if (c >= LATENCY) begin
        logic started;
        started = accepted[c-LATENCY];
        for (int k = c - LATENCY; k < c; k++) begin
          started = started && !in_reset[k];
        end
        if (out_first !== started) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: out_first %b, but the start %0d cycles earlier gives %b", c, out_first, LATENCY, started);
          end
        end
        expected_marks += int'(started);
      end
      marks += int'(out_first === 1'b1);
      if (expected[c][48]) begin
        compared++;
        if (out_inverse !== expected[c][46] || out_re !== expected[c][45:23] || out_im !== expected[c][22:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: got inverse %b (%0d, %0d), expected inverse %b (%0d, %0d)", c, out_inverse, out_re, out_im,
                     expected[c][46], $signed(expected[c][45:23]), $signed(expected[c][22:0]));
          end
        end
      end

      // Inputs of cycle c
      {rst_n, in_first, in_inverse, in_re, in_im} = stimulus[c];
      accepted[c] = rst_n && in_first && (!on_grid || (c - grid_origin) % 128 == 0);
      in_reset[c] = !rst_n;
      if (!rst_n) begin
        on_grid = 1'b0;
      end else if (accepted[c] && !on_grid) begin
        on_grid = 1'b1;
        grid_origin = c;
      end
    end

    $display("sa_xform_tb: %0d cycles, %0d frames, %0d samples compared, %0d out_first marks (%0d expected), %0d errors",
             cycles, frames, compared, marks, expected_marks, errors);
    if (compared != frames * 128) begin
      $fatal(1, "compared %0d samples, expected %0d", compared, frames * 128);
    end
    if (marks != expected_marks || marks < frames) begin
      $fatal(1, "out_first count %0d does not match the %0d accepted starts", marks, expected_marks);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
