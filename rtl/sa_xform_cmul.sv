// Complex multiply by C - jS, rounded to 23 bits, in two register stages.
// The twiddle arrives as radix-4 Booth digits, so each of the four products is eight rows.
// The first stage reduces the sixteen rows of each part to a sum and a carry row with
// carry-save adders, and the second adds those two and rounds. We keep every row modulo 2^37,
// since bits 36 to 14 of the result depend on nothing above.
module sa_xform_cmul (
  input  logic clk,
  input  logic signed [22:0] in_re,
  input  logic signed [22:0] in_im,
  input  logic [7:0][2:0] cos_digits,
  input  logic [7:0][2:0] sin_digits,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im
);

  localparam int WIDTH = 37;
  localparam int ROWS = 18;

  // Row j of d_j * x * 4^j. A negative digit inverts x or 2x, and its neg bit, which completes
  // the negation, goes into the free foot of the next row. The row's sign bit is inverted, and
  // the -2^(2j+23) that this leaves out goes into a constant row.
  function automatic logic [WIDTH-1:0] booth_row(input logic [22:0] x, input logic [2:0] digit, input int j);
    logic [23:0] selected;
    logic [WIDTH-1:0] row;
    selected = ({24{digit[0]}} & {x[22], x}) | ({24{digit[1]}} & {x, 1'b0});
    selected = selected ^ {24{digit[2]}};
    selected[23] = ~selected[23];
    row = '0;
    for (int i = 0; i < 24; i++) begin
      if (2 * j + i < WIDTH) begin
        row[2*j+i] = selected[i];
      end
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

  // Sign constants of two products (rows 0 to 6 each) and the rounding half
  localparam logic [WIDTH-1:0] CONSTANT_ROW = 37'h0A_AB00_0000 + 37'd8192;

  // Rows of the two parts. -S for the imaginary part is S with every neg bit flipped. The neg
  // bits of the two top rows have no next row, so they go into rows 16 and 17.
  logic [7:0][2:0] minus_sin_digits;
  row_set_t rows [2];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      minus_sin_digits[j] = sin_digits[j] ^ 3'b100;
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rows[0][j] = booth_row(in_re, cos_digits[j], j);
      rows[0][8+j] = booth_row(in_im, sin_digits[j], j);
      rows[1][j] = booth_row(in_im, cos_digits[j], j);
      rows[1][8+j] = booth_row(in_re, minus_sin_digits[j], j);
    end
    for (int j = 1; j < 8; j++) begin
      rows[0][j][2*j-2] = cos_digits[j-1][2];
      rows[0][8+j][2*j-2] = sin_digits[j-1][2];
      rows[1][j][2*j-2] = cos_digits[j-1][2];
      rows[1][8+j][2*j-2] = minus_sin_digits[j-1][2];
    end
    rows[0][16] = CONSTANT_ROW | (WIDTH'(cos_digits[7][2]) << 14);
    rows[0][17] = WIDTH'(sin_digits[7][2]) << 14;
    rows[1][16] = CONSTANT_ROW | (WIDTH'(cos_digits[7][2]) << 14);
    rows[1][17] = WIDTH'(minus_sin_digits[7][2]) << 14;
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

  // Final add and rounding
  logic [WIDTH-1:0] real_total;
  logic [WIDTH-1:0] imag_total;

  assign real_total = re_sum + re_carry;
  assign imag_total = im_sum + im_carry;

  always_ff @(posedge clk) begin
    out_re <= real_total[36:14];
    out_im <= imag_total[36:14];
  end

endmodule
