// Top-level bench of dbf_top, checking the top's own logic
`timescale 1ns / 1ps

module dbf_top_tb;

  localparam real CORE_HALF = 0.4464;
  localparam int SUBARRAYS = 4;
  localparam int MAX_FRAMES = 512;
  localparam int BEAM_FIRST_BEAT_AGE = 527;
  localparam int BEAM_DEADLINE_AGE = 907;
  localparam int CMA_AGE = 692;
  localparam int ERROR_AGE = 780;
  localparam int SPEC_AGE = 146;
  localparam int TIMEOUT_CYCLES = 200000;

  // Clocks, ctl_clk rising on every second core_clk rising edge
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  // Ports
  logic core_rst_n;
  logic ctl_rst_n;
  logic scan_en;
  logic [10:0] scan_in;
  logic [10:0] scan_out;
  logic [23:0] tdata [SUBARRAYS];
  logic [SUBARRAYS-1:0] tvalid;
  logic [SUBARRAYS-1:0] tuser;
  logic [SUBARRAYS-1:0] tready;
  logic [31:0] m_axis_beam_tdata;
  logic m_axis_beam_tvalid;
  logic m_axis_beam_tlast;
  logic m_axis_beam_tready;
  logic dly_valid;
  logic [1:0] dly_index;
  logic [7:0] dly_samples;
  logic dly_ready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_rready;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;

  dbf_top dut (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_sa0_tdata(tdata[0]),
    .s_axis_sa0_tvalid(tvalid[0]),
    .s_axis_sa0_tuser(tuser[0]),
    .s_axis_sa0_tready(tready[0]),
    .s_axis_sa1_tdata(tdata[1]),
    .s_axis_sa1_tvalid(tvalid[1]),
    .s_axis_sa1_tuser(tuser[1]),
    .s_axis_sa1_tready(tready[1]),
    .s_axis_sa2_tdata(tdata[2]),
    .s_axis_sa2_tvalid(tvalid[2]),
    .s_axis_sa2_tuser(tuser[2]),
    .s_axis_sa2_tready(tready[2]),
    .s_axis_sa3_tdata(tdata[3]),
    .s_axis_sa3_tvalid(tvalid[3]),
    .s_axis_sa3_tuser(tuser[3]),
    .s_axis_sa3_tready(tready[3]),
    .m_axis_beam_tdata(m_axis_beam_tdata),
    .m_axis_beam_tvalid(m_axis_beam_tvalid),
    .m_axis_beam_tlast(m_axis_beam_tlast),
    .m_axis_beam_tready(m_axis_beam_tready),
    .dly_valid(dly_valid),
    .dly_index(dly_index),
    .dly_samples(dly_samples),
    .dly_ready(dly_ready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_awready(s_axil_awready),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Reference arithmetic
  function automatic longint rs(input longint value, input int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint w23(input longint value);
    return ((value + (longint'(1) << 22)) & ((longint'(1) << 23) - 1)) - (longint'(1) << 22);
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32767) begin
      return -32767;
    end
    return value;
  endfunction

  function automatic int bitrev7(input int value);
    int result = 0;
    for (int i = 0; i < 7; i++) begin
      result |= ((value >> i) & 1) << (6 - i);
    end
    return result;
  endfunction

  longint quarter_wave [33];

  initial begin
    for (int k = 0; k <= 32; k++) begin
      quarter_wave[k] = longint'($rtoi(16384.0 * $sin(2.0 * 3.14159265358979323846 * k / 128.0) + 0.5));
    end
  end

  function automatic void twiddle(input int m, output longint c, output longint s);
    int quadrant = (m % 128) >> 5;
    int k = m & 31;
    longint rising = quarter_wave[k];
    longint falling = quarter_wave[32 - k];
    case (quadrant)
      0: begin c = falling; s = rising; end
      1: begin c = -rising; s = falling; end
      2: begin c = -falling; s = -rising; end
      default: begin c = rising; s = -falling; end
    endcase
  endfunction

  // The 128-point transform, output in position order
  function automatic void transform(input longint in_re [128], input longint in_im [128], input bit inverse,
                                    output longint out_re [128], output longint out_im [128]);
    longint re [128];
    longint im [128];
    int rotation [4] = '{0, 2, 1, 3};
    int shift;
    for (int i = 0; i < 128; i++) begin
      re[i] = inverse ? in_im[i] : in_re[i];
      im[i] = inverse ? in_re[i] : in_im[i];
    end
    for (int length = 128; length >= 8; length = length / 4) begin
      shift = (length == 128) ? 10 : 1;
      for (int base = 0; base < 128; base += length) begin
        longint a_re;
        longint a_im;
        longint b_re;
        longint b_im;
        longint c;
        longint s;
        longint t_re;
        for (int i = 0; i < length / 2; i++) begin
          a_re = re[base + i];
          a_im = im[base + i];
          b_re = re[base + i + length / 2];
          b_im = im[base + i + length / 2];
          re[base + i] = w23(rs(a_re + b_re, shift));
          im[base + i] = w23(rs(a_im + b_im, shift));
          re[base + i + length / 2] = w23(rs(a_re - b_re, shift));
          im[base + i + length / 2] = w23(rs(a_im - b_im, shift));
        end
        for (int i = 3 * length / 4; i < length; i++) begin
          t_re = re[base + i];
          re[base + i] = im[base + i];
          im[base + i] = w23(-t_re);
        end
        for (int half = 0; half < length; half += length / 2) begin
          for (int i = 0; i < length / 4; i++) begin
            a_re = re[base + half + i];
            a_im = im[base + half + i];
            b_re = re[base + half + i + length / 4];
            b_im = im[base + half + i + length / 4];
            re[base + half + i] = w23(rs(a_re + b_re, 1));
            im[base + half + i] = w23(rs(a_im + b_im, 1));
            re[base + half + i + length / 4] = w23(rs(a_re - b_re, 1));
            im[base + half + i + length / 4] = w23(rs(a_im - b_im, 1));
          end
        end
        for (int position = 0; position < length; position++) begin
          int q = position / (length / 4);
          int i1 = position % (length / 4);
          twiddle((i1 * rotation[q] * (128 / length)) % 128, c, s);
          t_re = re[base + position];
          re[base + position] = w23(rs(t_re * c + im[base + position] * s, 14));
          im[base + position] = w23(rs(im[base + position] * c - t_re * s, 14));
        end
      end
    end
    for (int i = 0; i < 128; i += 2) begin
      longint a_re = re[i];
      longint a_im = im[i];
      re[i] = w23(rs(a_re + re[i + 1], 1));
      im[i] = w23(rs(a_im + im[i + 1], 1));
      re[i + 1] = w23(rs(a_re - re[i + 1], 1));
      im[i + 1] = w23(rs(a_im - im[i + 1], 1));
    end
    for (int i = 0; i < 128; i++) begin
      out_re[i] = inverse ? im[i] : re[i];
      out_im[i] = inverse ? re[i] : im[i];
    end
  endfunction

  // Frames seen on the partition ports
  int frame_count = 0;
  longint frame_zero [MAX_FRAMES];
  logic [31:0] spec [MAX_FRAMES][SUBARRAYS][128];
  logic [31:0] beam_expected [MAX_FRAMES][64];
  logic [31:0] error_expected [MAX_FRAMES][128];
  bit beam_known [MAX_FRAMES];
  bit error_known [MAX_FRAMES];
  bit frame_dead [MAX_FRAMES];

  function automatic void expect_beam(input int f);
    longint in_re [128];
    longint in_im [128];
    longint out_re [128];
    longint out_im [128];
    for (int j = 0; j < 128; j++) begin
      longint sum_re = 0;
      longint sum_im = 0;
      for (int k = 0; k < SUBARRAYS; k++) begin
        sum_re += longint'($signed(spec[f][k][bitrev7(j)][15:0]));
        sum_im += longint'($signed(spec[f][k][bitrev7(j)][31:16]));
      end
      in_re[j] = sum_re * 4096;
      in_im[j] = sum_im * 4096;
    end
    transform(in_re, in_im, 1'b1, out_re, out_im);
    for (int n = 0; n < 64; n++) begin
      int p = bitrev7(64 + n);
      beam_expected[f][n] = {16'(sat16(4 * out_im[p])), 16'(sat16(4 * out_re[p]))};
    end
    beam_known[f] = 1'b1;
  endfunction

  function automatic void expect_error(input int f, input longint modulus);
    longint in_re [128];
    longint in_im [128];
    longint out_re [128];
    longint out_im [128];
    for (int j = 0; j < 128; j++) begin
      in_re[j] = 0;
      in_im[j] = 0;
    end
    for (int n = 0; n < 64; n++) begin
      longint y_re = longint'($signed(beam_expected[f][n][15:0]));
      longint y_im = longint'($signed(beam_expected[f][n][31:16]));
      longint difference = modulus - rs(y_re * y_re + y_im * y_im, 15);
      in_re[64 + n] = sat16(rs(y_re * difference, 7)) * 16384;
      in_im[64 + n] = sat16(rs(y_im * difference, 7)) * 16384;
    end
    transform(in_re, in_im, 1'b0, out_re, out_im);
    for (int p = 0; p < 128; p++) begin
      error_expected[f][p] = {16'(sat16(out_im[p])), 16'(sat16(out_re[p]))};
    end
    error_known[f] = 1'b1;
  endfunction

  // Bench controls
  longint cycle = 0;
  bit sources_on = 1'b0;
  bit [SUBARRAYS-1:0] paused = '0;
  bit burst = 1'b0;
  int beam_ready_percent = 100;
  int delay_ready_percent = 50;
  bit expect_contiguous = 1'b1;
  bit standin;
  bit trace;

  // Samples, produced for all four subarrays at one rate
  longint produced = 0;
  longint sent [SUBARRAYS];
  longint last_sent_cycle [SUBARRAYS];

  function automatic logic [23:0] sample_value(input int k, input longint beat);
    logic [31:0] h = 32'(beat) * 32'h9E37_79B9 ^ (32'(k) * 32'h85EB_CA6B);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    return h[23:0];
  endfunction

  // Reset tracking
  longint core_fall_edge = -1;
  longint core_release_edge = -1;
  bit core_sync_last = 1'b0;
  longint ctl_fall_cycle = -1;

  // Beam monitor state
  int beam_head = 0;
  int beam_beat = -1;
  bit beam_stalled = 1'b0;
  logic [31:0] beam_last_data;
  logic beam_last_last;
  longint beam_since;
  int cut_blocks = 0;
  int total_cut = 0;
  int total_skipped = 0;
  int skipped_blocks = 0;
  int full_blocks = 0;
  int dropped_events = 0;
  int beam_beats = 0;

  // Re-framing state
  longint frame_base = 0;
  longint missed_expected = 0;
  int missed_events = 0;
  int lock_lost_events = 0;
  int lock_lost_expected = 0;
  bit bench_locked = 1'b0;
  int restarts = 0;
  longint restart_cycle = -100000;
  longint ready_all_cycle = -1;
  longint last_start_cycle = -100000;
  logic [15:0] beat_history [8][SUBARRAYS];
  bit relock_pending = 1'b1;
  int spaced_starts = 0;

  // Block cycles at which the first frame start after a core reset was decided
  logic [7:0] block_cycle_before;
  logic [255:0] reset_decisions = '0;

  // Delay port state
  bit dly_stalled = 1'b0;
  logic [9:0] dly_last;
  int handshakes = 0;
  int ramps = 0;
  longint handshake_cycle = -1;
  logic [1:0] handshake_index;
  logic [7:0] handshake_samples;
  int pending_ramp = 0;

  // Error spectrum checks
  int error_bins_checked = 0;
  int beam_beats_checked = 0;
  int beam_nonzero = 0;
  int error_nonzero = 0;

  function automatic bit port_closed();
    if (core_fall_edge < 0) begin
      return 1'b0;
    end
    if (cycle < core_fall_edge + 3) begin
      return 1'b0;
    end
    return core_release_edge < core_fall_edge || cycle < core_release_edge + 4;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // Core reset windows, counted in edges from the synchronized reset
    // Cycle n is the one after the n-th edge. The pin falls within cycle core_fall_edge, so
    // the second edge after it starts cycle core_fall_edge + 2.
    core_sync_last <= dut.core_sync_n;
    if (core_sync_last && !dut.core_sync_n) begin
      if (cycle != core_fall_edge + 2) begin
        fail($sformatf("synchronized core reset low from cycle %0d, pin fell in cycle %0d", cycle, core_fall_edge));
      end
    end
    if (!core_sync_last && dut.core_sync_n) begin
      core_release_edge <= cycle;
    end
    if (port_closed()) begin
      if (|tready || m_axis_beam_tvalid || dly_valid) begin
        fail($sformatf("ready or valid high during the core reset window: tready %b, beam %b, dly %b", tready, m_axis_beam_tvalid, dly_valid));
      end
    end
    if (core_release_edge >= 0 && cycle == core_release_edge + 4 + 8 && core_release_edge > core_fall_edge) begin
      if (tready !== 4'hF) begin
        fail($sformatf("stream ready %b eight cycles after the window", tready));
      end
    end
    if (standin && core_release_edge > core_fall_edge && core_release_edge >= 0) begin
      if (cycle == core_release_edge + 3 && tready !== 4'h0) begin
        fail("stream ready before the window ended");
      end
      if (cycle == core_release_edge + 4 && tready !== 4'hF) begin
        fail($sformatf("stream ready %b in the first cycle after the window", tready));
      end
    end

    // Sources
    if (cycle % (burst ? 2 : 4) == 0 && sources_on) begin
      produced <= produced + 1;
    end
    for (int k = 0; k < SUBARRAYS; k++) begin
      if (tvalid[k] && tready[k]) begin
        sent[k] = sent[k] + 1;
        last_sent_cycle[k] = cycle;
      end
      if (tvalid[k] && !tready[k]) begin
        // AXI4-Stream holds the beat
      end else if (sources_on && !paused[k] && sent[k] < produced && cycle - last_sent_cycle[k] >= 1) begin
        tvalid[k] <= 1'b1;
        tdata[k] <= sample_value(k, sent[k]);
      end else begin
        tvalid[k] <= 1'b0;
      end
    end

    // Frame starts and re-framing
    for (int h = 7; h > 0; h--) begin
      beat_history[h] <= beat_history[h - 1];
    end
    for (int k = 0; k < SUBARRAYS; k++) begin
      beat_history[0][k] <= dut.beat_count[k];
    end
    // The top ignores frm_ready while it settles, for 14 cycles after frm_restart
    if (&dut.frm_ready && ready_all_cycle < 0 && cycle >= restart_cycle + 14) begin
      ready_all_cycle <= cycle;
      bench_locked <= 1'b1;
    end
    if (dut.frm_restart) begin
      logic [15:0] latest;
      logic [15:0] expected_sync;
      // The top decides on the counts of five cycles before frm_restart
      latest = beat_history[4][0];
      for (int k = 1; k < SUBARRAYS; k++) begin
        if ($signed(16'(beat_history[4][k] - latest)) > 0) begin
          latest = beat_history[4][k];
        end
      end
      expected_sync = (latest + 16'd127) & 16'hFFC0;
      if (dut.sync_beat !== expected_sync) begin
        fail($sformatf("sync_beat %0d, expected %0d from the latest count %0d", dut.sync_beat, expected_sync, latest));
      end
      missed_expected += longint'(16'(dut.sync_beat - 16'(frame_base))) / 64;
      if (bench_locked) begin
        lock_lost_expected++;
      end
      bench_locked <= 1'b0;
      frame_base = dut.sync_beat;
      restarts++;
      if (trace) begin
        $display("cycle %0d: frm_restart, sync_beat %0d, counts %0d %0d %0d %0d", cycle, dut.sync_beat, beat_history[0][0],
                 beat_history[0][1], beat_history[0][2], beat_history[0][3]);
      end
      restart_cycle <= cycle;
      ready_all_cycle <= -1;
      relock_pending <= 1'b1;
    end
    block_cycle_before <= dut.u_frame.block_cycle;
    if (dut.frm_start && relock_pending && last_start_cycle < 0) begin
      reset_decisions[block_cycle_before] = 1'b1;
    end
    if (dut.frm_start) begin
      if (relock_pending) begin
        // 32 cycles after the top sees all four ready, at least 512 after the previous start
        // and on the 128-cycle grid of the first frame
        longint wanted;
        wanted = ready_all_cycle + 33;
        if (last_start_cycle >= 0) begin
          if (wanted < last_start_cycle + 512) begin
            wanted = last_start_cycle + 512;
            spaced_starts++;
          end
          while ((wanted - last_start_cycle) % 128 != 0) begin
            wanted++;
          end
        end
        if (ready_all_cycle < 0 || cycle != wanted) begin
          fail($sformatf("frm_start at %0d, all four ready from %0d, previous start %0d", cycle, ready_all_cycle, last_start_cycle));
        end
      end else if (cycle != last_start_cycle + 256) begin
        fail($sformatf("frm_start at %0d, %0d cycles after the previous one", cycle, cycle - last_start_cycle));
      end
      if (trace && relock_pending) begin
        $display("cycle %0d: frm_start after re-framing", cycle);
      end
      relock_pending <= 1'b0;
      last_start_cycle <= cycle;
      frame_base = frame_base + 64;
      if (frame_count < MAX_FRAMES) begin
        frame_zero[frame_count] = cycle + 1;
        beam_known[frame_count] = 1'b0;
        error_known[frame_count] = 1'b0;
        frame_dead[frame_count] = 1'b0;
        frame_count++;
      end
    end
    if (dut.ev_missed_block) begin
      missed_events++;
    end
    if (dut.ev_lock_lost) begin
      lock_lost_events++;
    end

    // Spectrum capture, expected beam and error
    for (int f = 0; f < frame_count; f++) begin
      longint age;
      age = cycle - frame_zero[f];
      if (!frame_dead[f]) begin
        if (age >= SPEC_AGE && age < SPEC_AGE + 128) begin
          for (int k = 0; k < SUBARRAYS; k++) begin
            spec[f][k][age - SPEC_AGE] = dut.spec_data[k];
          end
        end
        if (age == SPEC_AGE + 128) begin
          expect_beam(f);
        end
        if (age == CMA_AGE) begin
          expect_error(f, longint'(dut.cfg_modulus));
        end
        if (age >= ERROR_AGE && age < ERROR_AGE + 128) begin
          for (int k = 0; k < SUBARRAYS; k++) begin
            if (dut.err_valid[k] !== 1'b1 || dut.err_data[k] !== error_expected[f][age - ERROR_AGE]) begin
              fail($sformatf("frame %0d error bin position %0d at partition %0d: %h valid %b, expected %h", f, age - ERROR_AGE, k,
                             dut.err_data[k], dut.err_valid[k], error_expected[f][age - ERROR_AGE]));
            end
          end
          error_bins_checked++;
          if (error_expected[f][age - ERROR_AGE] != 32'd0) begin
            error_nonzero++;
          end
        end
      end
    end
    begin
      bit error_window;
      error_window = 1'b0;
      for (int f = 0; f < frame_count; f++) begin
        longint age;
        age = cycle - frame_zero[f];
        if (age >= ERROR_AGE && age < ERROR_AGE + 128) begin
          error_window = 1'b1;
        end
      end
      if (!error_window && dut.core_sync_n && |dut.err_valid) begin
        fail("err_valid outside an error frame");
      end
    end

    // Beam stream
    if (beam_stalled && (m_axis_beam_tvalid !== 1'b1 || m_axis_beam_tdata !== beam_last_data || m_axis_beam_tlast !== beam_last_last)) begin
      if (!port_closed()) begin
        fail("beam beat changed or vanished before it was accepted");
      end
    end
    if (m_axis_beam_tvalid && !(beam_stalled)) begin
      beam_since = cycle;
    end
    beam_stalled <= m_axis_beam_tvalid && !m_axis_beam_tready;
    beam_last_data <= m_axis_beam_tdata;
    beam_last_last <= m_axis_beam_tlast;
    if (m_axis_beam_tvalid && m_axis_beam_tready) begin
      beam_beats++;
      if (m_axis_beam_tdata == 32'h8000_8000) begin
        if (beam_beat < 0) begin
          fail("terminating beat with no beat of its block before it");
        end else begin
          if (!m_axis_beam_tlast) begin
            fail("terminating beat without tlast");
          end
          if (beam_since <= frame_zero[beam_head] + BEAM_DEADLINE_AGE) begin
            fail($sformatf("block %0d cut at %0d, before its deadline", beam_head, beam_since));
          end
          cut_blocks++;
          total_cut++;
          beam_head++;
          beam_beat = -1;
        end
      end else begin
        if (m_axis_beam_tdata[15:0] == 16'h8000 || m_axis_beam_tdata[31:16] == 16'h8000) begin
          fail($sformatf("beam sample %h holds -32768", m_axis_beam_tdata));
        end
        if (beam_beat < 0) begin
          // A block whose deadline passed before its first beat was shown is dropped whole
          while (beam_head < frame_count && beam_known[beam_head] && beam_since > frame_zero[beam_head] + BEAM_DEADLINE_AGE) begin
            skipped_blocks++;
            total_skipped++;
            beam_head++;
          end
          if (beam_head >= frame_count || !beam_known[beam_head]) begin
            fail("beam beat with no block to carry");
          end else begin
            beam_beat = 0;
            if (expect_contiguous && beam_since != frame_zero[beam_head] + BEAM_FIRST_BEAT_AGE) begin
              fail($sformatf("block %0d first beat at age %0d", beam_head, beam_since - frame_zero[beam_head]));
            end
          end
        end else begin
          beam_beat++;
          if (expect_contiguous && beam_since != frame_zero[beam_head] + BEAM_FIRST_BEAT_AGE + beam_beat) begin
            fail($sformatf("block %0d beat %0d at age %0d", beam_head, beam_beat, beam_since - frame_zero[beam_head]));
          end
        end
        if (beam_beat >= 0 && beam_head < frame_count) begin
          if (beam_since > frame_zero[beam_head] + BEAM_DEADLINE_AGE) begin
            fail($sformatf("block %0d beat %0d first shown at age %0d, after the deadline", beam_head, beam_beat,
                           beam_since - frame_zero[beam_head]));
          end
          if (m_axis_beam_tdata !== beam_expected[beam_head][beam_beat]) begin
            fail($sformatf("block %0d beat %0d: %h, expected %h", beam_head, beam_beat, m_axis_beam_tdata,
                           beam_expected[beam_head][beam_beat]));
          end
          beam_beats_checked++;
          if (m_axis_beam_tdata != 32'd0) begin
            beam_nonzero++;
          end
          if (m_axis_beam_tlast != (beam_beat == 63)) begin
            fail($sformatf("block %0d beat %0d with tlast %b", beam_head, beam_beat, m_axis_beam_tlast));
          end
          if (beam_beat == 63) begin
            full_blocks++;
            beam_head++;
            beam_beat = -1;
          end
        end
      end
    end
    if (dut.ev_beam_dropped) begin
      dropped_events++;
    end
    m_axis_beam_tready <= $urandom_range(99) < beam_ready_percent;

    // Delay port
    if (dly_stalled && (dly_valid !== 1'b1 || {dly_index, dly_samples} !== dly_last)) begin
      if (!port_closed()) begin
        fail("delay request changed before it was accepted");
      end
    end
    dly_stalled <= dly_valid && !dly_ready;
    dly_last <= {dly_index, dly_samples};
    if (dly_valid && dly_ready) begin
      handshakes++;
      handshake_cycle = cycle;
      handshake_index = dly_index;
      handshake_samples = dly_samples;
      pending_ramp++;
    end
    if (pending_ramp > 0 && cycle - handshake_cycle > 4) begin
      fail($sformatf("no ramp command for the request accepted at %0d", handshake_cycle));
      pending_ramp = 0;
    end
    for (int k = 0; k < SUBARRAYS; k++) begin
      if (dut.ramp_valid[k]) begin
        ramps++;
        pending_ramp--;
        if (k != int'(handshake_index) || dut.ramp_samples !== handshake_samples || cycle - handshake_cycle > 4) begin
          fail($sformatf("ramp to partition %0d of %0d at %0d, request %0d of %0d accepted at %0d", k, dut.ramp_samples, cycle,
                         handshake_index, handshake_samples, handshake_cycle));
        end
      end
    end
    dly_ready <= $urandom_range(99) < delay_ready_percent;
  end

  // AXI4-Lite on ctl_clk
  // The master drives and samples at the first core falling edge of each control cycle, well
  // away from the rising edges. Ready and the response are registers of the slave, and a
  // master that samples them just after a rising edge sees ready one edge early.
  task automatic control_cycle();
    @(posedge ctl_clk);
    @(negedge core_clk);
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    control_cycle();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
      control_cycle();
      waited++;
    end while (!(s_axil_awready && s_axil_wready) && waited < 1000);

    // The transfer is at the next rising edge
    control_cycle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid && waited < 1000) begin
      control_cycle();
      waited++;
    end
    control_cycle();
    s_axil_bready = 1'b0;
    if (waited >= 1000 || s_axil_bresp !== 2'b00) begin
      fail($sformatf("write of %h to %h: response %b after %0d cycles", data, address, s_axil_bresp, waited));
    end
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    control_cycle();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
      control_cycle();
      waited++;
    end while (!s_axil_arready && waited < 1000);

    control_cycle();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid && waited < 1000) begin
      control_cycle();
      waited++;
    end
    data = s_axil_rdata;
    control_cycle();
    s_axil_rready = 1'b0;
    if (waited >= 1000 || s_axil_rresp !== 2'b00) begin
      fail($sformatf("read of %h: response %b after %0d cycles", address, s_axil_rresp, waited));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s reads %0d (%h), expected %0d", name, data, data, value));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // The pin falls between edges, as an asynchronous reset does
  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_fall_edge = cycle;
    for (int f = 0; f < frame_count; f++) begin
      frame_dead[f] = 1'b1;
    end
    wait_cycles(length);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic restart_bookkeeping();
    // After a core reset the block count starts again from beat 0, and frames in flight are gone
    beam_head = frame_count;
    beam_beat = -1;
    frame_base = 0;
    sent[0] = 0;
    sent[1] = 0;
    sent[2] = 0;
    sent[3] = 0;
    produced = 0;
    missed_expected = 0;
    missed_events = 0;
    lock_lost_events = 0;
    lock_lost_expected = 0;
    bench_locked = 1'b0;
    cut_blocks = 0;
    skipped_blocks = 0;
    dropped_events = 0;
    handshakes = 0;
    pending_ramp = 0;
    relock_pending = 1'b1;
    ready_all_cycle = -1;
    last_start_cycle = -100000;
  endtask

  task automatic check_counters(input string when);
    int saved_percent = delay_ready_percent;
    // No delay handshake may land between the reads
    delay_ready_percent = 0;
    wait_cycles(4);
    expect_register(8'h1C, 32'(lock_lost_expected), {when, " LOCK_LOSS_COUNT"});
    if (lock_lost_events != lock_lost_expected) begin
      fail($sformatf("%s: %0d lock-lost events, expected %0d", when, lock_lost_events, lock_lost_expected));
    end
    expect_register(8'h20, 32'(missed_expected), {when, " MISSED_BLOCKS"});
    expect_register(8'h24, 32'(cut_blocks + skipped_blocks), {when, " DROPPED_BLOCKS"});
    expect_register(8'h28, 32'(handshakes), {when, " DELAY_STEPS"});
    if (missed_events != missed_expected) begin
      fail($sformatf("%s: %0d missed-block events, expected %0d", when, missed_events, missed_expected));
    end
    if (dropped_events != cut_blocks + skipped_blocks) begin
      fail($sformatf("%s: %0d dropped-block events, %0d cut and %0d skipped blocks", when, dropped_events, cut_blocks, skipped_blocks));
    end
    delay_ready_percent = saved_percent;
    $display("%s: %0d frames, %0d full, %0d cut, %0d dropped whole, %0d restarts, %0d missed, %0d delay steps", when,
             frame_count, full_blocks, cut_blocks, skipped_blocks, restarts, missed_expected, handshakes);
  endtask

  initial begin
    logic [31:0] data;
    standin = $test$plusargs("standin");
    trace = $test$plusargs("trace");
    for (int k = 0; k < SUBARRAYS; k++) begin
      sent[k] = 0;
      last_sent_cycle[k] = -10;
    end
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tvalid = '0;
    tuser = '0;
    for (int k = 0; k < SUBARRAYS; k++) begin
      tdata[k] = '0;
    end
    m_axis_beam_tready = 1'b1;
    dly_ready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    // Both resets at the minimum length
    core_fall_edge = 0;
    wait_cycles(16);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    axil_read(8'h00, data);
    if (data !== 32'h4D44_4246) begin
      fail($sformatf("ID reads %h", data));
    end
    axil_write(8'h0C, 32'h0000_0300);
    axil_write(8'h04, 32'h0000_0102);
    wait_cycles(256 * 3);
    axil_write(8'h04, 32'h0000_0003);

    // Steady traffic with the beam always ready
    sources_on = 1'b1;
    wait_cycles(256 * 14);
    check_counters("steady");

    // Back-pressure on the beam, then a long stall
    expect_contiguous = 1'b0;
    beam_ready_percent = 30;
    wait_cycles(256 * 8);
    beam_ready_percent = 0;
    wait_cycles(900);
    beam_ready_percent = 20;
    wait_cycles(256 * 4);
    beam_ready_percent = 100;
    wait_cycles(256 * 4);
    check_counters("back-pressure");

    // One source pauses for a while, then catches up at one beat every two cycles
    paused[2] = 1'b1;
    wait_cycles(700);
    paused[2] = 1'b0;
    wait_cycles(256 * 10);
    check_counters("short pause");

    // The front end sends at twice the rate, so the partitions overflow while locked and the
    // re-lock comes soon after the last frame
    burst = 1'b1;
    wait_cycles(1400);
    burst = 1'b0;
    wait_cycles(256 * 8);
    check_counters("burst");

    // A long pause makes the others overflow while the top waits for lock
    paused[1] = 1'b1;
    wait_cycles(2600);
    paused[1] = 1'b0;
    wait_cycles(256 * 16);
    check_counters("long pause");

    // Core reset alone in mid-traffic with the beam stalled
    beam_ready_percent = 0;
    wait_cycles(300);
    sources_on = 1'b0;
    core_reset(16);
    restart_bookkeeping();
    wait_cycles(40);
    beam_ready_percent = 100;
    expect_register(8'h0C, 32'h0000_0300, "MODULUS after a core reset");
    check_counters("after core reset");
    sources_on = 1'b1;
    wait_cycles(256 * 8);
    check_counters("after core reset traffic");

    // Control reset alone, with a request held on the delay port
    delay_ready_percent = 0;
    wait_cycles(256 * 4);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    ctl_fall_cycle = cycle;
    wait_cycles(16);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    expect_register(8'h0C, 32'h0000_0200, "MODULUS after a control reset");
    delay_ready_percent = 50;
    axil_write(8'h04, 32'h0000_0003);
    wait_cycles(256 * 8);
    check_counters("end");

    // Core resets of 80 cycles with the sources starting 20 to 35 cycles before the pin
    // rises. Their beats wait for the ports to open, so the first frame start after each reset
    // is decided at a different cycle of the block count, which runs freely from the reset.
    // The sources start on the same phase of their four-cycle beat grid every time, so that
    // the lead alone moves the decision.
    for (int lead = 20; lead < 36; lead++) begin
      sources_on = 1'b0;
      wait_cycles(16);
      while ((cycle + 80 - lead) % 4 != 0) begin
        wait_cycles(1);
      end
      fork
        core_reset(80);
        begin
          @(negedge core_clk);
          wait_cycles(80 - lead);
          restart_bookkeeping();
          sources_on = 1'b1;
        end
      join
      wait_cycles(256 * 3 + 64);
    end
    check_counters("resets with the sources running");
    if (!reset_decisions[253]) begin
      fail($sformatf("no first start after a reset decided at block cycle 253, block cycles %h", reset_decisions));
    end

    if (beam_nonzero < 64 * 20 || error_nonzero < 128 * 10) begin
      fail($sformatf("only %0d non-zero beam beats and %0d non-zero error bins compared", beam_nonzero, error_nonzero));
    end
    $display("%0d re-locks held back to keep frames 512 cycles apart", spaced_starts);
    if (total_cut == 0 || total_skipped == 0 || restarts < 2 || full_blocks < 20 || spaced_starts == 0) begin
      fail("a case was not reached: cut, dropped, re-framed or full blocks missing");
    end
    if (standin && handshakes == 0) begin
      fail("no delay request was accepted");
    end
    $display("%0d beam beats compared (%0d non-zero), %0d error bins compared (%0d non-zero), %0d errors", beam_beats_checked,
             beam_nonzero, error_bins_checked, error_nonzero, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2.0 * CORE_HALF * TIMEOUT_CYCLES);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
