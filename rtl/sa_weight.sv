// Bin weighting. The forward transform's output is rounded to the spectrum X, written in pairs to
// the spectrum delay and multiplied by the weight of its position into spec_data. The complex
// multiplier is idle in the gap c = 14 to 141, so it also forms the gradient products conj(X)*E
// and, in a ramp window, the ramp products W*R in place of them.
module sa_weight (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         cycle,
  input  logic               frame_new,
  input  logic               frame_old,
  input  logic               block_ramp,
  input  logic signed [22:0] xform_re,
  input  logic signed [22:0] xform_im,
  input  logic [31:0]        weight_rd_data,
  input  logic               weight_returned,
  output logic [31:0]        weight_word,
  input  logic [31:0]        gradient_operand,
  input  logic [31:0]        error_bin,
  input  logic [31:0]        ramp_operand,
  output logic [63:0]        spectrum_wr_data,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im,
  output logic [31:0]        spec_data,
  output logic               spec_valid
);

  function automatic logic signed [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      sat16 = 16'sd32767;
    end else if (value < -22'sd32767) begin
      sat16 = -16'sd32767;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // Weight read register
  always_ff @(posedge clk) begin
    if (weight_returned) begin
      weight_word <= weight_rd_data;
    end
  end

  // Spectrum X = sat16(rs(Xraw, 2))
  logic signed [21:0] rounded_re;
  logic signed [21:0] rounded_im;
  logic [31:0]        spectrum;

  assign rounded_re = 22'((24'(xform_re) + 24'sd2) >>> 2);
  assign rounded_im = 22'((24'(xform_im) + 24'sd2) >>> 2);

  always_ff @(posedge clk) begin
    spectrum <= {sat16(rounded_im), sat16(rounded_re)};
  end

  // Operands
  // Outside the gap the first operand is X one cycle late, which is also the even bin of the
  // pair that the spectrum delay takes with the odd bin in the same cycle. The selects of the
  // second operand are registered, as they lead straight into the multiplier.
  logic        gap_operand;
  logic        gap_product;
  logic        error_product;
  logic [31:0] first_operand;
  logic [31:0] second_operand;

  assign gap_operand = cycle >= 8'd13 && cycle <= 8'd140;

  always_ff @(posedge clk) begin
    gap_product <= gap_operand;
    error_product <= gap_operand && !block_ramp;
    if (!gap_operand) begin
      first_operand <= spectrum;
    end else if (block_ramp) begin
      first_operand <= ramp_operand;
    end else begin
      first_operand <= gradient_operand;
    end
  end

  assign second_operand = error_product ? error_bin : weight_word;
  assign spectrum_wr_data = {spectrum, first_operand};

  // Products: rs(., 3) for the gradient, rs(., 14) for the weighting and the ramp
  logic signed [32:0] offset;

  assign offset = error_product ? 33'sd4 : 33'sd8192;

  sa_weight_cmul u_multiply (
    .clk(clk),
    .conjugate(gap_product),
    .offset(offset),
    .a_re(first_operand[15:0]),
    .a_im(first_operand[31:16]),
    .b_re(second_operand[15:0]),
    .b_im(second_operand[31:16]),
    .out_re(product_re),
    .out_im(product_im)
  );

  // Weighted bins, sat16(rs(X*W, 14))
  logic product_window;

  assign product_window = (frame_new && cycle >= 8'd144) || (frame_old && cycle <= 8'd15);

  always_ff @(posedge clk) begin
    spec_data <= {sat16({{3{product_im[32]}}, product_im[32:14]}),
                  sat16({{3{product_re[32]}}, product_re[32:14]})};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_valid <= 1'b0;
    end else begin
      spec_valid <= product_window;
    end
  end

endmodule
