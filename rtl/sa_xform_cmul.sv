// Complex multiply by C - jS in two register stages, rounded to 23 bits
module sa_xform_cmul (
  input  logic clk,
  input  logic signed [22:0] in_re,
  input  logic signed [22:0] in_im,
  input  logic signed [15:0] cos_value,
  input  logic signed [15:0] sin_value,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im
);

  // We split each coefficient into a signed high byte and an unsigned low byte, so the first
  // stage holds eight 23x8 products and the second adds them with the rounding constant.
  logic signed [7:0] cos_high;
  logic signed [8:0] cos_low;
  logic signed [7:0] sin_high;
  logic signed [8:0] sin_low;

  assign cos_high = cos_value[15:8];
  assign cos_low = {1'b0, cos_value[7:0]};
  assign sin_high = sin_value[15:8];
  assign sin_low = {1'b0, sin_value[7:0]};

  // Partial products
  logic signed [30:0] re_cos_high;
  logic signed [30:0] re_cos_low;
  logic signed [30:0] im_sin_high;
  logic signed [30:0] im_sin_low;
  logic signed [30:0] im_cos_high;
  logic signed [30:0] im_cos_low;
  logic signed [30:0] re_sin_high;
  logic signed [30:0] re_sin_low;

  always_ff @(posedge clk) begin
    re_cos_high <= 31'(in_re) * 31'(cos_high);
    re_cos_low <= 31'(in_re) * 31'(cos_low);
    im_sin_high <= 31'(in_im) * 31'(sin_high);
    im_sin_low <= 31'(in_im) * 31'(sin_low);
    im_cos_high <= 31'(in_im) * 31'(cos_high);
    im_cos_low <= 31'(in_im) * 31'(cos_low);
    re_sin_high <= 31'(in_re) * 31'(sin_high);
    re_sin_low <= 31'(in_re) * 31'(sin_low);
  end

  // Sum and round
  logic signed [36:0] real_sum;
  logic signed [36:0] imag_sum;

  assign real_sum = ((37'(re_cos_high) + 37'(im_sin_high)) <<< 8) + 37'(re_cos_low) + 37'(im_sin_low) + 37'sd8192;
  assign imag_sum = ((37'(im_cos_high) - 37'(re_sin_high)) <<< 8) + 37'(im_cos_low) - 37'(re_sin_low) + 37'sd8192;

  always_ff @(posedge clk) begin
    out_re <= real_sum[36:14];
    out_im <= imag_sum[36:14];
  end

endmodule
