// Unit bench of top_cma
`timescale 1ns / 1ps

module top_cma_tb;

  localparam int LATENCY = 7;
  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n;
  logic start;
  logic [15:0] modulus;
  logic sample_valid;
  logic [31:0] sample;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;

  top_cma dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .modulus(modulus),
    .sample_valid(sample_valid),
    .sample(sample),
    .error_re(error_re),
    .error_im(error_im)
  );

  always #0.4464 clk = ~clk;

  function automatic longint rs(input longint value, input int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32767) begin
      return -32767;
    end
    return value;
  endfunction

  function automatic logic [31:0] expected_error(input logic [31:0] y, input longint r);
    longint y_re = longint'($signed(y[15:0]));
    longint y_im = longint'($signed(y[31:16]));
    longint difference = r - rs(y_re * y_re + y_im * y_im, 15);
    return {16'(sat16(rs(y_im * difference, 7))), 16'(sat16(rs(y_re * difference, 7)))};
  endfunction

  // Small odd components with a modulus of an odd multiple of 2^14 give exact ties of rs(., 15).
  // Beam samples never hold -32768, so neither does the bench.
  function automatic logic [15:0] random_component();
    int choice = $urandom_range(9);
    if (choice == 0) begin
      return 16'h7FFF;
    end
    if (choice == 1) begin
      return 16'h8001;
    end
    if (choice < 5) begin
      return 16'($urandom_range(65534)) + 16'd1;
    end
    return 16'($signed(16'($urandom_range(176))) - 16'sd88);
  endfunction

  logic [31:0] history_sample [LATENCY + 1];
  bit history_valid [LATENCY + 1];
  longint history_modulus [LATENCY + 1];
  int errors = 0;
  int checked = 0;
  int ties = 0;
  longint block_modulus;

  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    modulus = 16'h0200;
    sample_valid = 1'b0;
    sample = '0;
    block_modulus = 0;
    for (int i = 0; i <= LATENCY; i++) begin
      history_valid[i] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);

      // Output of the sample LATENCY cycles back, zero when it was not valid
      if (cycle > LATENCY + 2) begin
        logic [31:0] wanted;
        // The history has not moved yet in this cycle, so entry LATENCY - 1 is LATENCY cycles old
        wanted = history_valid[LATENCY - 1] ? expected_error(history_sample[LATENCY - 1], history_modulus[LATENCY - 1]) : 32'd0;
        if ({error_im, error_re} !== wanted) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: error %h, expected %h for sample %h valid %b modulus %0d", cycle, {error_im, error_re}, wanted,
                     history_sample[LATENCY - 1], history_valid[LATENCY - 1], history_modulus[LATENCY - 1]);
          end
        end
        checked += int'(history_valid[LATENCY - 1]);
      end

      // Blocks of 64 samples with a start pulse two cycles ahead, modulus changing between blocks
      for (int i = LATENCY; i > 0; i--) begin
        history_sample[i] = history_sample[i - 1];
        history_valid[i] = history_valid[i - 1];
        history_modulus[i] = history_modulus[i - 1];
      end
      start <= (cycle % 100) == 0;
      if ((cycle % 100) == 0) begin
        case ($urandom_range(3))
          0: block_modulus = longint'($urandom_range(65535));
          1: block_modulus = ($urandom_range(1) == 0) ? 16384 : 49152;
          default: block_modulus = longint'($urandom_range(1024));
        endcase
        modulus <= 16'(block_modulus);
      end else begin
        modulus <= 16'($urandom_range(65535));
      end
      sample_valid <= (cycle % 100) >= 4 && (cycle % 100) < 68;
      sample <= {random_component(), random_component()};
      history_sample[0] = sample;
      history_valid[0] = sample_valid;
      history_modulus[0] = block_modulus;
      begin
        longint y_re;
        longint y_im;
        longint difference;
        y_re = longint'($signed(sample[15:0]));
        y_im = longint'($signed(sample[31:16]));
        difference = block_modulus - rs(y_re * y_re + y_im * y_im, 15);
        if (sample_valid && (((y_re * difference) & 127) == 64 || ((y_im * difference) & 127) == 64)) begin
          ties++;
        end
      end
    end
    $display("%0d samples checked, %0d rounding ties, %0d errors", checked, ties, errors);
    if (errors == 0 && checked > 20000 && ties > 50) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
