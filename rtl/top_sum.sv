// Sum of the four weighted spectra into reorder buffer A, and the shared transform's input
module top_sum (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] spec_data_0,
  input  logic [31:0] spec_data_1,
  input  logic [31:0] spec_data_2,
  input  logic [31:0] spec_data_3,
  input  logic write_start,
  input  logic read_start,
  input  logic xform_inverse,
  input  logic signed [15:0] error_re,
  input  logic signed [15:0] error_im,
  output logic signed [31:0] xform_re,
  output logic signed [31:0] xform_im
);

  // Spectrum inputs
  logic [31:0] spec [4];

  always_ff @(posedge clk) begin
    spec[0] <= spec_data_0;
    spec[1] <= spec_data_1;
    spec[2] <= spec_data_2;
    spec[3] <= spec_data_3;
  end

  // Sum
  logic signed [17:0] total_re;
  logic signed [17:0] total_im;

  assign total_re = 18'(signed'(spec[0][15:0])) + 18'(signed'(spec[1][15:0]))
                    + 18'(signed'(spec[2][15:0])) + 18'(signed'(spec[3][15:0]));
  assign total_im = 18'(signed'(spec[0][31:16])) + 18'(signed'(spec[1][31:16]))
                    + 18'(signed'(spec[2][31:16])) + 18'(signed'(spec[3][31:16]));

  // Write sequence, bin position p in cycle 148 + p
  logic write_active;
  logic [6:0] write_position;
  logic write_enable;
  logic [6:0] write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      if (write_start) begin
        write_active <= 1'b1;
      end else if (write_position == 7'd127) begin
        write_active <= 1'b0;
      end
      write_enable <= write_active;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_position <= 7'd0;
    end else begin
      write_position <= write_position + 7'd1;
    end
    write_address <= write_position;
    write_data <= {14'd0, total_im, 14'd0, total_re};
  end

  // Read sequence, natural bin k in cycle 254 + k
  logic read_active;
  logic [6:0] read_bin;
  logic read_enable;
  logic [6:0] read_address;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      if (read_start) begin
        read_active <= 1'b1;
      end else if (read_bin == 7'd127) begin
        read_active <= 1'b0;
      end
      read_enable <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_bin <= 7'd0;
    end else begin
      read_bin <= read_bin + 7'd1;
    end
    for (int i = 0; i < 7; i++) begin
      read_address[i] <= read_bin[6-i];
    end
  end

  mem_rf_128x64 u_reorder_a (
    .clk(clk),
    .wr_en(write_enable),
    .wr_addr(write_address),
    .wr_data(write_data),
    .wr_mask({64{1'b1}}),
    .rd_en(read_enable),
    .rd_addr(read_address),
    .rd_data(read_data)
  );

  // Transform input
  // The transform takes its inputs straight from flops, so one register serves both slots,
  // the sum scaled by 2^12 in inverse slots and the error frame scaled by 2^14 in forward
  // slots. The read data passes only this select before the register.
  always_ff @(posedge clk) begin
    if (xform_inverse) begin
      xform_re <= {{2{read_data[17]}}, read_data[17:0], 12'd0};
      xform_im <= {{2{read_data[49]}}, read_data[49:32], 12'd0};
    end else begin
      xform_re <= {{2{error_re[15]}}, error_re, 14'd0};
      xform_im <= {{2{error_im[15]}}, error_im, 14'd0};
    end
  end

endmodule
