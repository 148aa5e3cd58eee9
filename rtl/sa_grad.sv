// Gradient accumulation. Each error bin E(p) meets the delayed spectrum bin X(p) of its block, the
// shared multiplier forms P = rs(conj(X)*E, 3), and P is added to the accumulator of position p.
// The first block of a window writes P alone, and in a ramp window's last block the ramp change
// takes the place of P. For the gradient constraint we add the accumulator and the late products
// that the last block left in the scratch.
module sa_grad (
  input  logic               clk,
  input  logic [7:0]         cycle,
  input  logic               block_first,
  input  logic               block_ramp,
  input  logic [4:3]         window_ramp,
  input  logic [63:0]        spectrum_rd_data,
  input  logic               spectrum_returned,
  input  logic [31:0]        err_data,
  input  logic               err_valid,
  output logic [31:0]        gradient_operand,
  output logic [31:0]        error_bin,
  input  logic signed [32:0] product_re,
  input  logic signed [32:0] product_im,
  input  logic signed [17:0] ramp_change_re,
  input  logic signed [17:0] ramp_change_im,
  output logic [63:0]        late_word,
  input  logic [63:0]        acc_rd_data,
  input  logic               acc_returned,
  output logic [63:0]        acc_wr_data,
  input  logic [63:0]        overlap_word,
  output logic signed [31:0] constraint_re,
  output logic signed [31:0] constraint_im
);

  // Spectrum pair register, even bin in the low half
  logic [63:0] spectrum_pair;

  always_ff @(posedge clk) begin
    if (spectrum_returned) begin
      spectrum_pair <= spectrum_rd_data;
    end
  end

  // Bin p of the pair is needed at c = 13 + p, so odd cycles take the even bin
  assign gradient_operand = cycle[0] ? spectrum_pair[31:0] : spectrum_pair[63:32];

  // A missing error bin counts as zero
  always_ff @(posedge clk) begin
    error_bin <= err_valid ? err_data : 32'd0;
  end

  // Products P, 30 bits
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;

  assign product_i = product_re[32:3];
  assign product_q = product_im[32:3];
  assign late_word = {32'(product_q), 32'(product_i)};

  // Accumulator update
  logic [63:0]        acc_word;
  logic signed [31:0] acc_i;
  logic signed [31:0] acc_q;

  always_ff @(posedge clk) begin
    if (acc_returned) begin
      acc_word <= acc_rd_data;
    end
  end

  assign acc_i = acc_word[31:0];
  assign acc_q = acc_word[63:32];

  always_ff @(posedge clk) begin
    if (block_ramp) begin
      acc_wr_data <= {32'(ramp_change_im) <<< 9, 32'(ramp_change_re) <<< 9};
    end else if (block_first) begin
      acc_wr_data <= {32'(product_q), 32'(product_i)};
    end else begin
      acc_wr_data <= {acc_q + 32'(product_q), acc_i + 32'(product_i)};
    end
  end

  // Constraint input
  // Position k of the natural order is in the read registers at c = 129 + k, and positions 112
  // to 127 are those with k = 7 mod 8, so their late products arrive when c = 0 mod 8. A ramp
  // window has no late products.
  logic ramp_constraint;
  logic add_late;

  assign ramp_constraint = (cycle == 8'd0) ? window_ramp[4] : window_ramp[3];
  assign add_late = cycle[2:0] == 3'd0 && !ramp_constraint;

  always_ff @(posedge clk) begin
    if (add_late) begin
      constraint_re <= acc_i + overlap_word[31:0];
      constraint_im <= acc_q + overlap_word[63:32];
    end else begin
      constraint_re <= acc_i;
      constraint_im <= acc_q;
    end
  end

endmodule
