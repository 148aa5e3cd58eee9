// Two-flop reset synchronizer, output is a synchronous active-low reset
module cell_reset_sync (
  input  logic clk,
  input  logic raw_n,
  output logic sync_n
);

  logic sync_stage1_n;

  // raw_n is asynchronous. Both flops are plain synchronous flops because
  // the ASAP7 scan flops have no asynchronous reset, so the reset asserts
  // and releases two clock edges after raw_n changes.
  always_ff @(posedge clk) begin
    sync_stage1_n <= raw_n;
    sync_n        <= sync_stage1_n;
  end

endmodule
