// Saturating 16-bit event counter with a clear that keeps an event of the same cycle
module top_csr_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic increment,
  output logic [15:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= 16'(increment);
    end else if (increment && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
