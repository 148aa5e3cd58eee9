// Twiddle W_128^m = C - jS for a stage pair, as radix-4 Booth digits of C and S
module sa_xform_twiddle #(
  parameter int LENGTH = 128
) (
  input  logic clk,
  input  logic [$clog2(LENGTH)-1:0] position,
  output logic [7:0][2:0] cos_digits,
  output logic [7:0][2:0] sin_digits
);

  localparam int BITS = $clog2(LENGTH);
  localparam int STEP = $clog2(128 / LENGTH);

  function automatic logic [14:0] quarter_wave(input logic [5:0] k);
    case (k)
      6'd0: quarter_wave = 15'd0;
      6'd1: quarter_wave = 15'd804;
      6'd2: quarter_wave = 15'd1606;
      6'd3: quarter_wave = 15'd2404;
      6'd4: quarter_wave = 15'd3196;
      6'd5: quarter_wave = 15'd3981;
      6'd6: quarter_wave = 15'd4756;
      6'd7: quarter_wave = 15'd5520;
      6'd8: quarter_wave = 15'd6270;
      6'd9: quarter_wave = 15'd7005;
      6'd10: quarter_wave = 15'd7723;
      6'd11: quarter_wave = 15'd8423;
      6'd12: quarter_wave = 15'd9102;
      6'd13: quarter_wave = 15'd9760;
      6'd14: quarter_wave = 15'd10394;
      6'd15: quarter_wave = 15'd11003;
      6'd16: quarter_wave = 15'd11585;
      6'd17: quarter_wave = 15'd12140;
      6'd18: quarter_wave = 15'd12665;
      6'd19: quarter_wave = 15'd13160;
      6'd20: quarter_wave = 15'd13623;
      6'd21: quarter_wave = 15'd14053;
      6'd22: quarter_wave = 15'd14449;
      6'd23: quarter_wave = 15'd14811;
      6'd24: quarter_wave = 15'd15137;
      6'd25: quarter_wave = 15'd15426;
      6'd26: quarter_wave = 15'd15679;
      6'd27: quarter_wave = 15'd15893;
      6'd28: quarter_wave = 15'd16069;
      6'd29: quarter_wave = 15'd16207;
      6'd30: quarter_wave = 15'd16305;
      6'd31: quarter_wave = 15'd16364;
      6'd32: quarter_wave = 15'd16384;
      default: quarter_wave = 15'd0;
    endcase
  endfunction

  // Digit j of a non-negative magnitude is {neg, two, one}. Negating the value flips every
  // neg bit, which also holds for zero digits, because the multiplier adds neg back in.
  function automatic logic [7:0][2:0] booth_digits(input logic [14:0] magnitude, input logic negate);
    logic [16:0] bits;
    bits = {1'b0, magnitude, 1'b0};
    for (int j = 0; j < 8; j++) begin
      booth_digits[j][0] = bits[2*j+1] ^ bits[2*j];
      booth_digits[j][1] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      booth_digits[j][2] = bits[2*j+2] ^ negate;
    end
  endfunction

  // Exponent m = offset * r(quarter), with r = 0, 2, 1, 3
  logic [1:0] quarter;
  logic [6:0] offset;
  logic [6:0] exponent;
  logic [6:0] index;

  assign quarter = position[BITS-1:BITS-2];
  assign offset = 7'(position[BITS-3:0]);

  always_comb begin
    case (quarter)
      2'd0: exponent = 7'd0;
      2'd1: exponent = offset << 1;
      2'd2: exponent = offset;
      default: exponent = offset + (offset << 1);
    endcase
  end

  always_ff @(posedge clk) begin
    index <= exponent << STEP;
  end

  // Quadrant symmetry
  logic [4:0] angle;
  logic [14:0] rising;
  logic [14:0] falling;
  logic cos_negative;
  logic sin_negative;

  assign angle = index[4:0];
  assign rising = quarter_wave({1'b0, angle});
  assign falling = quarter_wave(6'd32 - {1'b0, angle});
  assign cos_negative = index[6] ^ index[5];
  assign sin_negative = index[6];

  always_ff @(posedge clk) begin
    if (index[5]) begin
      cos_digits <= booth_digits(rising, cos_negative);
      sin_digits <= booth_digits(falling, sin_negative);
    end else begin
      cos_digits <= booth_digits(falling, cos_negative);
      sin_digits <= booth_digits(rising, sin_negative);
    end
  end

endmodule
