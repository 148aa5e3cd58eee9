// Stage pair on sub-frames of 2*SPAN samples with flop delay lines.
// BF2I adds its delay line to the input, and BF2II adds its own delay line to that result. We
// compute BF2II in one add straight from the registers, as the rounded quarter of 2x + a + b,
// which is exact because a BF2I sum (a + b + 1) / 2 always fits in 23 bits.
module sa_xform_pair #(
  parameter int SPAN = 16
) (
  input  logic clk,
  input  logic [$clog2(SPAN):0] position,
  input  logic signed [22:0] in_re,
  input  logic signed [22:0] in_im,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im
);

  localparam int TOP = $clog2(SPAN);

  logic first_active;
  logic second_active;

  assign first_active = position[TOP];
  assign second_active = position[TOP-1];

  // BF2I, span SPAN
  logic [45:0] first_delay [SPAN];
  logic [45:0] first_write;
  logic signed [22:0] first_a_re;
  logic signed [22:0] first_a_im;
  logic signed [22:0] first_sum_re;
  logic signed [22:0] first_sum_im;
  logic signed [22:0] first_diff_re;
  logic signed [22:0] first_diff_im;

  assign first_a_re = first_delay[SPAN-1][22:0];
  assign first_a_im = first_delay[SPAN-1][45:23];

  sa_xform_butterfly u_first (
    .a_re(first_a_re),
    .a_im(first_a_im),
    .b_re(in_re),
    .b_im(in_im),
    .sum_re(first_sum_re),
    .sum_im(first_sum_im),
    .diff_re(first_diff_re),
    .diff_im(first_diff_im)
  );

  always_comb begin
    if (first_active) begin
      first_write = {first_diff_im, first_diff_re};
    end else begin
      first_write = {in_im, in_re};
    end
  end

  always_ff @(posedge clk) begin
    first_delay[0] <= first_write;
    for (int k = 1; k < SPAN; k++) begin
      first_delay[k] <= first_delay[k-1];
    end
  end

  // The -j step wraps -(-2^22) back to -2^22, so we flag that value one tap ahead
  logic first_a_re_lowest;

  always_ff @(posedge clk) begin
    first_a_re_lowest <= first_delay[SPAN-2][22:0] == 23'h40_0000;
  end

  // BF2II, span SPAN/2
  logic [45:0] second_delay [SPAN/2];
  logic [45:0] second_write;
  logic signed [22:0] second_x_re;
  logic signed [22:0] second_x_im;

  assign second_x_re = second_delay[SPAN/2-1][22:0];
  assign second_x_im = second_delay[SPAN/2-1][45:23];

  // BF2II operands. With y = (p + q + t) / 2 for a carry t, the sum is (2x + p + q + 2 + t) / 4
  // and the difference (2x + ~p + ~q + 4 - t) / 4. On a BF2I sum, p and q are a and b, and t is
  // the parity of a + b. On the rotated quarter y comes from the delay line alone. The real
  // part then takes p = 2 a_im, and the imaginary part takes -a_re as p = ~(2 a_re) with t = 1.
  logic signed [24:0] operand_p_re;
  logic signed [24:0] operand_q_re;
  logic carry_re;
  logic signed [24:0] operand_p_im;
  logic signed [24:0] operand_q_im;
  logic carry_im;

  always_comb begin
    if (first_active) begin
      operand_p_re = 25'(first_a_re);
      operand_q_re = 25'(in_re);
      carry_re = first_a_re[0] ^ in_re[0];
      operand_p_im = 25'(first_a_im);
      operand_q_im = 25'(in_im);
      carry_im = first_a_im[0] ^ in_im[0];
    end else begin
      operand_p_re = 25'(first_a_im) <<< 1;
      operand_q_re = '0;
      carry_re = 1'b0;
      operand_q_im = '0;
      if (first_a_re_lowest) begin
        operand_p_im = 25'(first_a_re) <<< 1;
        carry_im = 1'b0;
      end else begin
        operand_p_im = ~(25'(first_a_re) <<< 1);
        carry_im = 1'b1;
      end
    end
  end

  logic [24:0] second_sum_re;
  logic [24:0] second_sum_im;
  logic [24:0] second_diff_re;
  logic [24:0] second_diff_im;

  assign second_sum_re = (25'(second_x_re) <<< 1) + operand_p_re + operand_q_re + 25'(2 + carry_re);
  assign second_sum_im = (25'(second_x_im) <<< 1) + operand_p_im + operand_q_im + 25'(2 + carry_im);
  assign second_diff_re = (25'(second_x_re) <<< 1) + ~operand_p_re + ~operand_q_re + 25'(4 - carry_re);
  assign second_diff_im = (25'(second_x_im) <<< 1) + ~operand_p_im + ~operand_q_im + 25'(4 - carry_im);

  // Outside the BF2II quarters the delay line takes the BF2I result as it stands
  always_comb begin
    if (second_active) begin
      second_write = {second_diff_im[24:2], second_diff_re[24:2]};
    end else if (first_active) begin
      second_write = {first_sum_im, first_sum_re};
    end else begin
      second_write = {first_a_im, first_a_re};
    end
  end

  always_ff @(posedge clk) begin
    second_delay[0] <= second_write;
    for (int k = 1; k < SPAN / 2; k++) begin
      second_delay[k] <= second_delay[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (second_active) begin
      out_re <= second_sum_re[24:2];
      out_im <= second_sum_im[24:2];
    end else begin
      out_re <= second_x_re;
      out_im <= second_x_im;
    end
  end

endmodule
