// AXI4-Lite slave rules, checked on every ctl_clk edge
module dbf_axil_monitor
  import dbf_tb_pkg::*;
(
  input logic        clk,
  input int          cycle,
  input logic        enable,
  input logic        quiet,
  input logic        awvalid,
  input logic        awready,
  input logic        wvalid,
  input logic        wready,
  input logic [1:0]  bresp,
  input logic        bvalid,
  input logic        bready,
  input logic        arvalid,
  input logic        arready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        rvalid,
  input logic        rready
);

  logic write_taken = 1'b0;
  logic read_taken = 1'b0;
  logic write_waiting = 1'b0;
  logic read_waiting = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [1:0] held_rresp = '0;
  logic [31:0] held_rdata = '0;

  always @(posedge clk) begin
    if (enable) begin

      // Handshakes
      if (awready != wready) begin
        fail($sformatf("cycle %0d: awready %0d and wready %0d differ", cycle, awready, wready));
      end
      if (awready && !(awvalid && wvalid)) begin
        fail($sformatf("cycle %0d: write taken with awvalid %0d and wvalid %0d", cycle, awvalid, wvalid));
      end
      if (arready && !arvalid) begin
        fail($sformatf("cycle %0d: arready without arvalid", cycle));
      end
      if (quiet && (awready || wready || arready)) begin
        fail($sformatf("cycle %0d: AXI4-Lite shows ready while a reset stalls it", cycle));
      end
      if (awready && bvalid) begin
        fail($sformatf("cycle %0d: a write was taken while bvalid was high", cycle));
      end
      if (arready && rvalid) begin
        fail($sformatf("cycle %0d: a read was taken while its response was waiting", cycle));
      end

      // Responses
      if (!quiet) begin
        if (write_taken && !bvalid) begin
          fail($sformatf("cycle %0d: no bvalid in the cycle after the write was taken", cycle));
        end
        if (read_taken && !rvalid) begin
          fail($sformatf("cycle %0d: no rvalid in the cycle after the read was taken", cycle));
        end
        if (write_waiting && (!bvalid || bresp != held_bresp)) begin
          fail($sformatf("cycle %0d: bvalid or bresp changed before bready", cycle));
        end
        if (read_waiting && (!rvalid || rresp != held_rresp || rdata != held_rdata)) begin
          fail($sformatf("cycle %0d: rvalid, rdata or rresp changed before rready", cycle));
        end
      end
    end

    write_taken <= awready && awvalid && wvalid && !quiet;
    read_taken <= arready && arvalid && !quiet;
    write_waiting <= bvalid && !bready && !quiet;
    read_waiting <= rvalid && !rready && !quiet;
    held_bresp <= bresp;
    held_rresp <= rresp;
    held_rdata <= rdata;
  end

endmodule
