// Unit testbench of top_delay against cycle vectors from the bit-exact model
`timescale 1ns / 1ps
module top_delay_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int RESET_CYCLES = 4;

  logic core_clk = 1'b0;
  logic rst_n;
  logic [23:0] slope_data [4];
  logic [3:0] slope_valid;
  logic [3:0] slope_settled;
  logic cfg_delay_enable;
  logic [7:0] cfg_threshold;
  logic dly_valid;
  logic [1:0] dly_index;
  logic [7:0] dly_samples;
  logic dly_ready;
  logic [3:0] ramp_valid;
  logic [7:0] ramp_samples;
  logic st_step_pending;
  logic ev_delay_step;

  top_delay dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .slope_data_0    (slope_data[0]),
    .slope_data_1    (slope_data[1]),
    .slope_data_2    (slope_data[2]),
    .slope_data_3    (slope_data[3]),
    .slope_valid_0   (slope_valid[0]),
    .slope_valid_1   (slope_valid[1]),
    .slope_valid_2   (slope_valid[2]),
    .slope_valid_3   (slope_valid[3]),
    .slope_settled_0 (slope_settled[0]),
    .slope_settled_1 (slope_settled[1]),
    .slope_settled_2 (slope_settled[2]),
    .slope_settled_3 (slope_settled[3]),
    .cfg_delay_enable(cfg_delay_enable),
    .cfg_threshold   (cfg_threshold),
    .dly_valid       (dly_valid),
    .dly_index       (dly_index),
    .dly_samples     (dly_samples),
    .dly_ready       (dly_ready),
    .ramp_valid_0    (ramp_valid[0]),
    .ramp_valid_1    (ramp_valid[1]),
    .ramp_valid_2    (ramp_valid[2]),
    .ramp_valid_3    (ramp_valid[3]),
    .ramp_samples    (ramp_samples),
    .st_step_pending (st_step_pending),
    .ev_delay_step   (ev_delay_step)
  );

  always #0.5 core_clk = ~core_clk;

  logic [127:0] stimulus [MAX_CYCLES];
  logic [16:0] expected [MAX_CYCLES];

  task automatic apply(input logic [127:0] word);
    rst_n = word[114];
    dly_ready = word[113];
    cfg_delay_enable = word[112];
    cfg_threshold = word[111:104];
    slope_valid = word[103:100];
    slope_settled = word[99:96];
    for (int k = 0; k < 4; k++) begin
      slope_data[k] = word[24 * k +: 24];
    end
  endtask

  initial begin
    string stimulus_file;
    string expected_file;
    int cycles;
    int requests;
    int steps;
    int errors;
    int seen_requests;
    int seen_steps;
    int seen_ramps;
    logic previous_valid;
    logic [16:0] want;
    logic want_valid;
    logic [1:0] want_index;
    logic [7:0] want_samples;
    logic [3:0] want_ramp;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("requests=%d", requests)
        || !$value$plusargs("steps=%d", steps)) begin
      $fatal(1, "usage: +stimulus=FILE +expected=FILE +cycles=N +requests=N +steps=N");
    end
    if (cycles < 1000 || cycles > MAX_CYCLES || requests < 20 || steps < 20) begin
      $fatal(1, "vector set too small or too large: %0d cycles, %0d requests", cycles, requests);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);

    // Reset, then cycle n of the vectors is the n-th cycle after the release
    apply(stimulus[0]);
    rst_n = 1'b0;
    dly_ready = 1'b0;
    slope_valid = 4'd0;
    repeat (RESET_CYCLES) @(posedge core_clk);

    errors = 0;
    seen_requests = 0;
    seen_steps = 0;
    seen_ramps = 0;
    previous_valid = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      #0.25;
      apply(stimulus[n]);
      #0.25;
      want = expected[n];
      want_valid = want[16];
      want_index = want[15:14];
      want_samples = want[13:6];
      want_ramp = want[5:2];
      if (dly_valid !== want_valid || (want_valid && (dly_index !== want_index || dly_samples !== want_samples))
          || ramp_valid !== want_ramp || (want_ramp != 0 && ramp_samples !== want_samples)
          || ev_delay_step !== want[1] || st_step_pending !== want[0]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: dly %b %0d %0d ramp %b %0d step %b pending %b, want dly %b %0d %0d ramp %b step %b pending %b",
                   n, dly_valid, dly_index, $signed(dly_samples), ramp_valid, $signed(ramp_samples), ev_delay_step,
                   st_step_pending, want_valid, want_index, $signed(want_samples), want_ramp, want[1], want[0]);
        end
      end
      if (dly_valid === 1'b1 && !previous_valid) begin
        seen_requests++;
      end
      if (ev_delay_step === 1'b1) begin
        seen_steps++;
      end
      seen_ramps += $countones(ramp_valid);
      previous_valid = dly_valid === 1'b1;
      @(posedge core_clk);
    end

    $display("top_delay: %0d cycles, %0d requests, %0d steps, %0d ramp commands, %0d mismatching cycles",
             cycles, seen_requests, seen_steps, seen_ramps, errors);
    if (errors != 0 || seen_requests != requests || seen_steps != steps || seen_ramps != steps) begin
      $display("FAIL");
      $fatal(1, "top_delay differs from the model");
    end
    $display("PASS");
    $finish;
  end

endmodule
