// Sample ingress. Accepted beats are counted, packed two a word and written into one of three
// block slots of the overlap buffer, through a five-word buffer that waits while the schedule
// holds the write port. After a re-framing we drop beats until the one numbered sync_beat, and a
// block that finds all three slots taken is an overflow, after which we drop beats until the
// next re-framing. Beats marked with tuser are passed on with their number.
module sa_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] tdata,
  input  logic        tvalid,
  input  logic        tuser,
  input  logic        tready_sampled,
  input  logic        tready_now,
  output logic        tready_next,
  input  logic        frm_start,
  input  logic        frm_restart,
  input  logic [15:0] sync_beat,
  input  logic        slot_release,
  output logic        frm_ready_next,
  output logic [15:0] beat_count,
  output logic        overflow,
  output logic        mark_valid,
  output logic [15:0] mark_beat,

  // overlap buffer write port
  input  logic        sched_write,
  input  logic [6:0]  sched_write_address,
  input  logic [1:0]  sched_write_halves,
  input  logic        sched_write_late,
  input  logic [2:1]  write_busy_ahead,
  input  logic [63:0] late_word,
  input  logic [63:0] scratch_word,
  output logic        wr_en,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic [63:0] wr_mask
);

  // Four words cover the 16-cycle run of late products at one beat every two cycles, and the
  // fifth the beat that may already be on the port behind the registered tready.
  localparam int DEPTH = 5;

  // Beat count
  logic accept;

  assign accept = tvalid && tready_sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 16'd0;
    end else if (accept) begin
      beat_count <= beat_count + 16'd1;
    end
  end

  assign mark_valid = accept && tuser;
  assign mark_beat = beat_count;

  // Framing
  typedef enum logic [1:0] {
    COLLECT,
    WAIT_SYNC,
    DROP
  } state_t;

  state_t      state;
  logic [15:0] sync_target;
  logic [5:0]  sample_index;
  logic [1:0]  occupied;
  logic [1:0]  waiting;
  logic        has_low;
  logic [23:0] low_sample;
  logic        store;
  logic        block_begin;
  logic        word_done;

  assign block_begin = sample_index == 6'd0;
  assign store = accept && (state == COLLECT || (state == WAIT_SYNC && beat_count == sync_target))
    && !(block_begin && occupied == 2'd3);
  assign overflow = accept && state == COLLECT && block_begin && occupied == 2'd3;
  assign word_done = store && sample_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COLLECT;
      sync_target <= 16'd0;
      sample_index <= 6'd0;
      has_low <= 1'b0;
    end else if (frm_restart) begin
      state <= WAIT_SYNC;
      sync_target <= sync_beat;
      sample_index <= 6'd0;
      has_low <= 1'b0;
    end else begin
      if (overflow) begin
        state <= DROP;
      end else if (store) begin
        state <= COLLECT;
        sample_index <= sample_index + 6'd1;
        has_low <= !sample_index[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store && !sample_index[0]) begin
      low_sample <= tdata;
    end
  end

  // Slots: a block holds its slot from its first beat until the frame after it has read it as
  // the old half, and waits for framing from its last beat until its frame starts.
  logic block_taken;
  logic block_complete;

  assign block_taken = store && block_begin;
  assign block_complete = store && sample_index == 6'd63;

  logic [1:0] waiting_next;

  assign waiting_next = waiting + {1'b0, block_complete} - {1'b0, frm_start};

  // A frame started before a re-framing still releases its old slot, after the slots were
  // cleared, so a release with no slot occupied is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n || frm_restart) begin
      occupied <= 2'd0;
      waiting <= 2'd0;
    end else begin
      occupied <= occupied + {1'b0, block_taken} - {1'b0, slot_release && occupied != 2'd0};
      waiting <= waiting_next;
    end
  end

  assign frm_ready_next = rst_n && !frm_restart && waiting_next != 2'd0;

  // Write buffer
  // Words leave in the order of their addresses, so one address counter serves them all.
  logic [47:0] buffer [DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  count;
  logic [47:0] word;
  logic [6:0]  drain_address;
  logic        port_free;
  logic        pop;
  logic        bypass;
  logic        push;
  logic [2:0]  count_next;

  assign word = {tdata, low_sample};
  assign port_free = !sched_write;
  assign pop = port_free && count != 3'd0;
  assign bypass = port_free && count == 3'd0 && word_done;
  assign push = word_done && !bypass;
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || frm_restart) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
      drain_address <= 7'd0;
    end else begin
      count <= count_next;
      if (pop || bypass) begin
        if (drain_address[4:0] != 5'd31) begin
          drain_address <= drain_address + 7'd1;
        end else if (drain_address[6:5] == 2'd2) begin
          drain_address <= 7'd0;
        end else begin
          drain_address <= {drain_address[6:5] + 2'd1, 5'd0};
        end
      end
      if (push) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (pop) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[tail] <= word;
    end
  end

  // Ready: a beat let in now is stored two cycles later at the latest, by when the buffer must
  // still hold it. We count samples, the beat that may already be on the port and the words
  // that the port takes in the next two cycles.
  logic [4:0] samples_next;
  logic [4:0] demand;
  logic [4:0] room;

  assign samples_next = {count_next, 1'b0} + {4'd0, store ? !sample_index[0] : has_low};
  assign demand = samples_next + {4'd0, tready_now} + 5'd1;
  assign room = 5'(2 * DEPTH + 1) + {2'b00, !write_busy_ahead[1], 1'b0} + {2'b00, !write_busy_ahead[2], 1'b0};
  assign tready_next = rst_n && demand <= room;

  // Port registers
  logic [47:0] port_word;
  logic [1:0]  port_halves;
  logic        port_late;
  logic        port_scheduled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= sched_write || pop || bypass;
    end
  end

  always_ff @(posedge clk) begin
    port_scheduled <= sched_write;
    port_late <= sched_write_late;
    if (sched_write) begin
      wr_addr <= sched_write_address;
      port_halves <= sched_write_halves;
    end else begin
      wr_addr <= drain_address;
      port_halves <= 2'b11;
      port_word <= pop ? buffer[head] : word;
    end
  end

  // The late products come straight from the product register in the cycle of their write
  always_comb begin
    if (port_scheduled && port_late) begin
      wr_data = late_word;
    end else if (port_scheduled) begin
      wr_data = scratch_word;
    end else begin
      wr_data = {8'd0, port_word[47:24], 8'd0, port_word[23:0]};
    end
  end

  assign wr_mask = {{32{port_halves[1]}}, {32{port_halves[0]}}};

  // Buffer and framing invariants
  always_ff @(posedge clk) begin
    if (rst_n && !frm_restart) begin
      assert (count_next <= 3'(DEPTH));
      assert (!frm_start || waiting != 2'd0);
    end
  end

endmodule
