// Twiddle of the third stage pair (W_8^m), with 11585 = C(16) = S(16) as a constant multiplier
module sa_xform_last_twiddle (
  input  logic clk,
  input  logic [2:0] position,
  input  logic signed [22:0] in_re,
  input  logic signed [22:0] in_im,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im
);

  // Operand selection by position: 3 takes -j, 5 takes W_8^1 and 7 takes W_8^3
  logic signed [24:0] operand_re;
  logic signed [24:0] operand_im;
  logic scaled;

  always_ff @(posedge clk) begin
    case (position)
      3'd3: begin
        operand_re <= 25'(in_im);
        operand_im <= 25'(-in_re);
        scaled <= 1'b0;
      end
      3'd5: begin
        operand_re <= 25'(in_re) + 25'(in_im);
        operand_im <= 25'(in_im) - 25'(in_re);
        scaled <= 1'b1;
      end
      3'd7: begin
        operand_re <= 25'(in_im) - 25'(in_re);
        operand_im <= -25'(in_re) - 25'(in_im);
        scaled <= 1'b1;
      end
      default: begin
        operand_re <= 25'(in_re);
        operand_im <= 25'(in_im);
        scaled <= 1'b0;
      end
    endcase
  end

  // Constant product and rounding
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;

  assign product_re = 37'(operand_re) * 37'sd11585 + 37'sd8192;
  assign product_im = 37'(operand_im) * 37'sd11585 + 37'sd8192;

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
