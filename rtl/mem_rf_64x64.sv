// fakeregfile_64x64 register file, one write and one read port on one clock
module mem_rf_64x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  fakeregfile_64x64 u_macro (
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
