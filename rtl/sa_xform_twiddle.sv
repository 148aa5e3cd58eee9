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

  sa_quarter_wave u_table (
    .angle(angle),
    .rising(rising),
    .falling(falling)
  );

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
