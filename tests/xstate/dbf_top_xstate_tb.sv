// Four-state run of dbf_top: no control output may be X or Z once both resets have ended
`timescale 1ns / 1fs

module dbf_top_xstate_tb;

  localparam real CORE_HALF = 0.4464;
  localparam int SUBARRAYS = 4;

  int reset_cycles = 16;
  int run_cycles = 2500;

  // Clocks, ctl_clk rising on every second core_clk rising edge
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  int cycle = 0;

  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      ctl_clk = !ctl_clk;
      cycle = cycle + 1;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  // Ports
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic [10:0] scan_out;
  logic [23:0] tdata [SUBARRAYS];
  logic [SUBARRAYS-1:0] tvalid = '0;
  logic [SUBARRAYS-1:0] tready;
  logic [31:0] m_axis_beam_tdata;
  logic m_axis_beam_tvalid;
  logic m_axis_beam_tlast;
  logic m_axis_beam_tready = 1'b0;
  logic dly_valid;
  logic [1:0] dly_index;
  logic [7:0] dly_samples;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;

  initial begin
    for (int k = 0; k < SUBARRAYS; k++) begin
      tdata[k] = '0;
    end
  end

  dbf_top dut (
    .core_clk           (core_clk),
    .ctl_clk            (ctl_clk),
    .core_rst_n         (core_rst_n),
    .ctl_rst_n          (ctl_rst_n),
    .scan_en            (1'b0),
    .scan_in            (11'd0),
    .scan_out           (scan_out),
    .s_axis_sa0_tdata   (tdata[0]),
    .s_axis_sa0_tvalid  (tvalid[0]),
    .s_axis_sa0_tuser   (1'b0),
    .s_axis_sa0_tready  (tready[0]),
    .s_axis_sa1_tdata   (tdata[1]),
    .s_axis_sa1_tvalid  (tvalid[1]),
    .s_axis_sa1_tuser   (1'b0),
    .s_axis_sa1_tready  (tready[1]),
    .s_axis_sa2_tdata   (tdata[2]),
    .s_axis_sa2_tvalid  (tvalid[2]),
    .s_axis_sa2_tuser   (1'b0),
    .s_axis_sa2_tready  (tready[2]),
    .s_axis_sa3_tdata   (tdata[3]),
    .s_axis_sa3_tvalid  (tvalid[3]),
    .s_axis_sa3_tuser   (1'b0),
    .s_axis_sa3_tready  (tready[3]),
    .m_axis_beam_tdata  (m_axis_beam_tdata),
    .m_axis_beam_tvalid (m_axis_beam_tvalid),
    .m_axis_beam_tlast  (m_axis_beam_tlast),
    .m_axis_beam_tready (m_axis_beam_tready),
    .dly_valid          (dly_valid),
    .dly_index          (dly_index),
    .dly_samples        (dly_samples),
    .dly_ready          (1'b1),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid)
  );

  // Control outputs
  // Data buses that a valid qualifies (beam tdata, dly_index, dly_samples, rdata) are left
  // out, and so is scan_out, which shows flop contents while scan_en is low.
  localparam int CONTROLS = 16;

  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS] = '{
    "s_axis_sa0_tready", "s_axis_sa1_tready", "s_axis_sa2_tready", "s_axis_sa3_tready",
    "m_axis_beam_tvalid", "m_axis_beam_tlast", "dly_valid",
    "s_axil_awready", "s_axil_wready", "s_axil_bresp[1]", "s_axil_bresp[0]", "s_axil_bvalid",
    "s_axil_arready", "s_axil_rresp[1]", "s_axil_rresp[0]", "s_axil_rvalid"
  };

  assign controls = {tready[0], tready[1], tready[2], tready[3],
                     m_axis_beam_tvalid, m_axis_beam_tlast, dly_valid,
                     s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                     s_axil_arready, s_axil_rresp, s_axil_rvalid};

  logic checking = 1'b0;
  int sampled = 0;
  int unknown = 0;
  int beam_beats = 0;
  int write_responses = 0;
  int read_responses = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      sampled = sampled + 1;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[CONTROLS-1-i] !== 1'b0 && controls[CONTROLS-1-i] !== 1'b1) begin
          unknown = unknown + 1;
          $display("XSTATE: cycle %0d after reset, %s is %b", sampled, control_names[i], controls[CONTROLS-1-i]);
        end
      end
      if (unknown > 0) begin
        $display("XSTATE FAIL: %0d unknown control outputs in cycle %0d after reset (limit 0)", unknown, sampled);
        $fatal(1);
      end
    end
  end

  // Transfers, counted on the edge that takes them
  logic [SUBARRAYS-1:0] taken = '0;

  always @(posedge core_clk) begin
    taken <= tvalid & tready;
    if (checking && m_axis_beam_tvalid === 1'b1 && m_axis_beam_tready === 1'b1) begin
      beam_beats = beam_beats + 1;
    end
    if (checking && ctl_clk && s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
      write_responses = write_responses + 1;
    end
    if (checking && ctl_clk && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
      read_responses = read_responses + 1;
    end
  end

  // Sample streams
  // Every stream offers a beat on every fourth cycle, which keeps the partitions framing.
  logic streaming = 1'b0;

  always @(negedge core_clk) begin
    for (int k = 0; k < SUBARRAYS; k++) begin
      if (taken[k] === 1'b1) begin
        tvalid[k] = 1'b0;
      end
    end
    if (streaming && cycle % 4 == 0) begin
      for (int k = 0; k < SUBARRAYS; k++) begin
        tdata[k] = $urandom;
        tvalid[k] = 1'b1;
      end
    end
    m_axis_beam_tready = streaming && (cycle % 7 != 3);
  end

  // AXI4-Lite
  // We drive on the falling edge of core_clk before each ctl_clk rise. A transfer completes on
  // the rise after the tick that sees ready or valid high, so the signals drop a tick later.
  task automatic ctl_tick();
    do begin
      @(negedge core_clk);
    end while (cycle % 2 != 0);
  endtask

  task automatic axil_write(input logic [7:0] addr, input logic [31:0] data);
    ctl_tick();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      ctl_tick();
    end while (s_axil_awready !== 1'b1);
    ctl_tick();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    while (s_axil_bvalid !== 1'b1) begin
      ctl_tick();
    end
    ctl_tick();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] addr);
    ctl_tick();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    do begin
      ctl_tick();
    end while (s_axil_arready !== 1'b1);
    ctl_tick();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (s_axil_rvalid !== 1'b1) begin
      ctl_tick();
    end
    ctl_tick();
    s_axil_rready = 1'b0;
  endtask

  // Resets at their minimum length, then traffic and register accesses
  initial begin
    if ($value$plusargs("run_cycles=%d", run_cycles)) begin
      $display("XSTATE: checking %0d cycles", run_cycles);
    end
    if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
      $display("XSTATE: resets held for %0d core_clk cycles", reset_cycles);
    end
    if (reset_cycles == 0) begin
      core_rst_n = 1'b1;
      ctl_rst_n = 1'b1;
    end
    repeat (reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    checking = 1'b1;
    streaming = 1'b1;

    fork
      begin
        axil_write(8'h18, 32'h1000);
        axil_write(8'h04, 32'h100);
        forever begin
          axil_read(8'h08);
          axil_read(8'h40);
          axil_write(8'h0C, 32'h0200);
          repeat (64) @(negedge core_clk);
        end
      end
      begin
        while (sampled < run_cycles) begin
          @(negedge core_clk);
        end
      end
    join_any

    $display("XSTATE: %0d beam beats, %0d write and %0d read responses in %0d cycles", beam_beats,
             write_responses, read_responses, sampled);
    if (beam_beats == 0 || write_responses == 0 || read_responses == 0) begin
      $display("XSTATE FAIL: the run did not reach the beam and both AXI4-Lite responses");
      $fatal(1);
    end
    $display("XSTATE PASS: 0 unknown control output samples in %0d cycles after reset (limit 0)", sampled);
    $finish;
  end

endmodule
