// Delay-step tracking: pairs the request with its tuser mark and finds the ramp window's block
module sa_sched_step (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [15:0] sync_beat,
  input  logic        running,
  input  logic [9:0]  block_index,
  input  logic        ramp_valid,
  input  logic [7:0]  ramp_samples,
  input  logic        mark_valid,
  input  logic [15:0] mark_beat,
  input  logic        step_done,
  output logic        armed,
  output logic [9:0]  ramp_block,
  output logic        outstanding,
  output logic [7:0]  step_samples
);

  localparam logic [15:0] NOTICE = 16'd768;

  logic        requested;
  logic        arm_pending;
  logic [15:0] step_beat;
  logic [15:0] frame_base;

  // Request and mark pairing
  // The request reaches us through a register of the top and our port register, and a mark
  // through our port register alone, so a mark on the first beat after the handshake arrives
  // with ramp_valid. A mark before that is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested <= 1'b0;
      arm_pending <= 1'b0;
      frame_base <= 16'd0;
    end else begin
      if (restart) begin
        frame_base <= sync_beat;
      end

      if (ramp_valid && !requested && !armed) begin
        requested <= 1'b1;
      end

      if (mark_valid && !armed && (requested || ramp_valid)) begin
        arm_pending <= 1'b1;
      end else if (restart && armed && !step_done) begin
        arm_pending <= 1'b1;
      end else if (arm_pending) begin
        arm_pending <= 1'b0;
        requested <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ramp_valid && !requested && !armed) begin
      step_samples <= ramp_samples;
    end
    if (mark_valid && !armed) begin
      step_beat <= mark_beat + NOTICE;
    end
  end

  // Ramp window block
  // The first stepped beat lies in block beta of the current framing. The first frame wholly
  // after it is w = beta + 1 when the step starts the block and beta + 2 otherwise, and the
  // ramp window ends at w - 6. A step that is already too close, as after a re-framing, gets
  // the earliest window that the schedule can still run.
  // The step is measured from the current block, not from the framing's first beat, so the
  // 16-bit beat count may wrap any number of times during a long framing.
  logic [15:0]        block_base;
  logic signed [15:0] step_ahead;
  logic [9:0]         step_block;
  logic [9:0]         window_end;
  logic [9:0]         earliest;
  logic               too_late;

  assign block_base = frame_base + {block_index, 6'd0};
  assign step_ahead = signed'(step_beat - block_base);
  assign step_block = block_index + 10'(step_ahead >>> 6);
  assign window_end = step_block + ((step_ahead[5:0] == 6'd0) ? 10'd1 : 10'd2) - 10'd6;
  assign earliest = running ? block_index + 10'd6 : 10'd0;
  assign too_late = step_ahead < 16'sd0 || signed'(10'(window_end - earliest)) < 10'sd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (arm_pending) begin
      armed <= 1'b1;
    end else if (step_done) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_pending) begin
      ramp_block <= too_late ? earliest : window_end;
    end
  end

  assign outstanding = requested || arm_pending || armed;

  // A new request before the last step reached the weights breaks the one-step rule
  always_ff @(posedge clk) begin
    if (rst_n && ramp_valid) begin
      assert (!requested && !armed);
    end
  end

endmodule
