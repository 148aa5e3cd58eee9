// Error spectrum from the shared transform to the four partitions
module top_bcast (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic signed [22:0] xform_re,
  input  logic signed [22:0] xform_im,
  output logic [31:0] err_data_0,
  output logic [31:0] err_data_1,
  output logic [31:0] err_data_2,
  output logic [31:0] err_data_3,
  output logic err_valid_0,
  output logic err_valid_1,
  output logic err_valid_2,
  output logic err_valid_3
);

  function automatic logic [15:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      saturate = 16'h7FFF;
    end else if (value < -23'sd32767) begin
      saturate = 16'h8001;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Output positions 0 to 127 of the forward slot
  logic active;
  logic [6:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (position == 7'd127) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= 7'd0;
    end else begin
      position <= position + 7'd1;
    end
  end

  // Saturation
  logic [31:0] error_bin;
  logic error_valid;

  always_ff @(posedge clk) begin
    error_bin <= {saturate(xform_im), saturate(xform_re)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= active;
    end
  end

  // One register near each partition
  // The copies are kept apart, or synthesis would merge them into one.
  (* keep *) always_ff @(posedge clk) begin
    err_data_0 <= error_bin;
    if (!rst_n) begin
      err_valid_0 <= 1'b0;
    end else begin
      err_valid_0 <= error_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    err_data_1 <= error_bin;
    if (!rst_n) begin
      err_valid_1 <= 1'b0;
    end else begin
      err_valid_1 <= error_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    err_data_2 <= error_bin;
    if (!rst_n) begin
      err_valid_2 <= 1'b0;
    end else begin
      err_valid_2 <= error_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    err_data_3 <= error_bin;
    if (!rst_n) begin
      err_valid_3 <= 1'b0;
    end else begin
      err_valid_3 <= error_valid;
    end
  end

endmodule
