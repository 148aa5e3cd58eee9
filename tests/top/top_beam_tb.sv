// Unit bench of top_beam
`timescale 1ns / 1ps

module top_beam_tb;

  localparam int MAX_FRAMES = 400;
  localparam int DEADLINE_AGE = 907;
  localparam int FIRST_BEAT_AGE = 527;

  logic clk = 1'b0;
  logic rst_n;
  logic signed [22:0] xform_re;
  logic signed [22:0] xform_im;
  logic write_start;
  logic write_bank;
  logic block_ready;
  logic ready_bank;
  logic deadline;
  logic deadline_bank;
  logic cma_start;
  logic cma_bank;
  logic [31:0] cma_sample;
  logic cma_valid;
  logic [31:0] beam_tdata;
  logic beam_tvalid;
  logic beam_tlast;
  logic beam_tready;
  logic ev_beam_dropped;

  top_beam dut (
    .clk(clk),
    .rst_n(rst_n),
    .xform_re(xform_re),
    .xform_im(xform_im),
    .write_start(write_start),
    .write_bank(write_bank),
    .block_ready(block_ready),
    .ready_bank(ready_bank),
    .deadline(deadline),
    .deadline_bank(deadline_bank),
    .cma_start(cma_start),
    .cma_bank(cma_bank),
    .cma_sample(cma_sample),
    .cma_valid(cma_valid),
    .beam_tdata(beam_tdata),
    .beam_tvalid(beam_tvalid),
    .beam_tlast(beam_tlast),
    .beam_tready(beam_tready),
    .port_open(rst_n),
    .ev_beam_dropped(ev_beam_dropped)
  );

  always #0.4464 clk = ~clk;

  longint cycle = 0;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int bitrev7(input int value);
    int result = 0;
    for (int i = 0; i < 7; i++) begin
      result |= ((value >> i) & 1) << (6 - i);
    end
    return result;
  endfunction

  function automatic logic [15:0] beam_value(input logic signed [22:0] value);
    longint scaled = 4 * longint'(value);
    if (scaled > 32767) begin
      return 16'sd32767;
    end
    if (scaled < -32767) begin
      return -16'sd32767;
    end
    return 16'(scaled);
  endfunction

  // Frames: cycle 0 and bank of each, and the samples written for it
  int frame_count = 0;
  longint frame_zero [MAX_FRAMES];
  logic [31:0] expected [MAX_FRAMES][64];
  longint next_zero = 40;
  bit next_bank = 1'b0;
  int mode = 0;

  // Monitor state
  int head = 0;
  int beat = -1;
  bit stalled = 1'b0;
  logic [31:0] last_data;
  logic last_last;
  longint since;
  longint idle = 0;
  int full_blocks = 0;
  int cut_blocks = 0;
  int skipped_blocks = 0;
  int dropped_events = 0;
  int cma_checked = 0;
  int cut_at_deadline = 0;
  int dropped_behind_last = 0;
  longint hold_until = 0;

  function automatic bit frame_at(input int age, output int index);
    for (int f = frame_count - 1; f >= 0 && f >= frame_count - 5; f--) begin
      if (cycle - frame_zero[f] == age) begin
        index = f;
        return 1'b1;
      end
    end
    index = -1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    int f;
    bit cma_now;
    cycle <= cycle + 1;

    // Schedule pulses, one cycle ahead as top_frame registers them
    if (cycle + 1 == next_zero) begin
      frame_zero[frame_count] = next_zero;
      frame_count++;
      case (mode)
        1: next_zero = next_zero + 256 * (1 + $urandom_range(2)) + $urandom_range(200);
        2: next_zero = next_zero + 650 + $urandom_range(300);
        default: next_zero = next_zero + 256;
      endcase
    end
    write_start <= frame_at(393 - 1, f);
    write_bank <= f[0];
    block_ready <= frame_at(521 - 1, f);
    ready_bank <= f[0];
    deadline <= frame_at(DEADLINE_AGE - 1, f);
    deadline_bank <= f[0];
    cma_start <= frame_at(692 - 1, f);
    cma_bank <= f[0];

    // Transform output, with extremes so that the beam saturates
    case ($urandom_range(7))
      0: xform_re <= 23'sd8191;
      1: xform_re <= 23'sd8192;
      2: xform_re <= -23'sd8191;
      3: xform_re <= -23'sd8192;
      default: xform_re <= 23'($urandom);
    endcase
    xform_im <= ($urandom_range(3) == 0) ? 23'($signed(14'($urandom))) : 23'($urandom);
    for (int g = frame_count - 1; g >= 0 && g >= frame_count - 3; g--) begin
      longint p;
      p = cycle - frame_zero[g] - 394;
      if (p >= 0 && p < 128 && p % 2 == 1) begin
        expected[g][bitrev7(int'(p)) - 64] = {beam_value(xform_im), beam_value(xform_re)};
      end
    end

    // CMA reads, sample n at age 696 + n
    cma_now = 1'b0;
    for (int g = frame_count - 1; g >= 0 && g >= frame_count - 4; g--) begin
      longint n;
      n = cycle - frame_zero[g] - 696;
      if (n >= 0 && n < 64) begin
        cma_now = 1'b1;
        if (cma_valid !== 1'b1 || cma_sample !== expected[g][n]) begin
          fail($sformatf("frame %0d CMA sample %0d: %h valid %b, expected %h", g, n, cma_sample, cma_valid, expected[g][n]));
        end
        cma_checked++;
      end
    end
    if (!cma_now && cma_valid !== 1'b0) begin
      fail("cma_valid outside the CMA reads");
    end

    // Beam port
    if (stalled && (beam_tvalid !== 1'b1 || beam_tdata !== last_data || beam_tlast !== last_last)) begin
      fail("beat changed or vanished before it was accepted");
    end
    if (beam_tvalid && !stalled) begin
      since = cycle;
    end
    stalled <= beam_tvalid && !beam_tready;
    last_data <= beam_tdata;
    last_last <= beam_tlast;
    if (beam_tvalid && beam_tready) begin
      if (beam_tdata == 32'h8000_8000) begin
        if (beat < 0 || !beam_tlast || since <= frame_zero[head] + DEADLINE_AGE) begin
          fail($sformatf("terminating beat of block %0d after beat %0d, shown at age %0d", head, beat, since - frame_zero[head]));
        end
        if (since == frame_zero[head] + DEADLINE_AGE + 1) begin
          cut_at_deadline++;
        end
        cut_blocks++;
        head++;
        beat = -1;
      end else begin
        if (beat < 0) begin
          while (head < frame_count && since > frame_zero[head] + DEADLINE_AGE) begin
            skipped_blocks++;
            dropped_behind_last += int'(mode == 7);
            head++;
          end
        end
        beat++;
        // Hold the last beat of the block on the port past the next block's deadline, while
        // that block's first beat waits behind it
        if (mode == 7 && beat == 62) begin
          hold_until = cycle + 600;
        end
        if (head >= frame_count || since > frame_zero[head] + DEADLINE_AGE || since < frame_zero[head] + FIRST_BEAT_AGE + beat) begin
          fail($sformatf("block %0d beat %0d shown at an impossible age", head, beat));
        end else if (beam_tdata !== expected[head][beat] || beam_tlast !== (beat == 63)) begin
          fail($sformatf("block %0d beat %0d: %h last %b, expected %h", head, beat, beam_tdata, beam_tlast, expected[head][beat]));
        end
        if (beat == 63) begin
          full_blocks++;
          head++;
          beat = -1;
        end
      end
    end
    dropped_events += int'(ev_beam_dropped);

    // The port may stay empty only while reads wait for the CMA or the first read returns
    if (!beam_tvalid && head < frame_count && cycle >= frame_zero[head] + FIRST_BEAT_AGE && cycle <= frame_zero[head] + DEADLINE_AGE) begin
      idle++;
    end else begin
      idle = 0;
    end
    if (cma_now) begin
      idle = 0;
    end
    if (idle > 6) begin
      fail($sformatf("port empty for %0d cycles with block %0d waiting", idle, head));
      idle = 0;
    end

    // Back-pressure patterns
    case (mode)
      0: beam_tready <= 1'b1;
      1: beam_tready <= $urandom_range(9) < 3;
      3: beam_tready <= ((cycle + 1 - frame_zero[frame_count - 1]) % 256) inside {[138:141]} || $urandom_range(99) < 2;
      4: beam_tready <= 1'b0;
      6: beam_tready <= ((cycle + 1 - frame_zero[frame_count - 1]) % 256) == 139;
      7: beam_tready <= cycle + 1 >= hold_until;
      default: beam_tready <= $urandom_range(9) < 6;
    endcase
  end

  initial begin
    rst_n = 1'b0;
    beam_tready = 1'b1;
    write_start = 1'b0;
    block_ready = 1'b0;
    deadline = 1'b0;
    cma_start = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    mode = 0;
    repeat (256 * 10) @(posedge clk);
    mode = 5;
    repeat (256 * 40) @(posedge clk);
    mode = 1;
    repeat (256 * 40) @(posedge clk);
    mode = 3;
    repeat (256 * 60) @(posedge clk);
    mode = 4;
    repeat (256 * 8) @(posedge clk);
    mode = 6;
    repeat (256 * 30) @(posedge clk);
    mode = 7;
    repeat (256 * 20) @(posedge clk);
    mode = 2;
    repeat (256 * 30) @(posedge clk);
    mode = 0;
    repeat (256 * 8) @(posedge clk);
    if (dropped_events != cut_blocks + skipped_blocks) begin
      fail($sformatf("%0d drop events for %0d cut and %0d skipped blocks", dropped_events, cut_blocks, skipped_blocks));
    end
    if (cut_blocks < 20 || skipped_blocks < 5 || cut_at_deadline < 3 || dropped_behind_last < 3 || full_blocks < 40 || cma_checked < 64 * 100) begin
      fail("a case was not reached");
    end
    $display("%0d frames, %0d full, %0d cut (%0d right at the deadline), %0d dropped whole (%0d behind a held last beat), %0d CMA samples, %0d errors",
             frame_count, full_blocks, cut_blocks, cut_at_deadline, skipped_blocks, dropped_behind_last, cma_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
