// Unit testbench of sa_weight_cmul against plain signed arithmetic
module sa_weight_cmul_tb;

  localparam int LATENCY = 2;

  logic clk = 1'b0;
  logic conjugate;
  logic signed [32:0] offset;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [32:0] out_re;
  logic signed [32:0] out_im;

  sa_weight_cmul dut (
    .clk(clk),
    .conjugate(conjugate),
    .offset(offset),
    .a_re(a_re),
    .a_im(a_im),
    .b_re(b_re),
    .b_im(b_im),
    .out_re(out_re),
    .out_im(out_im)
  );

  always #5 clk = ~clk;

  // Operands
  // A quarter of the operands are edge values, where the Booth rows and sign constants are
  // most likely to go wrong. Half the offsets are those the callers pass.
  localparam logic [15:0] EDGES [8] = '{16'h8000, 16'h8001, 16'hFFFF, 16'h0000,
                                        16'h0001, 16'h7FFF, 16'h7FFE, 16'h5555};

  function automatic logic [15:0] random_operand();
    if ($urandom_range(3) == 0) begin
      return EDGES[$urandom_range(7)];
    end
    return 16'($urandom);
  endfunction

  function automatic logic [32:0] random_offset();
    case ($urandom_range(3))
      0: return 33'd0;
      1: return 33'd4;
      2: return 33'd8192;
      default: return {1'($urandom), 32'($urandom)};
    endcase
  endfunction

  // Expected products, modulo 2^33
  logic signed [32:0] expected_re [LATENCY];
  logic signed [32:0] expected_im [LATENCY];

  function automatic logic signed [32:0] part(input logic signed [15:0] x1, input logic signed [15:0] y1,
                                              input logic signed [15:0] x2, input logic signed [15:0] y2,
                                              input logic subtract, input logic signed [32:0] add);
    logic signed [63:0] first;
    logic signed [63:0] second;
    first = 64'(x1) * 64'(y1);
    second = 64'(x2) * 64'(y2);
    return 33'((subtract ? first - second : first + second) + 64'(add));
  endfunction

  initial begin
    int cycles;
    int errors;
    int compared;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    errors = 0;
    compared = 0;

    for (int i = 0; i < cycles + LATENCY; i++) begin
      conjugate = 1'($urandom);
      offset = random_offset();
      a_re = random_operand();
      a_im = random_operand();
      b_re = random_operand();
      b_im = random_operand();
      for (int s = LATENCY - 1; s > 0; s--) begin
        expected_re[s] = expected_re[s-1];
        expected_im[s] = expected_im[s-1];
      end
      expected_re[0] = part(a_re, b_re, a_im, b_im, !conjugate, offset);
      expected_im[0] = part(a_re, b_im, a_im, b_re, conjugate, offset);
      @(posedge clk);
      #1;
      if (i >= LATENCY - 1) begin
        compared++;
        if (out_re !== expected_re[LATENCY - 1] || out_im !== expected_im[LATENCY - 1]) begin
          errors++;
          if (errors <= 5) begin
            $display("cycle %0d: got %h %h, expected %h %h", i, out_re, out_im,
                     expected_re[LATENCY - 1], expected_im[LATENCY - 1]);
          end
        end
      end
    end

    $display("%0d products compared, %0d wrong", compared, errors);
    if (errors != 0 || compared < cycles) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
