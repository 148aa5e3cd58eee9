// Weight update. The gradient constraint's forward output G gives the increment
// delta = sat16(rs(G, mu_shift)), or sat16(4*G) in a ramp window, and the new weight
// sat16(W + delta) is written to the idle bank in two passes over the gaps of ages 5 and 6.
// The first pass takes the positions with bit 1 clear as G arrives, and the others wait in the
// scratch. This unit also forms the ramp factors and the ramp change, the initial weights of a
// load, and the phase-slope sum over the new bank when the schedule reads it back in order.
module sa_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         cycle,
  input  logic [8:3]         window_update,
  input  logic [8:3]         window_ramp,
  input  logic               window_clean,
  input  logic [7:0]         step_samples,
  input  logic [3:0]         cfg_mu_shift,
  input  logic [15:0]        cfg_init_gain,
  input  logic               load_accept,
  input  logic               load_write,
  input  logic [1:0]         load_turns,
  input  logic signed [22:0] xform_re,
  input  logic signed [22:0] xform_im,
  input  logic [31:0]        weight_word,
  input  logic signed [32:0] product_re,
  input  logic signed [32:0] product_im,
  input  logic [63:0]        overlap_word,
  output logic [31:0]        ramp_operand,
  output logic signed [17:0] ramp_change_re,
  output logic signed [17:0] ramp_change_im,
  output logic [63:0]        scratch_word,
  output logic [31:0]        weight_wr_data,
  output logic [23:0]        slope_data,
  output logic               slope_valid,
  output logic               slope_settled
);

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    bitrev7 = {value[0], value[1], value[2], value[3], value[4], value[5], value[6]};
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      sat16 = 16'sd32767;
    end else if (value < -26'sd32767) begin
      sat16 = -16'sd32767;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // Weight delays
  logic [31:0] weight_delayed;
  logic [31:0] weight_delayed_twice;

  always_ff @(posedge clk) begin
    weight_delayed <= weight_word;
    weight_delayed_twice <= weight_delayed;
  end

  // Ramp factors R(k) = W_128^((-k*d) mod 128) for bin k = bitrev7(p)
  // Position p is read at c = 12 + p and its weight meets the factor in the multiplier's
  // operands at c = 14 + p, so the exponent is formed two cycles earlier.
  logic [6:0]         ramp_position;
  logic [6:0]         ramp_product;
  logic [6:0]         exponent;
  logic signed [15:0] ramp_cos;
  logic signed [15:0] ramp_sin;

  assign ramp_position = 7'(cycle - 8'd11);
  assign ramp_product = bitrev7(ramp_position) * step_samples[6:0];

  always_ff @(posedge clk) begin
    exponent <= -ramp_product;
  end

  sa_update_ramp u_ramp (
    .clk(clk),
    .exponent(exponent),
    .cos_value(ramp_cos),
    .sin_value(ramp_sin)
  );

  assign ramp_operand = {ramp_sin, ramp_cos};

  // Ramp change dW = rs(W*R, 14) - W, in place of P at c = 16 + p
  logic signed [16:0] rotated_re;
  logic signed [16:0] rotated_im;

  assign rotated_re = product_re[30:14];
  assign rotated_im = product_im[30:14];
  assign ramp_change_re = 18'(rotated_re) - 18'(signed'(weight_delayed_twice[15:0]));
  assign ramp_change_im = 18'(rotated_im) - 18'(signed'(weight_delayed_twice[31:16]));

  // Step size, taken at the start of each window's gradient constraint
  logic [3:0] mu_shift;

  always_ff @(posedge clk) begin
    if (cycle == 8'd127 && window_update[3] && !window_ramp[3]) begin
      mu_shift <= cfg_mu_shift;
    end
  end

  // Increments
  function automatic logic signed [15:0] increment(input logic signed [22:0] gradient,
                                                   input logic [3:0] shift, input logic ramp);
    logic signed [22:0] scaled;
    logic signed [23:0] rounded;
    if (ramp) begin
      increment = sat16(26'(gradient) <<< 2);
    end else if (shift == 4'd0) begin
      increment = sat16(26'(gradient));
    end else begin
      scaled = gradient >>> (shift - 4'd1);
      rounded = 24'(scaled) + 24'sd1;
      increment = sat16(26'(rounded >>> 1));
    end
  endfunction

  logic [31:0] delta;
  logic [31:0] delta_held;
  logic [31:0] delta_low;
  logic [1:0]  delta_position;

  assign delta_position = 2'(cycle - 8'd13);

  always_ff @(posedge clk) begin
    delta <= {increment(xform_im, mu_shift, window_ramp[5]),
              increment(xform_re, mu_shift, window_ramp[5])};
    if (!delta_position[1]) begin
      delta_held <= delta;
    end
    if (delta_position[1:0] == 2'd2) begin
      delta_low <= delta;
    end
  end

  // Scratch writes: the time-domain gradient of age 4 and the increment pairs of age 5
  logic signed [15:0] time_re;
  logic signed [15:0] time_im;

  assign time_re = sat16(26'(xform_re));
  assign time_im = sat16(26'(xform_im));

  always_ff @(posedge clk) begin
    if (window_update[4] && !cycle[0]) begin
      scratch_word <= {time_im, time_re, time_im, time_re};
    end else if (window_update[5] && delta_position[1:0] == 2'd3) begin
      scratch_word <= {delta, delta_low};
    end
  end

  // Increment pairs read back for the second pass
  logic [63:0] increment_pair;

  always_ff @(posedge clk) begin
    if (window_update[6] && delta_position[1:0] == 2'd0) begin
      increment_pair <= overlap_word;
    end
  end

  // New weights, computed in the cycle before their write at gap cycle g
  logic [6:0]  write_gap;
  logic [31:0] old_weight;
  logic [31:0] step;
  logic [31:0] new_weight;

  assign write_gap = 7'(cycle - 8'd11);

  always_comb begin
    if (write_gap == 7'd3 || write_gap == 7'd127) begin
      old_weight = weight_word;
    end else begin
      old_weight = weight_delayed;
    end

    if (window_update[5]) begin
      step = (write_gap >= 7'd126) ? delta : delta_held;
    end else if (write_gap == 7'd126) begin
      step = overlap_word[31:0];
    end else if (write_gap[1:0] == 2'd3 && write_gap <= 7'd123) begin
      step = increment_pair[31:0];
    end else begin
      step = increment_pair[63:32];
    end
  end

  assign new_weight = {sat16(26'(signed'(old_weight[31:16])) + 26'(signed'(step[31:16]))),
                       sat16(26'(signed'(old_weight[15:0])) + 26'(signed'(step[15:0])))};

  // Initial weights A*(-j)^k, with k mod 4 from the sequencer
  logic signed [15:0] gain;
  logic signed [15:0] gain_limited;
  logic signed [15:0] gain_negated;
  logic [31:0]        initial_weight;

  always_ff @(posedge clk) begin
    if (load_accept) begin
      gain <= cfg_init_gain;
    end
  end

  // Weights are sat16, symmetric about zero, so A = -32768 is taken as -32767 and -A as 32767
  assign gain_limited = (gain == 16'sh8000) ? -16'sd32767 : gain;
  assign gain_negated = -gain_limited;

  always_comb begin
    case (load_turns)
      2'd0: initial_weight = {16'd0, gain_limited};
      2'd1: initial_weight = {gain_negated, 16'd0};
      2'd2: initial_weight = {16'd0, gain_negated};
      default: initial_weight = {gain_limited, 16'd0};
    endcase
  end

  always_ff @(posedge clk) begin
    weight_wr_data <= load_write ? initial_weight : new_weight;
  end

  // Phase-slope sum over natural bins 0 to 126, W(k+1)*conj(W(k))
  logic signed [32:0] slope_product_re;
  logic signed [32:0] slope_product_im;
  logic signed [39:0] slope_sum_re;
  logic signed [39:0] slope_sum_im;

  sa_weight_cmul u_slope (
    .clk(clk),
    .conjugate(1'b1),
    .offset(33'sd0),
    .a_re(weight_delayed[15:0]),
    .a_im(weight_delayed[31:16]),
    .b_re(weight_word[15:0]),
    .b_im(weight_word[31:16]),
    .out_re(slope_product_re),
    .out_im(slope_product_im)
  );

  always_ff @(posedge clk) begin
    if (cycle == 8'd17) begin
      slope_sum_re <= 40'(slope_product_re);
      slope_sum_im <= 40'(slope_product_im);
    end else if (cycle >= 8'd18 && cycle <= 8'd143) begin
      slope_sum_re <= slope_sum_re + 40'(slope_product_re);
      slope_sum_im <= slope_sum_im + 40'(slope_product_im);
    end
  end

  // sat24(rs(sum, 15)), real part then imaginary part
  function automatic logic [23:0] sat24(input logic signed [39:0] value);
    logic signed [39:0] rounded;
    rounded = (value + 40'sd16384) >>> 15;
    if (rounded > 40'sd8388607) begin
      sat24 = 24'sd8388607;
    end else if (rounded < -40'sd8388607) begin
      sat24 = -24'sd8388607;
    end else begin
      sat24 = rounded[23:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    slope_data <= (cycle == 8'd150) ? sat24(slope_sum_re) : sat24(slope_sum_im);
    slope_settled <= window_clean && !window_ramp[8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_valid <= 1'b0;
    end else begin
      slope_valid <= window_update[8] && (cycle == 8'd150 || cycle == 8'd151);
    end
  end

endmodule
