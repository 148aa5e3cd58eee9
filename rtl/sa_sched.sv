// Block scheduler of the partition. A cycle counter that frm_start restarts gives the position
// in the 256-cycle block, and a record for each of the last nine blocks (framed, window position,
// update, ramp) turns every event of the schedule into a block age and a cycle. At each frame
// start we decide whether the window closing there will update, following delay steps and weight
// loads. The records describe the next cycle, so that the memory ports are driven from flops.
module sa_sched (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frm_start,
  input  logic               frm_restart,
  input  logic [15:0]        sync_beat,
  input  logic               cfg_adapt,
  input  logic               cfg_load,
  input  logic               ramp_valid,
  input  logic [7:0]         ramp_samples,
  input  logic               mark_valid,
  input  logic [15:0]        mark_beat,

  // schedule of the current cycle
  output logic [7:0]         cycle,
  output logic               frame_new,
  output logic               frame_old,
  output logic               block_first,
  output logic               block_ramp,
  output logic [8:3]         window_update,
  output logic [8:3]         window_ramp,
  output logic               window_clean,
  output logic [7:0]         step_samples,
  output logic               load_accept,
  output logic               load_write,
  output logic [1:0]         load_turns,
  output logic               slot_release,

  // overlap buffer
  output logic               overlap_rd_en,
  output logic [6:0]         overlap_rd_addr,
  input  logic [63:0]        overlap_rd_data,
  output logic [63:0]        overlap_word,
  output logic               sched_write,
  output logic [6:0]         sched_write_address,
  output logic [1:0]         sched_write_halves,
  output logic               sched_write_late,
  output logic [2:1]         write_busy_ahead,

  // accumulators
  output logic               acc_rd_en,
  output logic [6:0]         acc_rd_addr,
  output logic               acc_wr_en,
  output logic [6:0]         acc_wr_addr,
  output logic               acc_returned,

  // spectrum delay
  output logic               spectrum_en,
  output logic               spectrum_wr_en,
  output logic [7:0]         spectrum_addr,
  output logic               spectrum_returned,

  // weights
  output logic               weight_en,
  output logic               weight_wr_en,
  output logic [7:0]         weight_addr,
  output logic               weight_returned,

  // transform input
  input  logic signed [31:0] constraint_re,
  input  logic signed [31:0] constraint_im,
  output logic               xform_first,
  output logic               xform_inverse,
  output logic signed [31:0] xform_re,
  output logic signed [31:0] xform_im
);

  // Cycle counter
  logic       running;
  logic [7:0] next_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 8'd0;
    end else if (frm_start) begin
      cycle <= 8'd1;
    end else begin
      cycle <= cycle + 8'd1;
    end
  end

  assign next_cycle = cycle + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || frm_restart) begin
      running <= 1'b0;
    end else if (frm_start) begin
      running <= 1'b1;
    end
  end

  // Records for the next cycle, index = block age
  logic [9:0] block_index;
  logic       first_frame;
  logic [3:0] block_framed;
  logic [3:0] block_opens;
  logic [3:0] block_closes;
  logic [8:0] window_updates;
  logic [8:0] window_ramps;
  logic [8:0] window_cleans;
  logic [1:0] old_slot;
  logic [1:0] new_slot;
  logic       bank;

  // Delay steps
  logic       armed;
  logic [9:0] ramp_block;
  logic       outstanding;
  logic       step_done;

  sa_sched_step u_step (
    .clk(clk),
    .rst_n(rst_n),
    .restart(frm_restart),
    .sync_beat(sync_beat),
    .running(running),
    .block_index(block_index),
    .ramp_valid(ramp_valid),
    .ramp_samples(ramp_samples),
    .mark_valid(mark_valid),
    .mark_beat(mark_beat),
    .step_done(step_done),
    .armed(armed),
    .ramp_block(ramp_block),
    .outstanding(outstanding),
    .step_samples(step_samples)
  );

  // Weight load
  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_WAIT_FIRST,
    LOAD_FIRST,
    LOAD_WAIT_SECOND,
    LOAD_SECOND
  } load_state_t;

  load_state_t load_state;
  logic [6:0]  load_count;
  logic [6:0]  load_position;
  logic        weights_loaded;
  logic        load_skip;
  logic        load_busy;
  logic        load_last;
  logic        load_bank;

  assign load_accept = cfg_load && load_state == LOAD_IDLE;
  assign load_busy = load_state != LOAD_IDLE;

  // Each gap writes one whole bank on its own count, so a re-framing in the middle of a gap
  // moves the cycle counter without cutting the bank short.
  always_comb begin
    load_write = 1'b0;
    load_position = load_count;
    load_bank = bank;
    case (load_state)
      LOAD_WAIT_FIRST: begin
        load_write = next_cycle == 8'd12;
        load_position = 7'd0;
      end
      LOAD_FIRST: begin
        load_write = 1'b1;
      end
      LOAD_WAIT_SECOND: begin
        load_write = next_cycle == 8'd12;
        load_position = 7'd0;
        load_bank = !bank;
      end
      LOAD_SECOND: begin
        load_write = 1'b1;
        load_bank = !bank;
      end
      default: begin
        load_write = 1'b0;
      end
    endcase
  end

  assign load_last = load_state == LOAD_SECOND && load_count == 7'd127;

  // Position p holds bin k = bitrev7(p), and k mod 4 sets the initial weight's quarter turn
  assign load_turns = {load_position[5], load_position[6]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_count <= 7'd0;
      weights_loaded <= 1'b0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_accept) begin
            load_state <= LOAD_WAIT_FIRST;
          end
        end
        LOAD_WAIT_FIRST: begin
          if (load_write) begin
            load_state <= LOAD_FIRST;
            load_count <= 7'd1;
          end
        end
        LOAD_FIRST: begin
          load_count <= load_count + 7'd1;
          if (load_count == 7'd127) begin
            load_state <= LOAD_WAIT_SECOND;
          end
        end
        LOAD_WAIT_SECOND: begin
          if (load_write) begin
            load_state <= LOAD_SECOND;
            load_count <= 7'd1;
          end
        end
        default: begin
          load_count <= load_count + 7'd1;
          if (load_last) begin
            load_state <= LOAD_IDLE;
            weights_loaded <= 1'b1;
          end
        end
      endcase
    end
  end

  // Window decision at frame start
  logic [9:0] frame_block;
  logic [9:0] to_ramp;
  logic [9:0] from_ramp;
  logic       forced;
  logic [1:0] position;
  logic [1:0] new_position;
  logic       frame_ok;
  logic       eligible;
  logic       clean;
  logic       eligible_now;
  logic       clean_now;
  logic       closes;
  logic       ramp_end;
  logic       updates;
  logic       cancelled;

  assign frame_block = running ? block_index : 10'd0;
  assign to_ramp = ramp_block - frame_block;
  assign from_ramp = frame_block - ramp_block;
  assign forced = armed && to_ramp <= 10'd3;
  assign ramp_end = armed && to_ramp == 10'd0;

  // The ramp window's blocks take the positions that make a window close at its block, and an
  // old-phase window closing one or two blocks before them is cancelled.
  always_comb begin
    if (forced) begin
      new_position = 2'(10'd3 - to_ramp);
    end else if (running) begin
      new_position = position + 2'd1;
    end else begin
      new_position = 2'd0;
    end
  end

  assign cancelled = armed && (to_ramp == 10'd4 || to_ramp == 10'd5);
  assign frame_ok = running && cfg_adapt && weights_loaded && !load_busy && !load_skip
    && !(armed && from_ramp >= 10'd1 && from_ramp <= 10'd5);
  assign eligible_now = (new_position == 2'd0) ? frame_ok : eligible && frame_ok;
  assign clean_now = (new_position == 2'd0) ? !outstanding : clean && !outstanding;
  assign closes = new_position == 2'd3;
  assign updates = ramp_end || (closes && eligible_now && !cancelled);

  // Record update
  logic       advance;
  logic [8:0] updates_next;
  logic [8:0] ramps_next;
  logic [8:0] cleans_next;

  assign advance = cycle == 8'd254 && !frm_start;

  // A load cancels every regular window in flight, and a ramp window unless the load ends
  // before its ramp change reads in the gap of age 3. The ages here are those of the records
  // written this cycle, whose first load gap is one or two blocks ahead.
  logic [1:0] load_offset;
  logic [8:0] load_cancels;
  logic       load_drops_step;

  assign load_offset = (cycle <= 8'd10 || cycle >= 8'd254) ? 2'd1 : 2'd2;

  always_comb begin
    updates_next = window_updates;
    ramps_next = window_ramps;
    cleans_next = window_cleans;
    if (frm_start) begin
      updates_next[0] = updates;
      ramps_next[0] = ramp_end;
      cleans_next[0] = closes && clean_now && !ramp_end;
    end else if (advance) begin
      updates_next = {window_updates[7:0], 1'b0};
      ramps_next = {window_ramps[7:0], 1'b0};
      cleans_next = {window_cleans[7:0], 1'b0};
      if (!weights_loaded) begin
        updates_next[3] = 1'b0;
      end
    end
    for (int age = 0; age < 9; age++) begin
      load_cancels[age] = !ramps_next[age] || age + int'(load_offset) >= 3;
    end
    load_drops_step = load_accept && |(updates_next & ramps_next & load_cancels);
    if (load_accept) begin
      updates_next = updates_next & ~load_cancels;
    end
    if (ramp_valid) begin
      cleans_next = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_framed <= 4'd0;
    end else if (frm_restart) begin
      block_framed <= advance ? {2'b00, block_framed[0], 1'b0} : {2'b00, block_framed[1:0]};
    end
    if (!rst_n) begin
      first_frame <= 1'b0;
    end else if (frm_start) begin
      first_frame <= !running;
    end else if (advance) begin
      first_frame <= 1'b0;
    end
    if (!rst_n || frm_restart) begin
      block_index <= 10'd0;
      block_opens <= 4'd0;
      block_closes <= 4'd0;
      window_updates <= 9'd0;
      window_ramps <= 9'd0;
      window_cleans <= 9'd0;
      position <= 2'd0;
      eligible <= 1'b0;
      clean <= 1'b0;
    end else begin
      window_updates <= updates_next;
      window_ramps <= ramps_next;
      window_cleans <= cleans_next;
      if (frm_start) begin
        if (!running) begin
          block_index <= 10'd0;
        end
        block_framed[0] <= 1'b1;
        block_opens[0] <= new_position == 2'd0;
        block_closes[0] <= closes;
        position <= new_position;
        eligible <= eligible_now;
        clean <= clean_now;
      end else if (advance) begin
        block_index <= block_index + 10'd1;
        block_framed <= {block_framed[2:0], 1'b0};
        block_opens <= {block_opens[2:0], 1'b0};
        block_closes <= {block_closes[2:0], 1'b0};
        if (running && !block_framed[0]) begin
          eligible <= 1'b0;
        end
      end
      if (load_accept) begin
        eligible <= 1'b0;
      end
      if (ramp_valid) begin
        clean <= 1'b0;
      end
    end
  end

  // Load skip: the first frame after a load is not used for adaptation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_skip <= 1'b0;
    end else if (load_last) begin
      load_skip <= 1'b1;
    end else if (frm_start) begin
      load_skip <= 1'b0;
    end
  end

  // Frame slots of the overlap buffer, block b in slot b mod 3
  logic [1:0] frame_slot;
  logic [1:0] last_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || frm_restart) begin
      frame_slot <= 2'd0;
      last_slot <= 2'd2;
    end else if (frm_start) begin
      frame_slot <= (frame_slot == 2'd2) ? 2'd0 : frame_slot + 2'd1;
      last_slot <= frame_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (frm_start) begin
      new_slot <= frame_slot;
      old_slot <= last_slot;
    end
  end

  // Bank swap
  // The last write of the second pass is at c = 139 of age 6, and the frame of that block
  // reads its first weight at c = 140, so the bank for the next cycle turns over here.
  logic swap;

  assign swap = window_updates[6] && next_cycle == 8'd139;
  // A step ends at its ramp's swap, at its frame if the ramp window did not update, or when a
  // load cancels the ramp window. A re-framing must not place a dropped step again.
  assign step_done = (swap && window_ramps[6])
    || (frm_start && armed && from_ramp == 10'd6 && !(window_updates[6] && window_ramps[6]))
    || load_drops_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= 1'b0;
    end else if (swap) begin
      bank <= !bank;
    end
  end

  // Memory ports
  logic       ports_rd_en;
  logic [6:0] ports_rd_addr;
  logic       word_zero;

  // A re-framing clears the records, and the ports follow them one cycle later. Resetting the
  // ports with it would drop a load write that is due in that cycle.
  sa_sched_ports u_ports (
    .clk(clk),
    .rst_n(rst_n),
    .next_cycle(next_cycle),
    .block_index(block_index[1:0]),
    .frame_new(block_framed[0]),
    .frame_new_first(first_frame),
    .frame_old(block_framed[1]),
    .old_slot(old_slot),
    .new_slot(new_slot),
    .block_valid(block_framed[3]),
    .block_first(block_opens[3]),
    .block_last(block_closes[3]),
    .block_ramp(window_ramps[3] && window_updates[3]),
    .window_update(window_updates[8:3]),
    .bank(bank),
    .load_write(load_write),
    .load_bank(load_bank),
    .load_position(load_position),
    .overlap_rd_en(ports_rd_en),
    .overlap_rd_addr(ports_rd_addr),
    .sched_write(sched_write),
    .sched_write_address(sched_write_address),
    .sched_write_halves(sched_write_halves),
    .sched_write_late(sched_write_late),
    .write_busy_ahead(write_busy_ahead),
    .acc_rd_en(acc_rd_en),
    .acc_rd_addr(acc_rd_addr),
    .acc_wr_en(acc_wr_en),
    .acc_wr_addr(acc_wr_addr),
    .spectrum_en(spectrum_en),
    .spectrum_wr_en(spectrum_wr_en),
    .spectrum_addr(spectrum_addr),
    .weight_en(weight_en),
    .weight_wr_en(weight_wr_en),
    .weight_addr(weight_addr)
  );

  // The first frame read of a block is due in the cycle in which frm_start arrives, so it is
  // the one port access that does not come from a flop.
  assign word_zero = frm_start && running;
  assign overlap_rd_en = ports_rd_en || word_zero;
  assign overlap_rd_addr = word_zero ? {last_slot, 5'd0} : ports_rd_addr;

  // Read data registers
  logic overlap_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlap_returned <= 1'b0;
      acc_returned <= 1'b0;
      spectrum_returned <= 1'b0;
      weight_returned <= 1'b0;
    end else begin
      overlap_returned <= overlap_rd_en;
      acc_returned <= acc_rd_en;
      spectrum_returned <= spectrum_en && !spectrum_wr_en;
      weight_returned <= weight_en && !weight_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (overlap_returned) begin
      overlap_word <= overlap_rd_data;
    end
  end

  // Transform input selection
  logic        select_frame;
  logic        select_high;
  logic        select_zero;
  logic        select_constraint;
  logic        select_scratch;
  logic        select_scratch_high;
  logic [23:0] frame_high;

  // A frame started before a re-framing keeps its input, so these clear with reset only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xform_first <= 1'b0;
      xform_inverse <= 1'b0;
      select_frame <= 1'b0;
      select_constraint <= 1'b0;
      select_scratch <= 1'b0;
    end else begin
      xform_first <= (block_framed[0] && next_cycle == 8'd2)
        || ((window_updates[3] || window_updates[4]) && next_cycle == 8'd130);
      xform_inverse <= window_updates[3] && next_cycle == 8'd130;
      select_frame <= block_framed[0] && next_cycle >= 8'd2 && next_cycle <= 8'd129;
      select_constraint <= (window_updates[3] && next_cycle >= 8'd130)
        || (window_updates[4] && next_cycle <= 8'd1);
      select_scratch <= window_updates[4] && next_cycle >= 8'd130 && next_cycle <= 8'd193;
    end
  end

  always_ff @(posedge clk) begin
    select_high <= next_cycle[0];
    select_zero <= first_frame && next_cycle < 8'd66;
    select_scratch_high <= next_cycle >= 8'd162;
    frame_high <= overlap_word[55:32];
  end

  logic [23:0] sample;
  logic [31:0] scratch_half;

  assign sample = select_high ? frame_high : overlap_word[23:0];
  assign scratch_half = select_scratch_high ? overlap_word[63:32] : overlap_word[31:0];

  always_comb begin
    if (select_frame && !select_zero) begin
      xform_re = {{4{sample[11]}}, sample[11:0], 16'd0};
      xform_im = {{4{sample[23]}}, sample[23:12], 16'd0};
    end else if (select_constraint) begin
      xform_re = constraint_re;
      xform_im = constraint_im;
    end else if (select_scratch) begin
      xform_re = {{2{scratch_half[15]}}, scratch_half[15:0], 14'd0};
      xform_im = {{2{scratch_half[31]}}, scratch_half[31:16], 14'd0};
    end else begin
      xform_re = 32'sd0;
      xform_im = 32'sd0;
    end
  end

  // Slot release: frame b has read block b-1 by c = 64
  always_ff @(posedge clk) begin
    if (!rst_n || frm_restart) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= block_framed[0] && !first_frame && next_cycle == 8'd64;
    end
  end

  // Schedule of the current cycle for the units. A re-framing lets the frames already
  // started finish their weighted spectrum, because the top still sends their beam.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_new <= 1'b0;
      frame_old <= 1'b0;
    end else begin
      frame_new <= block_framed[0];
      frame_old <= block_framed[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frm_restart) begin
      block_first <= 1'b0;
      block_ramp <= 1'b0;
      window_update <= 6'd0;
      window_ramp <= 6'd0;
      window_clean <= 1'b0;
    end else begin
      block_first <= block_opens[3];
      block_ramp <= window_ramps[3] && window_updates[3];
      window_update <= window_updates[8:3];
      window_ramp <= window_ramps[8:3];
      window_clean <= window_cleans[8];
    end
  end

  // Schedule invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!frm_start || !running || cycle == 8'd0);
    end
  end

endmodule
