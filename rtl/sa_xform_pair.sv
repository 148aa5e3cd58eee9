// Stage pair on sub-frames of 2*SPAN samples with flop delay lines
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
  logic signed [22:0] first_out_re;
  logic signed [22:0] first_out_im;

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

  // The last quarter of the output leaves the delay line rotated by -j
  always_comb begin
    if (first_active) begin
      first_out_re = first_sum_re;
      first_out_im = first_sum_im;
    end else if (second_active) begin
      first_out_re = first_a_im;
      first_out_im = -first_a_re;
    end else begin
      first_out_re = first_a_re;
      first_out_im = first_a_im;
    end
  end

  // BF2II, span SPAN/2
  logic [45:0] second_delay [SPAN/2];
  logic [45:0] second_write;
  logic signed [22:0] second_a_re;
  logic signed [22:0] second_a_im;
  logic signed [22:0] second_sum_re;
  logic signed [22:0] second_sum_im;
  logic signed [22:0] second_diff_re;
  logic signed [22:0] second_diff_im;

  assign second_a_re = second_delay[SPAN/2-1][22:0];
  assign second_a_im = second_delay[SPAN/2-1][45:23];

  sa_xform_butterfly u_second (
    .a_re(second_a_re),
    .a_im(second_a_im),
    .b_re(first_out_re),
    .b_im(first_out_im),
    .sum_re(second_sum_re),
    .sum_im(second_sum_im),
    .diff_re(second_diff_re),
    .diff_im(second_diff_im)
  );

  always_comb begin
    if (second_active) begin
      second_write = {second_diff_im, second_diff_re};
    end else begin
      second_write = {first_out_im, first_out_re};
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
      out_re <= second_sum_re;
      out_im <= second_sum_im;
    end else begin
      out_re <= second_a_re;
      out_im <= second_a_im;
    end
  end

endmodule
