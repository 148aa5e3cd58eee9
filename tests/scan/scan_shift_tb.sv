// Shifts a random pattern through both scan chains of the stitched partition netlist at 100 MHz
module scan_shift_tb;

  localparam time PERIOD = 10ns;

  logic        core_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;

  dbf_subarray dut (
    .core_clk(core_clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(24'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tready(),
    .frm_ready(),
    .frm_start(1'b0),
    .frm_restart(1'b0),
    .sync_beat(16'd0),
    .beat_count(),
    .spec_data(),
    .spec_valid(),
    .err_data(32'd0),
    .err_valid(1'b0),
    .slope_data(),
    .slope_valid(),
    .slope_settled(),
    .ramp_valid(1'b0),
    .ramp_samples(8'd0),
    .cfg_adapt(1'b0),
    .cfg_mu_shift(4'd0),
    .cfg_init_gain(16'd0),
    .cfg_load(1'b0),
    .stat_overflow()
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  int lengths [2];
  int cycles;
  int checked [2];
  int errors;
  bit sent [2][$];

  // SDFH drives only QN, so a bit comes out inverted once for each flop.
  function automatic bit expected_out(int chain, int edge_index);
    return sent[chain][edge_index - lengths[chain] + 1] ^ lengths[chain][0];
  endfunction

  initial begin
    if (!$value$plusargs("chain0=%d", lengths[0]) || !$value$plusargs("chain1=%d", lengths[1])) begin
      $display("BENCH FAIL: +chain0 and +chain1 give the chain lengths");
      $finish;
    end
    cycles = 2 * (lengths[0] > lengths[1] ? lengths[0] : lengths[1]) + 64;
    errors = 0;

    for (int t = 0; t < cycles; t++) begin
      // Drive in the middle of the low phase, sample just before the next edge
      @(negedge core_clk);
      for (int c = 0; c < 2; c++) begin
        if (t > 0 && t - 1 >= lengths[c] - 1) begin
          if (scan_out[c] !== expected_out(c, t - 1)) begin
            if (errors < 10) begin
              $display("chain %0d, edge %0d: scan_out %b, expected %b", c, t - 1, scan_out[c], expected_out(c, t - 1));
            end
            errors++;
          end
          checked[c]++;
        end
        scan_in[c] = 1'($urandom);
        sent[c].push_back(scan_in[c]);
      end
    end

    for (int c = 0; c < 2; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked at scan_out", c, lengths[c], checked[c]);
    end
    if (errors == 0 && checked[0] > lengths[0] && checked[1] > lengths[1]) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
