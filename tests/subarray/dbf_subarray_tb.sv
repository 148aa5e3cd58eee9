// Bench of the subarray partition at its ports
`timescale 1ns / 1ps

module dbf_subarray_tb;

  localparam int GAIN = 4096;
  localparam int STEP = 2;
  localparam int WATCHDOG = 60000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  scan_out;
  logic [23:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tready;
  logic        frm_ready;
  logic        frm_start = 1'b0;
  logic        frm_restart = 1'b0;
  logic [15:0] sync_beat = '0;
  logic [15:0] beat_count;
  logic [31:0] spec_data;
  logic        spec_valid;
  logic [31:0] err_data = '0;
  logic        err_valid = 1'b0;
  logic [23:0] slope_data;
  logic        slope_valid;
  logic        slope_settled;
  logic        ramp_valid = 1'b0;
  logic [7:0]  ramp_samples = '0;
  logic        cfg_adapt = 1'b0;
  logic [3:0]  cfg_mu_shift = 4'd3;
  logic [15:0] cfg_init_gain = 16'(GAIN);
  logic        cfg_load = 1'b0;
  logic        stat_overflow;

  dbf_subarray dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .frm_ready(frm_ready),
    .frm_start(frm_start),
    .frm_restart(frm_restart),
    .sync_beat(sync_beat),
    .beat_count(beat_count),
    .spec_data(spec_data),
    .spec_valid(spec_valid),
    .err_data(err_data),
    .err_valid(err_valid),
    .slope_data(slope_data),
    .slope_valid(slope_valid),
    .slope_settled(slope_settled),
    .ramp_valid(ramp_valid),
    .ramp_samples(ramp_samples),
    .cfg_adapt(cfg_adapt),
    .cfg_mu_shift(cfg_mu_shift),
    .cfg_init_gain(cfg_init_gain),
    .cfg_load(cfg_load),
    .stat_overflow(stat_overflow)
  );

  always #0.5 clk = !clk;

  // Cycle k lies between rising edges k and k+1. Inputs change at the falling edge of their
  // cycle and outputs are read there, so a frm_start driven in cycle X makes X + 1 cycle 0.
  int now = 0;
  int errors = 0;

  // Frames started by the top model, the last twelve
  int frame_cycle[$];
  int frame_index[$];

  // With +dump the bench also logs what check_model.py needs
  logic dump = 1'b0;
  int   mu_value;

  // +frozen runs with adaptation off throughout, +init_gain sets INIT_GAIN, and
  // +step_cancelled adds a delay step whose ramp window a load cancels before a re-framing
  logic frozen = 1'b0;
  logic step_cancelled = 1'b0;
  int   gain_value;

  initial begin
    dump = $test$plusargs("dump");
    frozen = $test$plusargs("frozen");
    step_cancelled = $test$plusargs("step_cancelled");
    if ($value$plusargs("init_gain=%d", gain_value)) begin
      cfg_init_gain = 16'(gain_value);
    end
    if ($value$plusargs("mu=%d", mu_value)) begin
      cfg_mu_shift = 4'(mu_value);
    end
    if (dump) begin
      $display("MU %0d", cfg_mu_shift);
    end
  end

  always @(posedge clk) begin
    now <= now + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", now, message);
  endtask

  // Test phases
  typedef enum int {
    START,
    STEADY,
    RAMP,
    BURST,
    ERROR,
    LOAD,
    STALL,
    RECOVER,
    DONE
  } phase_t;

  phase_t phase = START;

  // Source
  int   beat = 0;
  int   stalls = 0;
  int   mark_at = -1;
  logic last_ready = 1'b0;
  int   source_time = 0;
  logic burst = 1'b0;

  function automatic logic [23:0] sample(input int index);
    int i_value;
    int q_value;
    i_value = ((index * 37) % 401) - 200;
    q_value = ((index * 53) % 331) - 165;
    return {12'(q_value), 12'(i_value)};
  endfunction

  logic burst_request = 1'b0;
  int   burst_offset = 0;
  logic flood = 1'b0;
  logic flood_now = 1'b0;
  int   flood_beats = 0;
  int   flood_stalls = 0;
  int   flood_debt = 0;
  logic regular;

  // With +flood the source also sends 40 beats back to back, faster than the write buffer
  // is sized for, as the late products of a window take the write port, so that ready must
  // fall. The hierarchical read of the port schedule only times the flood.
  initial begin
    void'($value$plusargs("burst_offset=%d", burst_offset));
    flood = $test$plusargs("flood");
  end

  always @(negedge clk) begin
    if (s_axis_tvalid && last_ready) begin
      beat++;
      s_axis_tvalid = 1'b0;
    end
    if (rst_n) begin
      source_time++;
    end
    if (source_time % 256 == 0) begin
      burst = burst_request;
    end
    if (flood && burst && flood_beats == 0 && dut.sched_write_late) begin
      flood_now = 1'b1;
    end
    if (flood_beats == 40 && !s_axis_tvalid) begin
      flood_now = 1'b0;
    end
    // 64 beats every 256 cycles, spread evenly or in bursts at the full rate of one beat every
    // two cycles. A flood's beats are taken from the slots that follow, so that the source
    // keeps its pace.
    regular = burst ? ((source_time + burst_offset) % 256 < 128 && source_time % 2 == 0) : (source_time % 4 == 0);
    if (!s_axis_tvalid && rst_n && flood_now && flood_beats < 40) begin
      flood_beats++;
      flood_debt++;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = sample(beat);
      s_axis_tuser = 1'b0;
    end else if (regular && flood_debt > 0) begin
      flood_debt--;
    end else if (!s_axis_tvalid && rst_n && regular) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = sample(beat);
      s_axis_tuser = beat == mark_at;
    end
    if (s_axis_tvalid && !s_axis_tready && rst_n && now > 40) begin
      if (flood_now) begin
        flood_stalls++;
      end else begin
        stalls++;
      end
    end
    last_ready = s_axis_tready;
  end

  // Top model: frames every 256 cycles while the partition is ready, re-framing otherwise
  int   next_frame = -1;
  int   frames = 0;
  int   restarts = 0;
  int   overflows = 0;
  int   hold_until = 0;
  int   restart_at = -1;
  logic lost = 1'b0;
  int   quiet_until = 0;
  int   started_cycle[$];
  int   grid_origin = -1;
  int   last_start = -1;

  always @(negedge clk) begin
    frm_start = 1'b0;
    frm_restart = 1'b0;
    if (stat_overflow) begin
      overflows++;
      lost = 1'b1;
    end
    if (rst_n && now > 20) begin
      if (lost) begin
        if (restart_at < 0) begin
          restart_at = now + 4;
        end else if (now == restart_at) begin
          frm_restart = 1'b1;
          sync_beat = beat_count + 16'd64;
          restarts++;
          next_frame = -1;
          lost = 1'b0;
          restart_at = -1;
          quiet_until = now + 8;
          frame_cycle.delete();
          frame_index.delete();
        end
      end else if (next_frame < 0) begin
        // frm_ready shows a re-framing two cycles after frm_restart. The first frame waits
        // longer than the top's 32 cycles, so that the bursts, which end a block up to 128
        // cycles late, keep the lock. The transforms keep the 128-cycle grid of that frame
        // and ignore a start off it, so a re-lock waits 32 cycles and then for the grid, at
        // least 512 cycles after the last start, as the top does.
        if (frm_ready && now >= hold_until && now >= quiet_until) begin
          if (grid_origin < 0) begin
            next_frame = now + 32 + 128;
          end else begin
            next_frame = now + 32;
            if (next_frame < last_start + 512) begin
              next_frame = last_start + 512;
            end
            next_frame = next_frame + (128 - (next_frame - grid_origin) % 128) % 128;
          end
        end
      end else if (now == next_frame - 1) begin
        if (!frm_ready) begin
          lost = 1'b1;
        end
      end else if (now == next_frame) begin
        frm_start = 1'b1;
        if (grid_origin < 0) begin
          grid_origin = now;
        end
        last_start = now;
        frame_cycle.push_back(now);
        frame_index.push_back(frames);
        started_cycle.push_back(now);
        if (started_cycle.size() > 12) begin
          void'(started_cycle.pop_front());
        end
        frames++;
        if (frame_cycle.size() > 12) begin
          void'(frame_cycle.pop_front());
          void'(frame_index.pop_front());
        end
        next_frame = now + 256;
      end
    end
  end

  // Error bins at t = 780 + p, zero except in the error phase
  always @(negedge clk) begin
    err_valid = 1'b0;
    err_data = '0;
    foreach (frame_cycle[f]) begin
      if (now - (frame_cycle[f] + 1) >= 780 && now - (frame_cycle[f] + 1) < 908) begin
        err_valid = 1'b1;
        if (phase == ERROR) begin
          err_data = {16'(((now * 7) % 601) - 300), 16'(((now * 11) % 677) - 338)};
        end
        if (dump) begin
          $display("ERR %0d %0d %h", frame_index[f], now - (frame_cycle[f] + 1) - 780, err_data);
        end
      end
    end
  end

  // Spectrum window: spec_valid exactly at t = 146 to 273 of every started frame, also of
  // frames started before a re-framing, which run to the end
  always @(negedge clk) begin
    logic expected;
    expected = 1'b0;
    foreach (started_cycle[f]) begin
      if (now - (started_cycle[f] + 1) >= 146 && now - (started_cycle[f] + 1) < 274) begin
        expected = 1'b1;
      end
    end
    if (rst_n && now > 10 && now >= quiet_until && spec_valid !== expected) begin
      fail($sformatf("spec_valid %b, expected %b", spec_valid, expected));
    end
  end

  // Slope beats: two in a row at t = 2200 and 2201 of a window's last frame
  int          slopes = 0;
  logic        slope_pending = 1'b0;
  int          slope_frame;
  logic [23:0] slope_real;
  logic        slope_first_settled;
  int          slope_log_frame[$];
  phase_t      slope_log_phase[$];
  real         slope_angle[$];
  real         slope_magnitude[$];
  int          slope_was_settled[$];
  int          slope_start[$];
  int          slope_start_cycle;

  always @(negedge clk) begin
    if (slope_valid && !slope_pending) begin
      slope_pending = 1'b1;
      slope_frame = -1;
      slope_start_cycle = -1;
      foreach (frame_cycle[f]) begin
        if (now - (frame_cycle[f] + 1) == 2200) begin
          slope_frame = frame_index[f];
          if (f >= 3) begin
            slope_start_cycle = frame_cycle[f - 3];
          end
        end
      end
      if (slope_frame < 0) begin
        fail("slope_valid not at t = 2200 of any frame");
      end
      slope_real = slope_data;
      slope_first_settled = slope_settled;
    end else if (slope_valid) begin
      real re;
      real im;
      slope_pending = 1'b0;
      re = real'($signed(slope_real));
      im = real'($signed(slope_data));
      if (slope_settled !== slope_first_settled) begin
        fail("slope_settled changed between the two beats");
      end
      slope_log_frame.push_back(slope_frame);
      slope_log_phase.push_back(phase);
      slope_angle.push_back($atan2(im, re) * 180.0 / 3.14159265358979);
      slope_magnitude.push_back($sqrt(re * re + im * im));
      slope_was_settled.push_back(int'(slope_settled));
      slope_start.push_back(slope_start_cycle);
      $display("slope: cycle %0d frame %0d phase %s re %0d im %0d settled %0b", now, slope_frame,
               phase.name(), $signed(slope_real), $signed(slope_data), slope_settled);
      if (dump) begin
        $display("SLOPE %0d %0d %0d %0d", slope_frame, $signed(slope_real), $signed(slope_data), slope_settled);
      end
      slopes++;
    end else if (slope_pending) begin
      fail("slope_valid lasted one cycle");
      slope_pending = 1'b0;
    end
  end

  // Peak use of the ingress write buffer, read from inside to show that the bursts reach it
  int buffer_peak = 0;

  always @(posedge clk) begin
    if (int'(dut.u_ingress.count) > buffer_peak) begin
      buffer_peak = int'(dut.u_ingress.count);
    end
  end

  // Beat count: a beat taken at edge k+1 is counted on the port in cycle k+3
  int handshakes = 0;
  int mark_beat = -1;
  int counted[3] = '{0, 0, 0};

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (s_axis_tuser) begin
        mark_beat = handshakes;
      end
      if (dump && s_axis_tuser) begin
        $display("MARK %0d", handshakes);
      end
      handshakes++;
    end
    counted[2] = counted[1];
    counted[1] = counted[0];
    counted[0] = handshakes;
  end

  always @(negedge clk) begin
    if (rst_n && now > 12 && beat_count !== 16'(counted[2])) begin
      fail($sformatf("beat_count %0d, expected %0d", beat_count, counted[2]));
    end
  end

  // Log for check_model.py: port values, and the weight banks read from the macro model
  always @(negedge clk) begin
    if (dump) begin
      if (frm_start) begin
        $display("FRAME %0d %0d", frames - 1, now);
      end
      if (frm_restart) begin
        $display("RESTART %0d %0d", now, sync_beat);
      end
      if (ramp_valid) begin
        $display("RAMP %0d", ramp_samples);
      end
      foreach (frame_cycle[f]) begin
        if (spec_valid && now - (frame_cycle[f] + 1) >= 146 && now - (frame_cycle[f] + 1) < 274) begin
          $display("SPEC %0d %0d %h", frame_index[f], now - (frame_cycle[f] + 1) - 146, spec_data);
        end
        if (now - (frame_cycle[f] + 1) == 200) begin
          string words;
          words = "";
          for (int address = 0; address < 256; address++) begin
            words = {words, $sformatf(" %h", dut.u_weights.u_macro.memory[address])};
          end
          $display("WEIGHTS %0d %0d%s", frame_index[f], dut.u_sched.bank, words);
        end
      end
    end
  end

  // Scenario
  int steady_slopes = 0;
  int ramp_slopes = 0;
  int load_slopes = 0;
  int load_at = 0;
  int restart_frames = 0;

  task automatic load_weights();
    cfg_load = 1'b1;
    load_at = now;
    if (dump) begin
      $display("LOAD %0d %0d", now, $signed(cfg_init_gain));
    end
    @(negedge clk);
    cfg_load = 1'b0;
  endtask

  task automatic set_adapt(input logic value);
    cfg_adapt = value;
    if (dump) begin
      $display("ADAPT %0d %0d", now, value);
    end
  endtask

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic logic ramped(input int i);
    real expected_magnitude;
    expected_magnitude = 127.0 * GAIN * GAIN / 32768.0;
    return magnitude(slope_angle[i] - (-90.0 + 360.0 * STEP / 128.0)) < 0.5
      && magnitude(slope_magnitude[i] - expected_magnitude) < 0.03 * expected_magnitude;
  endfunction

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // Load the weights while the first blocks arrive, then adapt with zero error
    repeat (100) @(negedge clk);
    load_weights();
    if (frozen) begin
      frozen_run();
    end
    repeat (900) @(negedge clk);
    set_adapt(1'b1);
    phase = STEADY;
    wait (slopes == 3);
    steady_slopes = slopes;

    // Delay step: the request, then the mark on a beat a little later
    phase = RAMP;
    @(negedge clk);
    ramp_valid = 1'b1;
    ramp_samples = 8'(STEP);
    @(negedge clk);
    ramp_valid = 1'b0;
    mark_at = beat + 3;
    wait (slopes > steady_slopes && slope_was_settled[slopes - 1] == 1 || slopes == steady_slopes + 8);
    ramp_slopes = slopes;

    // Bursts at the full rate of one beat every two cycles
    phase = BURST;
    burst_request = 1'b1;
    repeat (256 * 8) @(negedge clk);
    burst_request = 1'b0;

    // Non-zero error, so the gradient path runs; only the timing is checked
    phase = ERROR;
    repeat (256 * 12) @(negedge clk);

    // Weight load in mid-run with zero error: windows in flight are cancelled and the
    // initial weights come back
    phase = LOAD;
    load_weights();
    load_slopes = slopes;
    wait (slopes == load_slopes + 2);

    // A step whose mark comes just before a re-framing, then the first frame held back until
    // the blocks overflow: the ramp window is found again in each new framing
    phase = STALL;
    ramp_valid = 1'b1;
    ramp_samples = 8'(STEP);
    @(negedge clk);
    ramp_valid = 1'b0;
    mark_at = beat + 3;
    wait (beat == mark_at + 2);
    hold_until = now + 1500;
    lost = 1'b1;
    wait (overflows == 1);
    hold_until = 0;
    phase = RECOVER;
    wait (restarts == 2);
    restart_frames = frames;
    wait (frames == restart_frames + 20);
    repeat (256 * 10) @(negedge clk);
    phase = DONE;
    repeat (10) @(negedge clk);

    check_slopes();
    if (stalls != 0) begin
      fail($sformatf("%0d source stalls", stalls));
    end
    if (restarts != 2 || overflows != 1) begin
      fail($sformatf("%0d restarts and %0d overflows, expected 2 and 1", restarts, overflows));
    end
    if (flood && flood_stalls == 0) begin
      fail("the flood never met a low ready");
    end
    $display("frames %0d, restarts %0d, overflows %0d, slopes %0d, stalls %0d, flood stalls %0d, write buffer peak %0d words",
             frames, restarts, overflows, slopes, stalls, flood_stalls, buffer_peak);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Adaptation stays off, so after the load every frame must run on the initial weights,
  // which check_model.py compares. With +step_cancelled a step is requested and marked, and
  // the load is placed two frames after its ramp window, which it cancels. Frames then stop
  // for a re-framing before the step's own frame, and the new framing must not take up the
  // dropped step.
  task automatic frozen_run();
    int ramp_frame;
    int restart_frames;
    wait (frames == 6);
    if (step_cancelled) begin
      ramp_valid = 1'b1;
      ramp_samples = 8'(STEP);
      @(negedge clk);
      ramp_valid = 1'b0;
      mark_at = beat + 3;
      wait (mark_beat >= 0);

      // Frame w - 6 of the step, w the first frame wholly after the stepped beat
      ramp_frame = (mark_beat + 768) / 64 + (((mark_beat + 768) % 64 == 0) ? 1 : 2) - 6;
      wait (frames == ramp_frame + 3);
      repeat (100) @(negedge clk);
      load_weights();
      wait (frames == ramp_frame + 4);
      repeat (100) @(negedge clk);
      lost = 1'b1;
      wait (restarts == 1);
      if (frames != ramp_frame + 4) begin
        fail($sformatf("re-framing after frame %0d, the ramp window ends at frame %0d", frames - 1, ramp_frame));
      end
      restart_frames = frames;
      wait (frames == restart_frames + 10);
    end else begin
      wait (frames == 16);
    end
    repeat (256 * 2) @(negedge clk);
    if (stalls != 0 || slopes != 0 || overflows != 0) begin
      fail($sformatf("%0d source stalls, %0d slopes, %0d overflows with adaptation off", stalls, slopes, overflows));
    end
    $display("frames %0d, restarts %0d, overflows %0d, slopes %0d, stalls %0d, mark on beat %0d", frames, restarts,
             overflows, slopes, stalls, mark_beat);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Slope values. The initial weights give (0, -127*A^2/2^15) and keep it while the error is
  // zero. The ramp R(k) = W^(-k*STEP) moves the tap from 32 to 32 - STEP, which turns the
  // angle by 360*STEP/128 degrees, first in the ramp window's own
  // read-back, which is not settled, and then in the settled regular windows after the step.
  task automatic check_slopes();
    real expected_magnitude;
    int  ramp_window;
    int  after;
    expected_magnitude = 127.0 * GAIN * GAIN / 32768.0;
    ramp_window = -1;
    after = 0;
    for (int i = 0; i < steady_slopes; i++) begin
      if (slope_log_frame[i] != 7 + 4 * i) begin
        fail($sformatf("steady slope %0d from frame %0d, expected %0d", i, slope_log_frame[i], 7 + 4 * i));
      end
      if (magnitude(slope_angle[i] + 90.0) > 0.01 || magnitude(slope_magnitude[i] - expected_magnitude) > 1.0) begin
        fail($sformatf("slope %0d: angle %f magnitude %f before the step", i, slope_angle[i], slope_magnitude[i]));
      end
      if (slope_was_settled[i] != 1) begin
        fail($sformatf("slope %0d not settled before the step", i));
      end
    end
    for (int i = steady_slopes; i < ramp_slopes; i++) begin
      if (ramped(i) && slope_was_settled[i] == 0 && ramp_window < 0) begin
        ramp_window = slope_log_frame[i];
      end else if (ramped(i) && slope_was_settled[i] == 1 && ramp_window >= 0) begin
        after++;
        if (slope_log_frame[i] != ramp_window + 12) begin
          fail($sformatf("first settled slope from frame %0d, ramp window %0d", slope_log_frame[i], ramp_window));
        end
      end else if (ramped(i) || magnitude(slope_angle[i] + 90.0) > 0.01 || slope_was_settled[i] != 0) begin
        fail($sformatf("slope %0d: angle %f settled %0d around the step", i, slope_angle[i], slope_was_settled[i]));
      end
    end
    if (ramp_window < 0 || after != 1) begin
      fail("the ramp window and the first settled window after it were not both seen");
    end
    for (int i = ramp_slopes; i < slopes && slope_log_phase[i] == BURST; i++) begin
      if (!ramped(i) || slope_was_settled[i] != 1) begin
        fail($sformatf("slope %0d changed during the bursts", i));
      end
    end

    // After the load only windows that began after it update, from the initial weights
    for (int i = load_slopes; i < load_slopes + 2; i++) begin
      if (slope_start[i] <= load_at) begin
        fail($sformatf("slope %0d from a window that began before the load", i));
      end
      if (magnitude(slope_angle[i] + 90.0) > 0.01 || magnitude(slope_magnitude[i] - expected_magnitude) > 1.0
          || slope_was_settled[i] != 1) begin
        fail($sformatf("slope %0d: angle %f magnitude %f after the load", i, slope_angle[i], slope_magnitude[i]));
      end
    end

    // After the re-framings the step still reaches the weights, in an unsettled ramp window,
    // and settled windows follow
    ramp_window = -1;
    after = 0;
    for (int i = 0; i < slopes; i++) begin
      if (slope_log_phase[i] != RECOVER && slope_log_phase[i] != DONE) begin
        continue;
      end
      if (ramped(i) && slope_was_settled[i] == 0 && ramp_window < 0) begin
        ramp_window = i;
      end else if (ramped(i) && slope_was_settled[i] == 1 && ramp_window >= 0) begin
        after++;
      end else begin
        fail($sformatf("slope %0d: angle %f settled %0d after the re-framing", i, slope_angle[i], slope_was_settled[i]));
      end
    end
    if (ramp_window < 0 || after == 0) begin
      fail("no ramp window and settled window after the re-framings");
    end
  endtask

  initial begin
    #(WATCHDOG * 1.0);
    $display("BENCH FAIL: watchdog at cycle %0d", now);
    $finish;
  end

endmodule
