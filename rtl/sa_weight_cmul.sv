// Complex multiply a*b or conj(a)*b of 16-bit values in two register stages, with an added offset.
// We take a as radix-4 Booth digits, since b may come through an operand mux, so each of the four
// products is eight rows of b. The first stage reduces the sixteen rows of each part, the sign
// constants and the offset to a sum and a carry row with carry-save adders, and the second adds
// those two. Every row is kept modulo 2^33.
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

  localparam int WIDTH = 33;
  localparam int ROWS = 18;

  // Digit j of x as {neg, two, one}, from bits 2j+1 to 2j-1
  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] x);
    logic [16:0] padded;
    logic [7:0][2:0] digits;
    padded = {x, 1'b0};
    for (int j = 0; j < 8; j++) begin
      digits[j][0] = padded[2*j+1] ^ padded[2*j];
      digits[j][1] = (padded[2*j+2] & ~padded[2*j+1] & ~padded[2*j]) | (~padded[2*j+2] & padded[2*j+1] & padded[2*j]);
      digits[j][2] = padded[2*j+2];
    end
    return digits;
  endfunction

  // Row j of d_j * x * 4^j. A negative digit inverts x or 2x, and its neg bit, which completes
  // the negation, goes into the free foot of the next row. The row's sign bit is inverted, and
  // the -2^(2j+16) that this leaves out goes into the constant row.
  function automatic logic [WIDTH-1:0] booth_row(input logic [15:0] x, input logic [2:0] digit, input int j);
    logic [16:0] selected;
    logic [WIDTH-1:0] row;
    selected = ({17{digit[0]}} & {x[15], x}) | ({17{digit[1]}} & {x, 1'b0});
    selected = selected ^ {17{digit[2]}};
    selected[16] = ~selected[16];
    row = '0;
    for (int i = 0; i < 17; i++) begin
      row[2*j+i] = selected[i];
    end
    return row;
  endfunction

  typedef logic [WIDTH-1:0] row_set_t [ROWS];

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_to_two();

  // One level of carry-save adders, three rows into two, on the first count rows
  function automatic row_set_t reduce(input row_set_t rows, input int count);
    row_set_t reduced;
    int groups;
    groups = count / 3;
    for (int r = 0; r < ROWS; r++) begin
      reduced[r] = '0;
    end
    for (int g = 0; g < ROWS / 3; g++) begin
      if (g < groups) begin
        reduced[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        reduced[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      if (r >= 3 * groups && r < count) begin
        reduced[r-groups] = rows[r];
      end
    end
    return reduced;
  endfunction

  // Sign constants of two products, -2 * 0x5555 * 2^16 modulo 2^33
  localparam logic [WIDTH-1:0] CONSTANT_ROW = 33'h1_5556_0000;

  // Digits. The a_im products carry the sign of the conjugate, so their neg bits are flipped:
  // re = ar*br - ai*bi and im = ar*bi + ai*br, or re = ar*br + ai*bi and im = ar*bi - ai*br.
  logic [7:0][2:0] re_digits;
  logic [7:0][2:0] im_digits;
  logic [7:0][2:0] quadrature_digits;
  logic [7:0][2:0] cross_digits;

  assign re_digits = booth_digits(a_re);
  assign im_digits = booth_digits(a_im);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      quadrature_digits[j] = im_digits[j] ^ {~conjugate, 2'b00};
      cross_digits[j] = im_digits[j] ^ {conjugate, 2'b00};
    end
  end

  // Rows of the two parts. The neg bits of the two top rows have no next row, so their sum goes
  // into the foot of the constant row.
  row_set_t rows [2];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rows[0][j] = booth_row(b_re, re_digits[j], j);
      rows[0][8+j] = booth_row(b_im, quadrature_digits[j], j);
      rows[1][j] = booth_row(b_im, re_digits[j], j);
      rows[1][8+j] = booth_row(b_re, cross_digits[j], j);
    end
    for (int j = 1; j < 8; j++) begin
      rows[0][j][2*j-2] = re_digits[j-1][2];
      rows[0][8+j][2*j-2] = quadrature_digits[j-1][2];
      rows[1][j][2*j-2] = re_digits[j-1][2];
      rows[1][8+j][2*j-2] = cross_digits[j-1][2];
    end
    rows[0][16] = CONSTANT_ROW | (WIDTH'(re_digits[7][2] ^ quadrature_digits[7][2]) << 14) | (WIDTH'(re_digits[7][2] & quadrature_digits[7][2]) << 15);
    rows[1][16] = CONSTANT_ROW | (WIDTH'(re_digits[7][2] ^ cross_digits[7][2]) << 14) | (WIDTH'(re_digits[7][2] & cross_digits[7][2]) << 15);
    rows[0][17] = offset;
    rows[1][17] = offset;
  end

  // Carry-save reduction
  row_set_t reduced [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      reduced[p] = rows[p];
      for (int l = 0; l < LEVELS; l++) begin
        reduced[p] = reduce(reduced[p], rows_after(l));
      end
    end
  end

  logic [WIDTH-1:0] re_sum;
  logic [WIDTH-1:0] re_carry;
  logic [WIDTH-1:0] im_sum;
  logic [WIDTH-1:0] im_carry;

  always_ff @(posedge clk) begin
    re_sum <= reduced[0][0];
    re_carry <= reduced[0][1];
    im_sum <= reduced[1][0];
    im_carry <= reduced[1][1];
  end

  // Final add
  always_ff @(posedge clk) begin
    out_re <= re_sum + re_carry;
    out_im <= im_sum + im_carry;
  end

endmodule
