// Signed multiplier in two register stages. The multiplier b is recoded into radix-4 Booth
// digits, each selecting a row of 0, ±a or ±2a. The first stage reduces the rows to a sum and
// a carry row with carry-save adders, and the second adds those two. Every row is kept modulo
// 2^(A_WIDTH+B_WIDTH), which holds the whole product.
module top_cma_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  // Each row's sign bit is inverted, and the -2^(A_WIDTH+2j) that this leaves out of row j is
  // summed into a constant row
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * j));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_ROW = sign_constant();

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

  // Booth digits
  logic [2*DIGITS:0] recoded;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  assign recoded = {(2 * DIGITS)'(b), 1'b0};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      one[j] = recoded[2*j+1] ^ recoded[2*j];
      two[j] = (recoded[2*j+2] && !recoded[2*j+1] && !recoded[2*j])
               || (!recoded[2*j+2] && recoded[2*j+1] && recoded[2*j]);
      negative[j] = recoded[2*j+2];
    end
  end

  // Rows. A negative digit inverts a or 2a, and its negative bit, which completes the negation,
  // goes into the free foot of the next row. The last row's negative bit goes into the
  // constant row, below its lowest set bit when 2 * DIGITS - 2 < A_WIDTH.
  row_set_t rows;

  always_comb begin
    logic [A_WIDTH:0] selected;
    for (int j = 0; j < DIGITS; j++) begin
      selected = ({(A_WIDTH + 1){one[j]}} & {a[A_WIDTH-1], a}) | ({(A_WIDTH + 1){two[j]}} & {a, 1'b0});
      selected = selected ^ {(A_WIDTH + 1){negative[j]}};
      selected[A_WIDTH] = !selected[A_WIDTH];
      rows[j] = WIDTH'(selected) << (2 * j);
    end
    for (int j = 1; j < DIGITS; j++) begin
      rows[j][2*j-2] = negative[j-1];
    end
    rows[DIGITS] = CONSTANT_ROW | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
  end

  // Carry-save reduction
  row_set_t reduced;

  always_comb begin
    reduced = rows;
    for (int l = 0; l < LEVELS; l++) begin
      reduced = reduce(reduced, rows_after(l));
    end
  end

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= reduced[0];
    carry_row <= reduced[1];
  end

  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

endmodule
