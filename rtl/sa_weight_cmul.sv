// Complex multiply a*b or conj(a)*b of 16-bit values in two register stages, with an added offset
module sa_weight_cmul (
  input  logic               clk,
  input  logic               conjugate,
  input  logic signed [32:0] offset,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [32:0] out_re,
  output logic signed [32:0] out_im
);

  // We split b into a signed high byte and an unsigned low byte, so the first stage holds eight
  // 16x9 products and the second adds them with the offset.
  logic signed [8:0] b_re_high;
  logic signed [8:0] b_re_low;
  logic signed [8:0] b_im_high;
  logic signed [8:0] b_im_low;

  assign b_re_high = {b_re[15], b_re[15:8]};
  assign b_re_low = {1'b0, b_re[7:0]};
  assign b_im_high = {b_im[15], b_im[15:8]};
  assign b_im_low = {1'b0, b_im[7:0]};

  // Partial products
  logic signed [24:0] re_re_high;
  logic signed [24:0] re_re_low;
  logic signed [24:0] im_im_high;
  logic signed [24:0] im_im_low;
  logic signed [24:0] re_im_high;
  logic signed [24:0] re_im_low;
  logic signed [24:0] im_re_high;
  logic signed [24:0] im_re_low;
  logic               conjugate_stage;
  logic signed [32:0] offset_stage;

  always_ff @(posedge clk) begin
    re_re_high <= 25'(a_re) * 25'(b_re_high);
    re_re_low <= 25'(a_re) * 25'(b_re_low);
    im_im_high <= 25'(a_im) * 25'(b_im_high);
    im_im_low <= 25'(a_im) * 25'(b_im_low);
    re_im_high <= 25'(a_re) * 25'(b_im_high);
    re_im_low <= 25'(a_re) * 25'(b_im_low);
    im_re_high <= 25'(a_im) * 25'(b_re_high);
    im_re_low <= 25'(a_im) * 25'(b_re_low);
    conjugate_stage <= conjugate;
    offset_stage <= offset;
  end

  // Sum
  logic signed [32:0] quadrature_high;
  logic signed [32:0] quadrature_low;
  logic signed [32:0] cross_high;
  logic signed [32:0] cross_low;

  // a*b: re = ar*br - ai*bi, im = ar*bi + ai*br
  // conj(a)*b: re = ar*br + ai*bi, im = ar*bi - ai*br
  always_comb begin
    if (conjugate_stage) begin
      quadrature_high = 33'(re_re_high) + 33'(im_im_high);
      quadrature_low = 33'(re_re_low) + 33'(im_im_low);
      cross_high = 33'(re_im_high) - 33'(im_re_high);
      cross_low = 33'(re_im_low) - 33'(im_re_low);
    end else begin
      quadrature_high = 33'(re_re_high) - 33'(im_im_high);
      quadrature_low = 33'(re_re_low) - 33'(im_im_low);
      cross_high = 33'(re_im_high) + 33'(im_re_high);
      cross_low = 33'(re_im_low) + 33'(im_re_low);
    end
  end

  always_ff @(posedge clk) begin
    out_re <= (quadrature_high <<< 8) + quadrature_low + offset_stage;
    out_im <= (cross_high <<< 8) + cross_low + offset_stage;
  end

endmodule
