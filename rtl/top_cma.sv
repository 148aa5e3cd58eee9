// Constant-modulus error of each beam sample, and zero outside the block's 64 samples
module top_cma (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [15:0] modulus,
  input  logic sample_valid,
  input  logic [31:0] sample,
  output logic signed [15:0] error_re,
  output logic signed [15:0] error_im
);

  function automatic logic signed [15:0] saturate(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      saturate = 16'sd32767;
    end else if (value < -27'sd32767) begin
      saturate = -16'sd32767;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Modulus, taken once per block
  logic [15:0] modulus_value;

  always_ff @(posedge clk) begin
    if (start) begin
      modulus_value <= modulus;
    end
  end

  // Valid flags, one per stage
  logic [5:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[4:0], sample_valid};
    end
  end

  // Squares
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [31:0] square_re;
  logic signed [31:0] square_im;

  assign y_re = sample[15:0];
  assign y_im = sample[31:16];

  top_cma_product #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_square_re (
    .clk(clk),
    .a(y_re),
    .b(y_re),
    .product(square_re)
  );

  top_cma_product #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_square_im (
    .clk(clk),
    .a(y_im),
    .b(y_im),
    .product(square_im)
  );

  // Sample delay to the error products
  logic [31:0] y_delay [4];

  always_ff @(posedge clk) begin
    y_delay[0] <= sample;
    for (int i = 1; i < 4; i++) begin
      y_delay[i] <= y_delay[i-1];
    end
  end

  // Distance of the power from the modulus, R - |y|^2 because the update adds
  logic [31:0] power;
  logic [31:0] power_rounded;
  logic signed [17:0] difference;

  assign power_rounded = power + 32'd16384;

  always_ff @(posedge clk) begin
    power <= square_re + square_im;
    difference <= $signed({2'b00, modulus_value}) - $signed({2'b00, power_rounded[30:15]});
  end

  // Error products, with the Booth digits taken from the narrower sample
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  top_cma_product #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_error_re (
    .clk(clk),
    .a(difference),
    .b(y_delay[3][15:0]),
    .product(product_re)
  );

  top_cma_product #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_error_im (
    .clk(clk),
    .a(difference),
    .b(y_delay[3][31:16]),
    .product(product_im)
  );

  // Rounding, saturation and the error frame
  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;

  assign rounded_re = (product_re + 34'sd64) >>> 7;
  assign rounded_im = (product_im + 34'sd64) >>> 7;

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      error_re <= saturate(rounded_re[26:0]);
      error_im <= saturate(rounded_im[26:0]);
    end else begin
      error_re <= 16'sd0;
      error_im <= 16'sd0;
    end
  end

endmodule
