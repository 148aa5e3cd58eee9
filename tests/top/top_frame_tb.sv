// Unit bench of top_frame
`timescale 1ns / 1ps

module top_frame_tb;

  logic clk = 1'b0;
  logic rst_n;
  logic [3:0] frm_ready;
  logic [3:0] stat_overflow;
  logic [15:0] beat_count [4];
  logic cfg_load;
  logic frm_start;
  logic frm_restart;
  logic [15:0] sync_beat;
  logic sum_write_start;
  logic sum_read_start;
  logic xform_first;
  logic xform_inverse;
  logic beam_write_start;
  logic beam_write_bank;
  logic beam_ready;
  logic beam_ready_bank;
  logic beam_deadline;
  logic beam_deadline_bank;
  logic cma_start;
  logic cma_bank;
  logic bcast_start;
  logic st_locked;
  logic st_loading;
  logic ev_lock_lost;
  logic ev_overflow;
  logic ev_missed_block;

  top_frame dut (
    .clk(clk),
    .rst_n(rst_n),
    .frm_ready(frm_ready),
    .stat_overflow(stat_overflow),
    .beat_count_0(beat_count[0]),
    .beat_count_1(beat_count[1]),
    .beat_count_2(beat_count[2]),
    .beat_count_3(beat_count[3]),
    .cfg_load(cfg_load),
    .frm_start(frm_start),
    .frm_restart(frm_restart),
    .sync_beat(sync_beat),
    .sum_write_start(sum_write_start),
    .sum_read_start(sum_read_start),
    .xform_first(xform_first),
    .xform_inverse(xform_inverse),
    .beam_write_start(beam_write_start),
    .beam_write_bank(beam_write_bank),
    .beam_ready(beam_ready),
    .beam_ready_bank(beam_ready_bank),
    .beam_deadline(beam_deadline),
    .beam_deadline_bank(beam_deadline_bank),
    .cma_start(cma_start),
    .cma_bank(cma_bank),
    .bcast_start(bcast_start),
    .st_locked(st_locked),
    .st_loading(st_loading),
    .ev_lock_lost(ev_lock_lost),
    .ev_overflow(ev_overflow),
    .ev_missed_block(ev_missed_block)
  );

  always #0.4464 clk = ~clk;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Cycle c is the one after the c-th edge, and the monitor sees the values of the cycle that
  // the edge ends
  longint cycle = 0;
  longint frame_zero [$];
  bit frame_bank [$];
  longint last_start = -100000;
  longint ready_from = -1;
  longint restart_at = -100000;
  bit locked_model = 1'b0;
  bit waiting = 1'b1;
  logic [15:0] count_history [8][4];
  longint expected_block = 0;
  int frames_started = 0;
  longint missed_expected = 0;
  int missed_events = 0;
  int lock_lost_expected = 0;
  int lock_lost_events = 0;
  int overflow_expected = 0;
  int overflow_events = 0;
  int restarts = 0;
  int spaced = 0;
  int wrapped = 0;
  bit [63:0] residues = '0;
  longint load_cycle = -1;
  longint loading_end = -1;
  int loads_checked = 0;
  int gap_edges [6] = '{8, 9, 10, 11, 138, 139};
  bit start_before = 1'b0;
  bit sweeping = 1'b0;
  longint released = -1;
  bit first_after_reset = 1'b0;
  bit [255:0] reset_phases = '0;
  int reset_starts = 0;

  // Expected pulses for every live frame
  function automatic bit at_age(input int age, output bit bank);
    bank = 1'b0;
    foreach (frame_zero[i]) begin
      if (cycle - frame_zero[i] == age) begin
        bank = frame_bank[i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    bit bank;
    bit expected;
    cycle <= cycle + 1;
    for (int h = 7; h > 0; h--) begin
      count_history[h] <= count_history[h - 1];
    end
    count_history[0] <= beat_count;

    if (rst_n) begin
      // Frame starts. The top ignores frm_ready while it settles, for 14 cycles after frm_restart.
      if (&frm_ready && ready_from < 0 && cycle >= restart_at + 14 && waiting) begin
        ready_from <= cycle;
      end
      locked_model = !waiting || (ready_from >= 0 && cycle >= ready_from + 2);
      if (frm_start && start_before) begin
        fail("frm_start in two consecutive cycles");
      end
      start_before = frm_start;
      if (frm_start && first_after_reset && sweeping) begin
        reset_phases[(cycle - released) % 256] = 1'b1;
        first_after_reset = 1'b0;
      end
      reset_starts += int'(frm_start && sweeping);
      if (frm_start) begin
        if (waiting) begin
          longint wanted;
          wanted = ready_from + 33;
          if (last_start >= 0) begin
            if (wanted < last_start + 512) begin
              wanted = last_start + 512;
              spaced++;
            end
            while ((wanted - last_start) % 128 != 0) begin
              wanted++;
            end
          end
          if (ready_from < 0 || cycle != wanted) begin
            fail($sformatf("frm_start after ready from %0d and the previous start at %0d", ready_from, last_start));
          end
        end else if (cycle != last_start + 256) begin
          fail($sformatf("frm_start %0d cycles after the previous one", cycle - last_start));
        end
        waiting <= 1'b0;
        last_start <= cycle;
        frame_zero.push_back(cycle + 1);
        frame_bank.push_back(1'(frames_started));
        frames_started++;
        expected_block++;
      end
      if (frame_zero.size() > 0 && cycle - frame_zero[0] > 907) begin
        void'(frame_zero.pop_front());
        void'(frame_bank.pop_front());
      end

      // Re-framing on counts registered five cycles earlier
      if (frm_restart) begin
        logic [15:0] latest;
        latest = count_history[4][0];
        for (int k = 1; k < 4; k++) begin
          if ($signed(16'(count_history[4][k] - latest)) > 0) begin
            latest = count_history[4][k];
          end
        end
        // Cases where the largest plain number is not the latest count
        for (int k = 0; k < 4; k++) begin
          if (count_history[4][k] > latest) begin
            wrapped++;
            break;
          end
        end
        residues[latest[5:0]] = 1'b1;
        if (sync_beat !== ((latest + 16'd127) & 16'hFFC0)) begin
          fail($sformatf("sync_beat %0d for the latest count %0d", sync_beat, latest));
        end
        missed_expected += longint'(16'(sync_beat - 16'(expected_block * 64))) / 64;
        expected_block = longint'(sync_beat) / 64;
        // The decision was taken in the cycle before
        if (!waiting || (ready_from >= 0 && cycle - 1 >= ready_from + 2)) begin
          lock_lost_expected++;
        end
        waiting <= 1'b1;
        ready_from <= -1;
        restart_at <= cycle;
        restarts++;
      end
      if (frm_start && frm_restart) begin
        fail("frm_start and frm_restart together");
      end
      if (st_locked !== (locked_model && !frm_restart)) begin
        fail($sformatf("st_locked %b", st_locked));
      end

      // Events
      missed_events += int'(ev_missed_block);
      lock_lost_events += int'(ev_lock_lost);
      overflow_events += int'(ev_overflow);

      // Event ages
      expected = at_age(146, bank);
      if (sum_write_start !== expected) fail("sum_write_start");
      expected = at_age(252, bank);
      if (sum_read_start !== expected) fail("sum_read_start");
      expected = at_age(256, bank) || at_age(640, bank);
      if (xform_first !== expected) fail("xform_first");
      // xform_inverse selects the input register's source from the cycle before each slot
      if ((at_age(255, bank) || at_age(256, bank)) && xform_inverse !== 1'b1) fail("inverse slot without xform_inverse");
      if ((at_age(639, bank) || at_age(640, bank)) && xform_inverse !== 1'b0) fail("forward slot with xform_inverse");
      expected = at_age(393, bank);
      if (beam_write_start !== expected || (expected && beam_write_bank !== bank)) fail("beam_write_start");
      expected = at_age(521, bank);
      if (beam_ready !== expected || (expected && beam_ready_bank !== bank)) fail("beam_ready");
      expected = at_age(907, bank);
      if (beam_deadline !== expected || (expected && beam_deadline_bank !== bank)) fail("beam_deadline");
      expected = at_age(692, bank);
      if (cma_start !== expected || (expected && cma_bank !== bank)) fail("cma_start");
      expected = at_age(777, bank);
      if (bcast_start !== expected) fail("bcast_start");

      // Load status, which ends with the second gap that opens three or more cycles after the load
      // A load while one runs is ignored
      if (cfg_load && !(load_cycle >= 0 && cycle <= loading_end)) begin
        int gaps;
        gaps = 0;
        load_cycle = cycle;
        loading_end = -1;
        for (longint t = cycle + 1; loading_end < 0; t++) begin
          longint c;
          c = (t - frame_zero[$]) % 256;
          if (c == 12 && t >= cycle + 3) begin
            gaps++;
          end
          if (c == 139 && gaps == 2) begin
            loading_end = t;
          end
        end
      end
      if (load_cycle >= 0) begin
        bit wanted;
        wanted = cycle > load_cycle && cycle <= loading_end;
        if (st_loading !== wanted) begin
          fail($sformatf("st_loading %b, load at %0d, end at %0d", st_loading, load_cycle, loading_end));
        end
        if (cycle == loading_end + 1) begin
          loads_checked++;
        end
      end
    end else begin
      // Reset of the model, which the bench also applies in mid-run
      frame_zero.delete();
      frame_bank.delete();
      last_start <= -100000;
      ready_from <= -1;
      restart_at <= -100000;
      waiting <= 1'b1;
      frames_started = 0;
      expected_block = 0;
      load_cycle = -1;
      loading_end = -1;
      start_before = 1'b0;
      released <= cycle + 1;
      first_after_reset = 1'b1;
    end
  end

  // Partition stand-ins: a block count per partition and a ready level
  task automatic step(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
  endtask

  task automatic set_counts(input logic [15:0] base, input int spread);
    for (int k = 0; k < 4; k++) begin
      beat_count[k] <= base + 16'($urandom_range(spread));
    end
  endtask

  task automatic overflow_pulse(input int k);
    stat_overflow[k] <= 1'b1;
    @(posedge clk);
    stat_overflow <= 4'd0;
    overflow_expected++;
  endtask

  initial begin
    rst_n = 1'b0;
    frm_ready = 4'd0;
    stat_overflow = 4'd0;
    cfg_load = 1'b0;
    for (int k = 0; k < 4; k++) begin
      beat_count[k] = 16'd0;
    end
    step(4);
    rst_n <= 1'b1;
    step(20);

    // First lock, with the four ready on different cycles
    for (int k = 0; k < 4; k++) begin
      frm_ready[k] <= 1'b1;
      step($urandom_range(5));
    end
    step(256 * 6);

    // Load status from block cycles at the edges of the gap, then at random ones
    for (int i = 0; i < 12; i++) begin
      int target;
      target = (i < 6) ? gap_edges[i] : $urandom_range(255);
      do begin
        step(1);
      end while ((cycle + 1 - frame_zero[$]) % 256 != target);
      cfg_load <= 1'b1;
      step(1);
      cfg_load <= 1'b0;
      if (i == 11) begin
        step(100);
        cfg_load <= 1'b1;
        step(1);
        cfg_load <= 1'b0;
      end
      step(256 * 3);
    end

    // Lost at the due check, then a re-lock with counts around every residue and the wrap
    for (int i = 0; i < 88; i++) begin
      logic [15:0] base;
      base = (i >= 64) ? 16'hFFF0 + 16'($urandom_range(15)) : 16'(448 * i + i);
      set_counts(base, (i >= 64) ? 40 : 0);
      step($urandom_range(200));
      frm_ready[$urandom_range(3)] <= 1'b0;
      step(300 + ((i % 2 == 0) ? 0 : $urandom_range(600)));
      for (int k = 0; k < 4; k++) begin
        frm_ready[k] <= 1'b1;
      end
      step(256 * 2 + $urandom_range(700));
    end

    // Overflow while locked, at every distance from the last frame start, and while waiting
    for (int i = 0; i < 24; i++) begin
      set_counts(16'(1000 * i), 100);
      step($urandom_range(255));
      overflow_pulse($urandom_range(3));
      step($urandom_range(40));
      if (i % 4 == 0) begin
        frm_ready <= 4'd0;
        step(30);
        overflow_pulse($urandom_range(3));
        frm_ready <= 4'hF;
      end
      step(256 * 4);
    end

    // First lock after a reset at every phase of the free-running block cycle. The start
    // decision is not on the frame grid there and may fall where the count reads 253.
    sweeping = 1'b1;
    for (int phase = 0; phase < 256; phase++) begin
      rst_n <= 1'b0;
      frm_ready <= 4'd0;
      step(3);
      rst_n <= 1'b1;
      step(phase);
      frm_ready <= 4'hF;
      step(33 + 256 * 2 + 8);
    end
    sweeping = 1'b0;

    step(2000);
    if (reset_phases != '1 || reset_starts != 256 * 3) begin
      fail($sformatf("%0d starts after the resets, first starts at %0d of 256 phases", reset_starts, $countones(reset_phases)));
    end
    if (missed_events != missed_expected) begin
      fail($sformatf("%0d missed-block events, expected %0d", missed_events, missed_expected));
    end
    if (lock_lost_events != lock_lost_expected) begin
      fail($sformatf("%0d lock-lost events, expected %0d", lock_lost_events, lock_lost_expected));
    end
    if (overflow_events != overflow_expected) begin
      fail($sformatf("%0d overflow events, expected %0d", overflow_events, overflow_expected));
    end
    if (spaced == 0 || spaced == restarts || wrapped == 0 || residues != '1 || loads_checked < 12 || wrapped < 10 || restarts < 90) begin
      fail($sformatf("cases not reached: %0d spaced starts, %0d wraps, residues %h, %0d loads, %0d restarts", spaced, wrapped,
                     residues, loads_checked, restarts));
    end
    $display("%0d restarts, %0d missed blocks, %0d lock losses, %0d spaced re-locks, %0d wraps, %0d loads, %0d errors", restarts,
             missed_expected, lock_lost_expected, spaced, wrapped, loads_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
