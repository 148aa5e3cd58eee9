// Signed multiplier in two register stages, split on the low half of b
module top_cma_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+LOW:0] low_product;
  logic signed [A_WIDTH+HIGH-1:0] high_product;
  logic signed [WIDTH-1:0] high_shifted;
  logic signed [WIDTH-1:0] low_extended;

  always_ff @(posedge clk) begin
    low_product <= a * $signed({1'b0, b[LOW-1:0]});
    high_product <= a * $signed(b[B_WIDTH-1:LOW]);
  end

  assign high_shifted = WIDTH'(high_product) <<< LOW;
  assign low_extended = WIDTH'(low_product);

  always_ff @(posedge clk) begin
    product <= high_shifted + low_extended;
  end

endmodule
