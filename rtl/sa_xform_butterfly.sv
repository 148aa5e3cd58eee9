// Radix-2 butterfly on 23-bit complex values, both outputs halved with rounding
module sa_xform_butterfly (
  input  logic signed [22:0] a_re,
  input  logic signed [22:0] a_im,
  input  logic signed [22:0] b_re,
  input  logic signed [22:0] b_im,
  output logic signed [22:0] sum_re,
  output logic signed [22:0] sum_im,
  output logic signed [22:0] diff_re,
  output logic signed [22:0] diff_im
);

  logic signed [23:0] sum_re_full;
  logic signed [23:0] sum_im_full;
  logic signed [23:0] diff_re_full;
  logic signed [23:0] diff_im_full;

  assign sum_re_full = 24'(a_re) + 24'(b_re) + 24'sd1;
  assign sum_im_full = 24'(a_im) + 24'(b_im) + 24'sd1;
  assign diff_re_full = 24'(a_re) - 24'(b_re) + 24'sd1;
  assign diff_im_full = 24'(a_im) - 24'(b_im) + 24'sd1;

  // A difference of 2^23 wraps to -2^22 here, as w23 asks
  assign sum_re = sum_re_full[23:1];
  assign sum_im = sum_im_full[23:1];
  assign diff_re = diff_re_full[23:1];
  assign diff_im = diff_im_full[23:1];

endmodule
