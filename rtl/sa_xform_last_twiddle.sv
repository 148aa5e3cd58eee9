// Twiddle of the third stage pair (W_8^m), with 11585 = C(16) = S(16) as a constant multiplier
module sa_xform_last_twiddle (
  input  logic clk,
  input  logic [2:0] position,
  input  logic signed [22:0] in_re,
  input  logic signed [22:0] in_im,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im
);

  // Operands by position. Position 3 takes -j, 5 takes W_8^1 and 7 takes W_8^3, and each part
  // is one add of two terms, with -I as ~I and a carry in.
  logic invert_re;
  logic invert_im;
  logic [24:0] first_re;
  logic [24:0] second_re;
  logic [24:0] first_im;
  logic [24:0] second_im;

  assign invert_re = position == 3'd7;
  assign invert_im = position == 3'd3 || position == 3'd5 || position == 3'd7;

  always_comb begin
    first_re = 25'(in_re) ^ {25{invert_re}};
    first_im = 25'(in_re) ^ {25{invert_im}};
    second_re = 25'(in_im);
    second_im = 25'(in_im) ^ {25{position == 3'd7}};
    if (position == 3'd3) begin
      first_re = '0;
      second_im = '0;
    end else if (position[0] == 1'b0 || position == 3'd1) begin
      first_im = '0;
      second_re = '0;
    end
  end

  logic signed [24:0] operand_re;
  logic signed [24:0] operand_im;
  logic scaled;

  always_ff @(posedge clk) begin
    operand_re <= first_re + second_re + 25'(invert_re);
    operand_im <= first_im + second_im + 25'(invert_im) + 25'(position == 3'd7);
    scaled <= position == 3'd5 || position == 3'd7;
  end

  // Constant product and rounding, with 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1
  function automatic logic [36:0] scale(input logic signed [24:0] operand);
    logic [36:0] x;
    x = 37'(operand);
    return (x << 13) + (x << 11) + (x << 10) + (x << 8) + (x << 6) + x + 37'd8192;
  endfunction

  logic [36:0] product_re;
  logic [36:0] product_im;

  assign product_re = scale(operand_re);
  assign product_im = scale(operand_im);

  always_ff @(posedge clk) begin
    if (scaled) begin
      out_re <= product_re[36:14];
      out_im <= product_im[36:14];
    end else begin
      out_re <= operand_re[22:0];
      out_im <= operand_im[22:0];
    end
  end

endmodule
