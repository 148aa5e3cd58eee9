// fakeregfile_32x46 register file, one write and one read port on one clock
module mem_rf_32x46 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data,
  input  logic [45:0] wr_mask,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data
);

  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .waddr_in  (wr_addr),
    .raddr_in  (rd_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rdata_out (rd_data)
  );

endmodule
