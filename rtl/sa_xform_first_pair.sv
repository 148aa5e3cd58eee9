// First stage pair (L = 128) with its delay lines in register files
module sa_xform_first_pair (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] quarter,
  input  logic sum_swap,
  input  logic difference_swap,
  input  logic signed [31:0] in_re,
  input  logic signed [31:0] in_im,
  output logic signed [22:0] out_re,
  output logic signed [22:0] out_im
);

  // Delay line addresses
  logic [5:0] write_address;
  logic [5:0] read_address;

  // The read is issued two cycles ahead of its use, so it runs two words in front of the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 6'd0;
      read_address <= 6'd2;
    end else begin
      write_address <= write_address + 6'd1;
      read_address <= read_address + 6'd1;
    end
  end

  // BF2I, span 64. We give the write port its word a cycle late from flops, because the
  // inputs reach the difference late and the macro's pins need 50 ps of setup.
  logic [63:0] first_write;
  logic [63:0] first_stored;
  logic [5:0] first_stored_address;
  logic [63:0] first_read;
  logic [63:0] first_delayed;
  logic signed [31:0] first_a_re;
  logic signed [31:0] first_a_im;
  logic signed [32:0] first_sum_re;
  logic signed [32:0] first_sum_im;
  logic signed [32:0] first_diff_re;
  logic signed [32:0] first_diff_im;
  logic signed [22:0] first_out_re;
  logic signed [22:0] first_out_im;

  mem_rf_64x64 u_first_delay (
    .clk(clk),
    .wr_en(1'b1),
    .wr_addr(first_stored_address),
    .wr_data(first_stored),
    .wr_mask({64{1'b1}}),
    .rd_en(1'b1),
    .rd_addr(read_address),
    .rd_data(first_read)
  );

  always_ff @(posedge clk) begin
    first_delayed <= first_read;
  end

  assign first_a_re = first_delayed[31:0];
  assign first_a_im = first_delayed[63:32];

  assign first_sum_re = 33'(first_a_re) + 33'(in_re) + 33'sd512;
  assign first_sum_im = 33'(first_a_im) + 33'(in_im) + 33'sd512;
  assign first_diff_re = 33'(first_a_re) - 33'(in_re) + 33'sd512;
  assign first_diff_im = 33'(first_a_im) - 33'(in_im) + 33'sd512;

  // A difference fills only the low 23 bits of each half, which is all that is read of it
  always_comb begin
    first_write = {in_im, in_re};
    if (quarter[1]) begin
      first_write[54:32] = first_diff_im[32:10];
      first_write[22:0] = first_diff_re[32:10];
    end
  end

  always_ff @(posedge clk) begin
    first_stored <= first_write;
    first_stored_address <= write_address;
  end

  // BF2I works on the samples as they come, and its outputs take the swap of an inverse frame.
  // Sums belong to the current frame, and the differences read back to the previous one.
  logic signed [22:0] back_re;
  logic signed [22:0] back_im;

  assign back_re = difference_swap ? first_delayed[54:32] : first_delayed[22:0];
  assign back_im = difference_swap ? first_delayed[22:0] : first_delayed[54:32];

  // The last quarter of the output leaves the delay line rotated by -j
  always_comb begin
    if (quarter[1]) begin
      if (sum_swap) begin
        first_out_re = first_sum_im[32:10];
        first_out_im = first_sum_re[32:10];
      end else begin
        first_out_re = first_sum_re[32:10];
        first_out_im = first_sum_im[32:10];
      end
    end else if (quarter[0]) begin
      first_out_re = back_im;
      first_out_im = -back_re;
    end else begin
      first_out_re = back_re;
      first_out_im = back_im;
    end
  end

  logic signed [22:0] first_re;
  logic signed [22:0] first_im;
  logic second_active;

  always_ff @(posedge clk) begin
    first_re <= first_out_re;
    first_im <= first_out_im;
    second_active <= quarter[0];
  end

  // BF2II, span 32
  logic [45:0] second_write;
  logic [45:0] second_read;
  logic [45:0] second_delayed;
  logic signed [22:0] second_sum_re;
  logic signed [22:0] second_sum_im;
  logic signed [22:0] second_diff_re;
  logic signed [22:0] second_diff_im;

  mem_rf_32x46 u_second_delay (
    .clk(clk),
    .wr_en(1'b1),
    .wr_addr(write_address[4:0]),
    .wr_data(second_write),
    .wr_mask({46{1'b1}}),
    .rd_en(1'b1),
    .rd_addr(read_address[4:0]),
    .rd_data(second_read)
  );

  always_ff @(posedge clk) begin
    second_delayed <= second_read;
  end

  sa_xform_butterfly u_second (
    .a_re(second_delayed[22:0]),
    .a_im(second_delayed[45:23]),
    .b_re(first_re),
    .b_im(first_im),
    .sum_re(second_sum_re),
    .sum_im(second_sum_im),
    .diff_re(second_diff_re),
    .diff_im(second_diff_im)
  );

  always_comb begin
    if (second_active) begin
      second_write = {second_diff_im, second_diff_re};
    end else begin
      second_write = {first_im, first_re};
    end
  end

  always_ff @(posedge clk) begin
    if (second_active) begin
      out_re <= second_sum_re;
      out_im <= second_sum_im;
    end else begin
      out_re <= second_delayed[22:0];
      out_im <= second_delayed[45:23];
    end
  end

endmodule
