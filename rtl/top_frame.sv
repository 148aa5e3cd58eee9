// Block schedule and lock. We start a frame in all four partitions every 256 cycles while
// each of them holds a complete block, and re-frame them on a common beat when one is late or
// overflows. Every started frame runs to the end of its top events, and each event of the top
// data path is a pulse at a fixed age of its frame, taken from one of four frame age counters.
module top_frame (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] frm_ready,
  input  logic [3:0] stat_overflow,
  input  logic [15:0] beat_count_0,
  input  logic [15:0] beat_count_1,
  input  logic [15:0] beat_count_2,
  input  logic [15:0] beat_count_3,
  input  logic cfg_load,

  output logic frm_start,
  output logic frm_restart,
  output logic [15:0] sync_beat,

  output logic sum_write_start,
  output logic sum_read_start,
  output logic xform_first,
  output logic xform_inverse,
  output logic beam_write_start,
  output logic beam_write_bank,
  output logic beam_ready,
  output logic beam_ready_bank,
  output logic beam_deadline,
  output logic beam_deadline_bank,
  output logic cma_start,
  output logic cma_bank,
  output logic bcast_start,

  output logic st_locked,
  output logic st_loading,
  output logic ev_lock_lost,
  output logic ev_overflow,
  output logic ev_missed_block
);

  // Event ages, the cycle of the frame in which each pulse is high
  localparam logic [9:0] SUM_WRITE_AGE = 10'd146;
  localparam logic [9:0] SUM_READ_AGE = 10'd252;
  localparam logic [9:0] INVERSE_SLOT_AGE = 10'd256;
  localparam logic [9:0] BEAM_WRITE_AGE = 10'd393;
  localparam logic [9:0] BEAM_READY_AGE = 10'd521;
  localparam logic [9:0] FORWARD_SLOT_AGE = 10'd640;
  localparam logic [9:0] CMA_AGE = 10'd692;
  localparam logic [9:0] BCAST_AGE = 10'd777;
  localparam logic [9:0] BEAM_DEADLINE_AGE = 10'd907;

  localparam int SLOTS = 4;
  localparam logic [7:0] DUE_CYCLE = 8'd254;
  localparam logic [5:0] WAIT_CYCLES = 6'd32;
  localparam logic [5:0] SETTLE_CYCLES = 6'd16;
  localparam logic [7:0] GAP_FIRST = 8'd12;
  localparam logic [7:0] GAP_LAST = 8'd139;

  // The transforms keep the 128-cycle slot grid of the first frame after reset and ignore a
  // frame start off it, so a re-lock waits for the grid as well. Its first inverse slot must
  // also follow the previous frame's error frame, so frame starts stay at least 512 cycles
  // apart. Only a re-lock right after an overflow comes that close. A start on the grid is
  // decided in a cycle with block_cycle 126 or 254.
  localparam logic [9:0] MIN_SPACING = 10'd511;
  localparam logic [6:0] GRID_CYCLE = 7'd126;

  // Partition inputs
  logic [3:0] ready_in;
  logic [3:0] overflow_in;
  logic [15:0] beat_in [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_in <= 4'd0;
      overflow_in <= 4'd0;
    end else begin
      ready_in <= frm_ready;
      overflow_in <= stat_overflow;
    end
  end

  always_ff @(posedge clk) begin
    beat_in[0] <= beat_count_0;
    beat_in[1] <= beat_count_1;
    beat_in[2] <= beat_count_2;
    beat_in[3] <= beat_count_3;
  end

  // Re-framing beat
  // The counts wrap, so the latest one is found by the sign of their differences. The four
  // are always within a few blocks of each other.
  logic [15:0] difference_01;
  logic [15:0] difference_23;
  logic [15:0] latest_01;
  logic [15:0] latest_23;
  logic [15:0] difference_latest;
  logic [15:0] latest;
  logic [15:0] sync_candidate;

  assign difference_01 = beat_in[0] - beat_in[1];
  assign difference_23 = beat_in[2] - beat_in[3];
  assign difference_latest = latest_01 - latest_23;

  always_ff @(posedge clk) begin
    latest_01 <= difference_01[15] ? beat_in[1] : beat_in[0];
    latest_23 <= difference_23[15] ? beat_in[3] : beat_in[2];
    latest <= difference_latest[15] ? latest_23 : latest_01;
    sync_candidate <= (latest + 16'd127) & 16'hFFC0;
  end

  // Block cycle, zero in cycle 0 of each frame
  // It restarts with the start decision, one cycle ahead of frm_start, so that the cycle of
  // frm_start reads 255 and never decodes as due. The first start after reset is not on the
  // grid and may be decided where a free-running count would read DUE_CYCLE next.
  logic [7:0] block_cycle;
  logic start_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_cycle <= 8'd0;
    end else if (start_now) begin
      block_cycle <= 8'd255;
    end else begin
      block_cycle <= block_cycle + 8'd1;
    end
  end

  // Cycles since the last frame start, saturating, and the slot grid
  logic [9:0] since_start;
  logic framed;
  logic on_grid;

  assign on_grid = !framed || block_cycle[6:0] == GRID_CYCLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed <= 1'b0;
    end else if (frm_start) begin
      framed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= 10'h3FF;
    end else if (frm_start) begin
      since_start <= 10'd1;
    end else if (since_start != 10'h3FF) begin
      since_start <= since_start + 10'd1;
    end
  end

  // Lock state
  typedef enum logic [1:0] {
    WAIT_READY,
    WAIT_START,
    LOCKED,
    SETTLE
  } lock_state_t;

  lock_state_t state;
  logic [5:0] wait_count;
  logic all_ready;
  logic overflow_any;
  logic due;
  logic restart_now;

  assign all_ready = &ready_in;
  assign overflow_any = |overflow_in;
  assign due = state == LOCKED && block_cycle == DUE_CYCLE;

  // The partitions may still show the old frm_ready for a few cycles after a restart, and a
  // late overflow pulse may follow it, so we ignore both while settling.
  assign restart_now = (overflow_any && state != SETTLE) || (due && !all_ready);
  assign start_now = !restart_now
                     && ((due && all_ready)
                         || (state == WAIT_START && wait_count == WAIT_CYCLES - 6'd1
                             && since_start >= MIN_SPACING && on_grid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_READY;
      wait_count <= 6'd0;
    end else if (restart_now) begin
      state <= SETTLE;
      wait_count <= 6'd1;
    end else begin
      case (state)
        WAIT_READY: begin
          if (all_ready) begin
            state <= WAIT_START;
            wait_count <= 6'd1;
          end
        end
        WAIT_START: begin
          if (start_now) begin
            state <= LOCKED;
          end else if (wait_count != WAIT_CYCLES - 6'd1) begin
            wait_count <= wait_count + 6'd1;
          end
        end
        SETTLE: begin
          if (wait_count == SETTLE_CYCLES - 6'd1) begin
            state <= WAIT_READY;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign st_locked = state == WAIT_START || state == LOCKED;

  // Partition commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_start <= 1'b0;
      frm_restart <= 1'b0;
    end else begin
      frm_start <= start_now;
      frm_restart <= restart_now;
    end
  end

  always_ff @(posedge clk) begin
    if (restart_now) begin
      sync_beat <= sync_candidate;
    end
  end

  // Missed blocks
  // Blocks start on multiples of 64 beats, so the blocks skipped by a re-framing are the
  // distance in blocks from the next expected block to the new first block.
  logic [9:0] expected_block;
  logic [9:0] skipped_blocks;
  logic [10:0] missed_pending;
  logic [10:0] missed_added;
  logic missed_taken;

  assign skipped_blocks = sync_candidate[15:6] - expected_block;
  assign missed_added = restart_now ? {1'b0, skipped_blocks} : 11'd0;
  assign missed_taken = missed_pending != 11'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_block <= 10'd0;
      missed_pending <= 11'd0;
      ev_missed_block <= 1'b0;
    end else begin
      if (restart_now) begin
        expected_block <= sync_candidate[15:6];
      end else if (start_now) begin
        expected_block <= expected_block + 10'd1;
      end
      missed_pending <= missed_pending - {10'd0, missed_taken} + missed_added;
      ev_missed_block <= missed_taken;
    end
  end

  // Status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_lock_lost <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      ev_lock_lost <= restart_now && st_locked;
      ev_overflow <= overflow_any;
    end
  end

  // Weight load status
  // The partitions take a load two cycles after it leaves the top and then write one bank in
  // each of the next two gaps (c = 12 to 139), so a gap counts only if it opens at least three
  // cycles after the load. A load while one is running is ignored, as the partitions do.
  logic [1:0] load_age;
  logic gap_open;
  logic gap_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_loading <= 1'b0;
      load_age <= 2'd0;
      gap_open <= 1'b0;
      gap_done <= 1'b0;
    end else if (cfg_load && !st_loading) begin
      st_loading <= 1'b1;
      load_age <= 2'd0;
      gap_open <= 1'b0;
      gap_done <= 1'b0;
    end else if (st_loading) begin
      if (load_age != 2'd2) begin
        load_age <= load_age + 2'd1;
      end
      if (block_cycle == GAP_FIRST && load_age == 2'd2) begin
        gap_open <= 1'b1;
      end else if (block_cycle == GAP_LAST && gap_open) begin
        gap_open <= 1'b0;
        gap_done <= 1'b1;
        st_loading <= !gap_done;
      end
    end
  end

  // Frame age counters
  logic [SLOTS-1:0] slot_active;
  logic [9:0] slot_age [SLOTS];
  logic [SLOTS-1:0] slot_bank;
  logic [1:0] next_slot;
  logic next_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= '0;
      next_slot <= 2'd0;
      next_bank <= 1'b0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_age[k] == BEAM_DEADLINE_AGE - 10'd1) begin
          slot_active[k] <= 1'b0;
        end
      end
      if (frm_start) begin
        slot_active[next_slot] <= 1'b1;
        next_slot <= next_slot + 2'd1;
        next_bank <= !next_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_age[k] <= slot_age[k] + 10'd1;
    end
    if (frm_start) begin
      slot_age[next_slot] <= 10'd0;
      slot_bank[next_slot] <= next_bank;
    end
  end

  // Event pulses
  // Frames are at least 256 cycles apart and live for 907, so no two frames match one age.
  logic [SLOTS-1:0] at_sum_write;
  logic [SLOTS-1:0] at_sum_read;
  logic [SLOTS-1:0] at_inverse_slot;
  logic [SLOTS-1:0] before_inverse_slot;
  logic [SLOTS-1:0] before_forward_slot;
  logic [SLOTS-1:0] at_beam_write;
  logic [SLOTS-1:0] at_beam_ready;
  logic [SLOTS-1:0] at_forward_slot;
  logic [SLOTS-1:0] at_cma;
  logic [SLOTS-1:0] at_bcast;
  logic [SLOTS-1:0] at_beam_deadline;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      at_sum_write[k] = slot_active[k] && slot_age[k] == SUM_WRITE_AGE - 10'd1;
      at_sum_read[k] = slot_active[k] && slot_age[k] == SUM_READ_AGE - 10'd1;
      at_inverse_slot[k] = slot_active[k] && slot_age[k] == INVERSE_SLOT_AGE - 10'd1;
      before_inverse_slot[k] = slot_active[k] && slot_age[k] == INVERSE_SLOT_AGE - 10'd2;
      before_forward_slot[k] = slot_active[k] && slot_age[k] == FORWARD_SLOT_AGE - 10'd2;
      at_beam_write[k] = slot_active[k] && slot_age[k] == BEAM_WRITE_AGE - 10'd1;
      at_beam_ready[k] = slot_active[k] && slot_age[k] == BEAM_READY_AGE - 10'd1;
      at_forward_slot[k] = slot_active[k] && slot_age[k] == FORWARD_SLOT_AGE - 10'd1;
      at_cma[k] = slot_active[k] && slot_age[k] == CMA_AGE - 10'd1;
      at_bcast[k] = slot_active[k] && slot_age[k] == BCAST_AGE - 10'd1;
      at_beam_deadline[k] = slot_active[k] && slot_age[k] == BEAM_DEADLINE_AGE - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_write_start <= 1'b0;
      sum_read_start <= 1'b0;
      xform_first <= 1'b0;
      xform_inverse <= 1'b0;
      beam_write_start <= 1'b0;
      beam_ready <= 1'b0;
      beam_deadline <= 1'b0;
      cma_start <= 1'b0;
      bcast_start <= 1'b0;
    end else begin
      sum_write_start <= |at_sum_write;
      sum_read_start <= |at_sum_read;
      xform_first <= |at_inverse_slot || |at_forward_slot;
      // xform_inverse changes one cycle before each slot, because it also selects what the
      // transform input register loads for the slot's first sample.
      if (|before_inverse_slot) begin
        xform_inverse <= 1'b1;
      end else if (|before_forward_slot) begin
        xform_inverse <= 1'b0;
      end
      beam_write_start <= |at_beam_write;
      beam_ready <= |at_beam_ready;
      beam_deadline <= |at_beam_deadline;
      cma_start <= |at_cma;
      bcast_start <= |at_bcast;
    end
  end

  always_ff @(posedge clk) begin
    beam_write_bank <= |(at_beam_write & slot_bank);
    beam_ready_bank <= |(at_beam_ready & slot_bank);
    beam_deadline_bank <= |(at_beam_deadline & slot_bank);
    cma_bank <= |(at_cma & slot_bank);
  end

endmodule
