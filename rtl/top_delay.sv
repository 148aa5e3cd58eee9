// Outer delay loop. We take each set of phase-slope reports from the four partitions, turn
// every settled slope into a delay with one shared CORDIC, subarray 0 to 3 in turn, and after
// the last one offer the first qualifying step on the delay port. When the front end accepts,
// the partition gets the matching ramp command and its reports are ignored until it shows a
// settled window that started at least 16 cycles after the handshake.
module top_delay (
  input  logic core_clk,
  input  logic rst_n,

  input  logic [23:0] slope_data_0,
  input  logic [23:0] slope_data_1,
  input  logic [23:0] slope_data_2,
  input  logic [23:0] slope_data_3,
  input  logic slope_valid_0,
  input  logic slope_valid_1,
  input  logic slope_valid_2,
  input  logic slope_valid_3,
  input  logic slope_settled_0,
  input  logic slope_settled_1,
  input  logic slope_settled_2,
  input  logic slope_settled_3,

  input  logic cfg_delay_enable,
  input  logic [7:0] cfg_threshold,

  output logic dly_valid,
  output logic [1:0] dly_index,
  output logic [7:0] dly_samples,
  input  logic dly_ready,

  output logic ramp_valid_0,
  output logic ramp_valid_1,
  output logic ramp_valid_2,
  output logic ramp_valid_3,
  output logic [7:0] ramp_samples,

  output logic st_step_pending,
  output logic ev_delay_step
);

  localparam logic [4:0] SETTLE_CYCLES = 5'd16;

  logic [23:0] slope_data [4];
  logic [3:0] slope_valid;
  logic [3:0] slope_settled;

  assign slope_data[0] = slope_data_0;
  assign slope_data[1] = slope_data_1;
  assign slope_data[2] = slope_data_2;
  assign slope_data[3] = slope_data_3;
  assign slope_valid = {slope_valid_3, slope_valid_2, slope_valid_1, slope_valid_0};
  assign slope_settled = {slope_settled_3, slope_settled_2, slope_settled_1, slope_settled_0};

  // Handshake and settle guard
  logic handshake;
  logic [3:0] awaiting;
  logic [4:0] settle_count;
  logic [1:0] last_index;

  assign handshake = dly_valid && dly_ready;

  // The count starts at 1 in the cycle after the handshake, so it reads 16 in the 16th cycle.
  // Only the last step's subarray can be inside the guard, because report sets are a window apart.
  always_ff @(posedge core_clk) begin
    if (handshake) begin
      settle_count <= 5'd1;
      last_index <= dly_index;
    end else if (settle_count != SETTLE_CYCLES) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // Report capture
  logic first_beat;
  logic second_beat;
  logic [3:0] on_port;
  logic [3:0] guard_passed;
  logic [3:0] take_report;
  logic [23:0] slope_re [4];
  logic [23:0] slope_im [4];
  logic [3:0] selected;

  assign first_beat = |slope_valid && !second_beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      on_port[k] = dly_valid && dly_index == 2'(k);
      guard_passed[k] = settle_count == SETTLE_CYCLES || last_index != 2'(k);
      take_report[k] = slope_valid[k] && slope_settled[k] && !on_port[k] && (!awaiting[k] || guard_passed[k]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else begin
      second_beat <= first_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (first_beat) begin
        slope_re[k] <= slope_data[k];
        selected[k] <= take_report[k];
      end
      if (second_beat) begin
        slope_im[k] <= slope_data[k];
      end
    end
  end

  // Awaiting settle
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        awaiting[k] <= 1'b0;
      end else if (handshake && dly_index == 2'(k)) begin
        awaiting[k] <= 1'b1;
      end else if (first_beat && take_report[k]) begin
        awaiting[k] <= 1'b0;
      end
    end
  end

  // Angle of each subarray in turn
  logic launch;
  logic advance;
  logic [1:0] slot;
  logic cordic_done;
  logic [15:0] cordic_angle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
      advance <= 1'b0;
    end else begin
      launch <= second_beat;
      advance <= cordic_done && slot != 2'd3;
    end
  end

  always_ff @(posedge core_clk) begin
    if (second_beat) begin
      slot <= 2'd0;
    end else if (cordic_done && slot != 2'd3) begin
      slot <= slot + 2'd1;
    end
  end

  top_delay_cordic u_cordic (
    .clk    (core_clk),
    .rst_n  (rst_n),
    .start  (launch || advance),
    .in_re  (slope_re[slot]),
    .in_im  (slope_im[slot]),
    .done   (cordic_done),
    .angle  (cordic_angle)
  );

  // Delay in sixteenths of a sample
  // The initial single tap at tap 32 gives a slope of -pi/2, so we measure from there.
  logic signed [15:0] relative_angle;
  logic signed [16:0] rounded_angle;
  logic tau_valid;
  logic [1:0] tau_slot;
  logic tau_selected;
  logic signed [11:0] tau16;

  assign relative_angle = cordic_angle + 16'sd16384;
  assign rounded_angle = 17'sd16 - 17'(relative_angle);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tau_valid <= 1'b0;
    end else begin
      tau_valid <= cordic_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cordic_done) begin
      tau16 <= rounded_angle[16:5];
      tau_slot <= slot;
      tau_selected <= selected[slot];
    end
  end

  // Step test
  logic signed [12:0] rounded_tau;
  logic signed [12:0] above_threshold;
  logic signed [12:0] below_threshold;
  logic step_nonzero;
  logic qualifies;

  assign rounded_tau = 13'(tau16) + 13'sd8;
  assign above_threshold = 13'(tau16) - 13'(cfg_threshold);
  assign below_threshold = 13'(tau16) + 13'(cfg_threshold);

  // d = 0 exactly when tau16 lies in -8 to 7, that is when bits 11 to 3 are all equal
  assign step_nonzero = tau16[11:3] != 9'h000 && tau16[11:3] != 9'h1FF;
  assign qualifies = tau_selected && step_nonzero && (!above_threshold[12] || below_threshold <= 13'sd0);

  // First qualifying subarray of the set
  logic candidate_valid;
  logic [1:0] candidate_index;
  logic [7:0] candidate_samples;
  logic decide;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      decide <= 1'b0;
    end else begin
      decide <= tau_valid && tau_slot == 2'd3;
      if (decide) begin
        candidate_valid <= 1'b0;
      end else if (tau_valid && qualifies) begin
        candidate_valid <= 1'b1;
      end
    end
  end

  // d lies within -64 to 64, so it needs no saturation to 8 bits
  always_ff @(posedge core_clk) begin
    if (tau_valid && qualifies && !candidate_valid) begin
      candidate_index <= tau_slot;
      candidate_samples <= rounded_tau[11:4];
    end
  end

  // Delay port
  logic request;

  assign request = decide && candidate_valid && cfg_delay_enable && !dly_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dly_valid <= 1'b0;
    end else if (request) begin
      dly_valid <= 1'b1;
    end else if (dly_ready) begin
      dly_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request) begin
      dly_index <= candidate_index;
      dly_samples <= candidate_samples;
    end
  end

  // Ramp command
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ramp_valid_0 <= 1'b0;
      ramp_valid_1 <= 1'b0;
      ramp_valid_2 <= 1'b0;
      ramp_valid_3 <= 1'b0;
      ev_delay_step <= 1'b0;
    end else begin
      ramp_valid_0 <= handshake && dly_index == 2'd0;
      ramp_valid_1 <= handshake && dly_index == 2'd1;
      ramp_valid_2 <= handshake && dly_index == 2'd2;
      ramp_valid_3 <= handshake && dly_index == 2'd3;
      ev_delay_step <= handshake;
    end
  end

  // The step stays in dly_samples until the next request, which comes long after the ramp
  assign ramp_samples = dly_samples;

  assign st_step_pending = dly_valid || |awaiting;

endmodule
