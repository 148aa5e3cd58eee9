// The 128-point transform, a radix-2^2 single-path delay feedback pipeline (decimation in
// frequency) that takes one complex sample a cycle and returns bins in bit-reversed order
// exactly 138 cycles later. Three stage pairs (delays 64/32, 16/8 and 4/2) with their twiddles
// are followed by a radix-2 stage of delay 1. Frames arrive on a 128-cycle grid that the first
// in_first after reset sets, and an inverse frame swaps I and Q at the input and the output.
module sa_xform (
  input  logic clk,
  input  logic rst_n,
  input  logic in_first,
  input  logic in_inverse,
  input  logic signed [31:0] in_re,
  input  logic signed [31:0] in_im,
  output logic out_first,
  output logic out_inverse,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im
);

  // Frame position and slot state
  logic [6:0] count;
  logic running;
  logic slot_start;
  logic accept;
  logic started;
  logic started_last;
  logic inverse_now;
  logic inverse_previous;
  logic inverse_last;
  logic output_inverse;

  // The count waits at 0 until the first in_first, so that frame can start on any cycle
  // while the data path selects still come from flops. An in_first off the grid that it
  // sets is ignored.
  assign slot_start = count == 7'd0;
  assign accept = in_first && slot_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 7'd0;
      running <= 1'b0;
      started <= 1'b0;
      started_last <= 1'b0;
      inverse_now <= 1'b0;
      inverse_previous <= 1'b0;
      inverse_last <= 1'b0;
      output_inverse <= 1'b0;
    end else begin
      if (running || accept) begin
        count <= count + 7'd1;
      end
      if (accept) begin
        running <= 1'b1;
        inverse_now <= in_inverse;
      end
      if (slot_start) begin
        started <= in_first;
        started_last <= started;
        inverse_last <= inverse_now;
      end
      if (count == 7'd127) begin
        inverse_previous <= inverse_now;
      end
      if (count == 7'd8) begin
        output_inverse <= inverse_last;
      end
    end
  end

  // Stage positions, each for the sample at that stage's input in the following cycle
  logic [6:0] twiddle0_position;
  logic [4:0] pair1_position;
  logic [4:0] twiddle1_position;
  logic [2:0] pair2_position;
  logic [2:0] last_twiddle_position;
  logic last_odd;

  always_ff @(posedge clk) begin
    twiddle0_position <= count + 7'd33;
    pair1_position <= 5'(count + 7'd29);
    twiddle1_position <= 5'(count + 7'd6);
    pair2_position <= 3'(count + 7'd2);
    last_twiddle_position <= 3'(count + 7'd3);
    last_odd <= ~count[0];
  end

  // The inputs go straight into the first butterfly, so the driving unit must launch them
  // from flops. The first pair swaps I and Q of an inverse frame at its outputs, where the
  // mode is already in a flop.

  // First pair, L = 128
  logic signed [22:0] pair0_re;
  logic signed [22:0] pair0_im;
  logic [7:0][2:0] twiddle0_cos;
  logic [7:0][2:0] twiddle0_sin;
  logic signed [22:0] rotate0_re;
  logic signed [22:0] rotate0_im;

  sa_xform_first_pair u_pair0 (
    .clk(clk),
    .rst_n(rst_n),
    .quarter(count[6:5]),
    .sum_swap(inverse_now),
    .difference_swap(inverse_previous),
    .in_re(in_re),
    .in_im(in_im),
    .out_re(pair0_re),
    .out_im(pair0_im)
  );

  sa_xform_twiddle #(
    .LENGTH(128)
  ) u_twiddle0 (
    .clk(clk),
    .position(twiddle0_position),
    .cos_digits(twiddle0_cos),
    .sin_digits(twiddle0_sin)
  );

  sa_xform_cmul u_rotate0 (
    .clk(clk),
    .in_re(pair0_re),
    .in_im(pair0_im),
    .cos_digits(twiddle0_cos),
    .sin_digits(twiddle0_sin),
    .out_re(rotate0_re),
    .out_im(rotate0_im)
  );

  // Second pair, L = 32
  logic signed [22:0] pair1_re;
  logic signed [22:0] pair1_im;
  logic [7:0][2:0] twiddle1_cos;
  logic [7:0][2:0] twiddle1_sin;
  logic signed [22:0] rotate1_re;
  logic signed [22:0] rotate1_im;

  sa_xform_pair #(
    .SPAN(16)
  ) u_pair1 (
    .clk(clk),
    .position(pair1_position),
    .in_re(rotate0_re),
    .in_im(rotate0_im),
    .out_re(pair1_re),
    .out_im(pair1_im)
  );

  sa_xform_twiddle #(
    .LENGTH(32)
  ) u_twiddle1 (
    .clk(clk),
    .position(twiddle1_position),
    .cos_digits(twiddle1_cos),
    .sin_digits(twiddle1_sin)
  );

  sa_xform_cmul u_rotate1 (
    .clk(clk),
    .in_re(pair1_re),
    .in_im(pair1_im),
    .cos_digits(twiddle1_cos),
    .sin_digits(twiddle1_sin),
    .out_re(rotate1_re),
    .out_im(rotate1_im)
  );

  // Third pair, L = 8
  logic signed [22:0] pair2_re;
  logic signed [22:0] pair2_im;
  logic signed [22:0] rotate2_re;
  logic signed [22:0] rotate2_im;

  sa_xform_pair #(
    .SPAN(4)
  ) u_pair2 (
    .clk(clk),
    .position(pair2_position),
    .in_re(rotate1_re),
    .in_im(rotate1_im),
    .out_re(pair2_re),
    .out_im(pair2_im)
  );

  sa_xform_last_twiddle u_rotate2 (
    .clk(clk),
    .position(last_twiddle_position),
    .in_re(pair2_re),
    .in_im(pair2_im),
    .out_re(rotate2_re),
    .out_im(rotate2_im)
  );

  // Last stage, span 1
  logic [45:0] last_delay;
  logic signed [22:0] last_sum_re;
  logic signed [22:0] last_sum_im;
  logic signed [22:0] last_diff_re;
  logic signed [22:0] last_diff_im;
  logic signed [22:0] result_re;
  logic signed [22:0] result_im;

  sa_xform_butterfly u_last (
    .a_re(last_delay[22:0]),
    .a_im(last_delay[45:23]),
    .b_re(rotate2_re),
    .b_im(rotate2_im),
    .sum_re(last_sum_re),
    .sum_im(last_sum_im),
    .diff_re(last_diff_re),
    .diff_im(last_diff_im)
  );

  always_ff @(posedge clk) begin
    if (last_odd) begin
      last_delay <= {last_diff_im, last_diff_re};
    end else begin
      last_delay <= {rotate2_im, rotate2_re};
    end
  end

  always_comb begin
    if (last_odd) begin
      result_re = last_sum_re;
      result_im = last_sum_im;
    end else begin
      result_re = last_delay[22:0];
      result_im = last_delay[45:23];
    end
  end

  // Output swap and frame marks
  always_ff @(posedge clk) begin
    if (output_inverse) begin
      out_re <= result_im;
      out_im <= result_re;
    end else begin
      out_re <= result_re;
      out_im <= result_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_inverse <= 1'b0;
    end else begin
      out_first <= started_last && count == 7'd9;
      out_inverse <= output_inverse;
    end
  end

endmodule
