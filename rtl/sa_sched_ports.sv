// Memory port sequencing, decoded one cycle ahead so that every port is driven from flops
module sa_sched_ports (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] next_cycle,
  input  logic [1:0] block_index,
  input  logic       frame_new,
  input  logic       frame_new_first,
  input  logic       frame_old,
  input  logic [1:0] old_slot,
  input  logic [1:0] new_slot,
  input  logic       block_valid,
  input  logic       block_first,
  input  logic       block_last,
  input  logic       block_ramp,
  input  logic [8:3] window_update,
  input  logic       bank,
  input  logic       load_write,
  input  logic       load_bank,
  input  logic [6:0] load_position,

  // overlap buffer read port and scheduled writes
  output logic       overlap_rd_en,
  output logic [6:0] overlap_rd_addr,
  output logic       sched_write,
  output logic [6:0] sched_write_address,
  output logic [1:0] sched_write_halves,
  output logic       sched_write_late,
  output logic [2:1] write_busy_ahead,

  // accumulators
  output logic       acc_rd_en,
  output logic [6:0] acc_rd_addr,
  output logic       acc_wr_en,
  output logic [6:0] acc_wr_addr,

  // spectrum delay
  output logic       spectrum_en,
  output logic       spectrum_wr_en,
  output logic [7:0] spectrum_addr,

  // weights
  output logic       weight_en,
  output logic       weight_wr_en,
  output logic [7:0] weight_addr
);

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    bitrev7 = {value[0], value[1], value[2], value[3], value[4], value[5], value[6]};
  endfunction

  function automatic logic at_most_one(input logic [4:0] requests);
    at_most_one = (requests & (requests - 5'd1)) == 5'd0;
  endfunction

  logic [7:0] c;

  assign c = next_cycle;

  // Block indices of the frames at ages 0, 1 and 3, modulo 4
  logic [1:0] index_new;
  logic [1:0] index_old;
  logic [1:0] index_block;

  assign index_new = block_index;
  assign index_old = block_index - 2'd1;
  assign index_block = block_index - 2'd3;

  // Overlap buffer reads
  logic       frame_read;
  logic       late_read;
  logic       scratch_read;
  logic       increment_read;
  logic [6:3] late_index;
  logic [3:0] late_word;
  logic [4:0] increment_word;

  assign frame_read = frame_new && !c[0] && c >= 8'd2 && c <= 8'd126 && !(frame_new_first && c < 8'd64);
  assign late_read = window_update[3] && !block_ramp && c >= 8'd134 && c <= 8'd254 && c[2:0] == 3'd6;
  assign scratch_read = window_update[4] && c >= 8'd128 && c <= 8'd191;
  assign increment_read = window_update[6] && c >= 8'd11 && c <= 8'd135 && c[1:0] == 2'd3;
  assign late_index = 4'((c - 8'd127) >> 3);
  assign late_word = {late_index[3], late_index[4], late_index[5], late_index[6]};
  assign increment_word = 5'((c - 8'd11) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlap_rd_en <= 1'b0;
    end else begin
      overlap_rd_en <= frame_read || late_read || scratch_read || increment_read;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_read) begin
      overlap_rd_addr <= {c < 8'd64 ? old_slot : new_slot, c[5:1]};
    end else if (late_read) begin
      overlap_rd_addr <= {3'b110, late_word};
    end else if (scratch_read) begin
      overlap_rd_addr <= {2'b11, c[4:0]};
    end else begin
      overlap_rd_addr <= {2'b11, increment_word};
    end
  end

  // Scheduled overlap buffer writes, which the ingress works around
  function automatic logic write_busy(input logic [7:0] at);
    write_busy = (block_valid && block_last && !block_ramp && at >= 8'd128 && at <= 8'd143)
      || (window_update[4] && at[0] && at >= 8'd13 && at <= 8'd139)
      || (window_update[5] && at >= 8'd17 && at <= 8'd141 && at[1:0] == 2'd1);
  endfunction

  logic       late_write;
  logic       time_write;
  logic       increment_write;
  logic [5:0] time_sample;
  logic [4:0] increment_write_word;

  assign late_write = block_valid && block_last && !block_ramp && c >= 8'd128 && c <= 8'd143;
  assign time_write = window_update[4] && c[0] && c >= 8'd13 && c <= 8'd139;
  assign increment_write = window_update[5] && c >= 8'd17 && c <= 8'd141 && c[1:0] == 2'd1;
  assign time_sample = 6'(bitrev7(7'(c - 8'd13)));
  assign increment_write_word = 5'((c - 8'd17) >> 2);

  // The ingress registers these with its own words, so they are decoded for the next cycle
  // and left unregistered here.
  assign sched_write = late_write || time_write || increment_write;
  assign sched_write_late = late_write;

  always_comb begin
    if (late_write) begin
      sched_write_address = {3'b110, c[3:0]};
      sched_write_halves = 2'b11;
    end else if (time_write) begin
      sched_write_address = {2'b11, time_sample[4:0]};
      sched_write_halves = time_sample[5] ? 2'b10 : 2'b01;
    end else begin
      sched_write_address = {2'b11, increment_write_word};
      sched_write_halves = 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy_ahead <= 2'b00;
    end else begin
      write_busy_ahead <= {write_busy(c + 8'd3), write_busy(c + 8'd2)};
    end
  end

  // Accumulators
  // The first block of a window writes P alone, and the last block adds positions 112 to 127
  // in the scratch instead, so neither reads those positions here.
  logic accumulate_read;
  logic constraint_read;
  logic accumulate_write;

  assign accumulate_read = block_valid && !block_first && !block_ramp && c >= 8'd14 && c <= 8'd141
    && !(block_last && c >= 8'd126);
  assign constraint_read = window_update[3] && c >= 8'd127 && c <= 8'd254;
  assign accumulate_write = block_valid && c >= 8'd17 && c <= 8'd144
    && !(block_last && !block_ramp && c >= 8'd129);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_rd_en <= 1'b0;
      acc_wr_en <= 1'b0;
    end else begin
      acc_rd_en <= accumulate_read || constraint_read;
      acc_wr_en <= accumulate_write;
    end
  end

  always_ff @(posedge clk) begin
    acc_rd_addr <= constraint_read ? bitrev7(7'(c - 8'd127)) : 7'(c - 8'd14);
    acc_wr_addr <= 7'(c - 8'd17);
  end

  // Spectrum delay
  logic spectrum_write_new;
  logic spectrum_write_old;
  logic spectrum_read;

  assign spectrum_write_new = frame_new && !c[0] && c >= 8'd142 && c <= 8'd254;
  assign spectrum_write_old = frame_old && !c[0] && c <= 8'd12;
  assign spectrum_read = block_valid && c[0] && c >= 8'd11 && c <= 8'd137;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spectrum_en <= 1'b0;
      spectrum_wr_en <= 1'b0;
    end else begin
      spectrum_en <= spectrum_write_new || spectrum_write_old || spectrum_read;
      spectrum_wr_en <= spectrum_write_new || spectrum_write_old;
    end
  end

  logic [5:0] spectrum_new_word;
  logic [5:0] spectrum_old_word;
  logic [5:0] spectrum_read_word;

  assign spectrum_new_word = 6'((c - 8'd142) >> 1);
  assign spectrum_old_word = 6'((c + 8'd114) >> 1);
  assign spectrum_read_word = 6'((c - 8'd11) >> 1);

  always_ff @(posedge clk) begin
    if (spectrum_write_new) begin
      spectrum_addr <= {index_new, spectrum_new_word};
    end else if (spectrum_write_old) begin
      spectrum_addr <= {index_old, spectrum_old_word};
    end else begin
      spectrum_addr <= {index_block, spectrum_read_word};
    end
  end

  // Weights
  // The gap, c = 12 to 139, serves the ramp change reads, the read-back and the two update
  // passes of different windows, or the weight load. In a pass the m-th position is read at
  // gap cycle m (m up to 2) or 2m - 2, and written at 2m + 3 (m up to 60) or m + 64.
  logic       gap;
  logic [6:0] gap_cycle;
  logic       multiply_read;
  logic [6:0] multiply_position;
  logic       ramp_read;
  logic       readback_read;
  logic       pass;
  logic       pass_read;
  logic       pass_write;
  logic [5:0] pass_index;
  logic [6:0] pass_position;

  assign gap = c >= 8'd12 && c <= 8'd139;
  assign gap_cycle = 7'(c - 8'd12);
  assign multiply_read = (frame_new && c >= 8'd140) || (frame_old && c <= 8'd11);
  assign multiply_position = 7'(c - 8'd140);
  assign ramp_read = gap && window_update[3] && block_ramp;
  assign readback_read = gap && window_update[8];
  assign pass = gap && (window_update[5] || window_update[6]);
  assign pass_read = pass && (gap_cycle <= 7'd1 || (!gap_cycle[0] && gap_cycle <= 7'd124));
  assign pass_write = pass && !pass_read;

  // The first pass takes the positions whose bit 1 is clear, as their gradient leaves the
  // transform just in time, and the second pass takes the others from the scratch.
  always_comb begin
    if (gap_cycle <= 7'd1) begin
      pass_index = gap_cycle[5:0];
    end else if (pass_read) begin
      pass_index = gap_cycle[6:1] + 6'd1;
    end else if (gap_cycle >= 7'd125) begin
      pass_index = 6'(gap_cycle - 7'd64);
    end else begin
      pass_index = 6'((gap_cycle - 7'd3) >> 1);
    end
  end

  assign pass_position = {pass_index[5:1], window_update[6], pass_index[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_en <= 1'b0;
      weight_wr_en <= 1'b0;
    end else begin
      weight_en <= multiply_read || ramp_read || readback_read || pass || load_write;
      weight_wr_en <= pass_write || load_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      weight_addr <= {load_bank, load_position};
    end else if (multiply_read) begin
      weight_addr <= {bank, multiply_position};
    end else if (readback_read) begin
      weight_addr <= {bank, bitrev7(gap_cycle)};
    end else if (pass_write) begin
      weight_addr <= {!bank, pass_position};
    end else if (pass_read) begin
      weight_addr <= {bank, pass_position};
    end else begin
      weight_addr <= {bank, gap_cycle};
    end
  end

  // Schedule invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (at_most_one({1'b0, frame_read, late_read, scratch_read, increment_read}));
      assert (at_most_one({2'b00, late_write, time_write, increment_write}));
      assert (at_most_one({multiply_read, ramp_read, readback_read, pass, load_write}));
      assert (at_most_one({2'b00, spectrum_write_new, spectrum_write_old, spectrum_read}));
      assert (!(accumulate_read && constraint_read));
    end
  end

endmodule
