// Subarray partition: ingress, transform, weighting, gradient and update around five memories,
// with every port registered at the boundary
module dbf_subarray (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // samples, south edge
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  // framing
  output logic        frm_ready,
  input  logic        frm_start,
  input  logic        frm_restart,
  input  logic [15:0] sync_beat,
  output logic [15:0] beat_count,

  // spectra
  output logic [31:0] spec_data,
  output logic        spec_valid,
  input  logic [31:0] err_data,
  input  logic        err_valid,

  // phase slope and delay steps
  output logic [23:0] slope_data,
  output logic        slope_valid,
  output logic        slope_settled,
  input  logic        ramp_valid,
  input  logic [7:0]  ramp_samples,

  // configuration and status
  input  logic        cfg_adapt,
  input  logic [3:0]  cfg_mu_shift,
  input  logic [15:0] cfg_init_gain,
  input  logic        cfg_load,
  output logic        stat_overflow
);

  logic clk;

  assign clk = core_clk;

  // Scan chains are stitched at scan insertion
  assign scan_out = 2'b00;

  // Input registers
  logic        rst_q;
  logic [23:0] tdata_q;
  logic        tvalid_q;
  logic        tuser_q;
  logic        frm_start_q;
  logic        frm_restart_q;
  logic [15:0] sync_beat_q;
  logic [31:0] err_data_q;
  logic        err_valid_q;
  logic        ramp_valid_q;
  logic [7:0]  ramp_samples_q;
  logic        cfg_adapt_q;
  logic [3:0]  cfg_mu_shift_q;
  logic [15:0] cfg_init_gain_q;
  logic        cfg_load_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tvalid_q <= 1'b0;
      frm_start_q <= 1'b0;
      frm_restart_q <= 1'b0;
      err_valid_q <= 1'b0;
      ramp_valid_q <= 1'b0;
      cfg_adapt_q <= 1'b0;
      cfg_load_q <= 1'b0;
    end else begin
      tvalid_q <= s_axis_tvalid;
      frm_start_q <= frm_start;
      frm_restart_q <= frm_restart;
      err_valid_q <= err_valid;
      ramp_valid_q <= ramp_valid;
      cfg_adapt_q <= cfg_adapt;
      cfg_load_q <= cfg_load;
    end
  end

  always_ff @(posedge clk) begin
    tdata_q <= s_axis_tdata;
    tuser_q <= s_axis_tuser;
    sync_beat_q <= sync_beat;
    err_data_q <= err_data;
    ramp_samples_q <= ramp_samples;
    cfg_mu_shift_q <= cfg_mu_shift;
    cfg_init_gain_q <= cfg_init_gain;
  end

  // Output registers
  logic        tready_next;
  logic        tready_sampled;
  logic        frm_ready_next;
  logic [15:0] beat_number;
  logic        overflow;
  logic [31:0] spec_word;
  logic        spec_word_valid;
  logic [23:0] slope_word;
  logic        slope_word_valid;
  logic        slope_word_settled;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s_axis_tready <= 1'b0;
      tready_sampled <= 1'b0;
      frm_ready <= 1'b0;
      spec_valid <= 1'b0;
      slope_valid <= 1'b0;
      stat_overflow <= 1'b0;
    end else begin
      s_axis_tready <= tready_next;
      tready_sampled <= s_axis_tready;
      frm_ready <= frm_ready_next;
      spec_valid <= spec_word_valid;
      slope_valid <= slope_word_valid;
      stat_overflow <= overflow;
    end
  end

  always_ff @(posedge clk) begin
    beat_count <= beat_number;
    spec_data <= spec_word;
    slope_data <= slope_word;
    slope_settled <= slope_word_settled;
  end

  // Schedule
  logic [7:0]  cycle;
  logic        frame_new;
  logic        frame_old;
  logic        block_first;
  logic        block_ramp;
  logic [8:3]  window_update;
  logic [8:3]  window_ramp;
  logic        window_clean;
  logic [7:0]  step_samples;
  logic        load_accept;
  logic        load_write;
  logic [1:0]  load_turns;
  logic        slot_release;
  logic        mark_valid;
  logic [15:0] mark_beat;

  // Memory ports
  logic        overlap_wr_en;
  logic [6:0]  overlap_wr_addr;
  logic [63:0] overlap_wr_data;
  logic [63:0] overlap_wr_mask;
  logic        overlap_rd_en;
  logic [6:0]  overlap_rd_addr;
  logic [63:0] overlap_rd_data;
  logic [63:0] overlap_word;
  logic        sched_write;
  logic [6:0]  sched_write_address;
  logic [1:0]  sched_write_halves;
  logic        sched_write_late;
  logic [2:1]  write_busy_ahead;
  logic        acc_rd_en;
  logic [6:0]  acc_rd_addr;
  logic [63:0] acc_rd_data;
  logic        acc_wr_en;
  logic [6:0]  acc_wr_addr;
  logic [63:0] acc_wr_data;
  logic        acc_returned;
  logic        spectrum_en;
  logic        spectrum_wr_en;
  logic [7:0]  spectrum_addr;
  logic [63:0] spectrum_wr_data;
  logic [63:0] spectrum_rd_data;
  logic        spectrum_returned;
  logic        weight_en;
  logic        weight_wr_en;
  logic [7:0]  weight_addr;
  logic [31:0] weight_wr_data;
  logic [31:0] weight_rd_data;
  logic        weight_returned;
  logic [31:0] weight_word;

  // Transform
  logic               xform_in_first;
  logic               xform_in_inverse;
  logic signed [31:0] xform_in_re;
  logic signed [31:0] xform_in_im;
  logic               xform_out_first;
  logic               xform_out_inverse;
  logic signed [22:0] xform_out_re;
  logic signed [22:0] xform_out_im;

  // Shared products and operands
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic [31:0]        gradient_operand;
  logic [31:0]        error_bin;
  logic [31:0]        ramp_operand;
  logic signed [17:0] ramp_change_re;
  logic signed [17:0] ramp_change_im;
  logic [63:0]        late_word;
  logic [63:0]        scratch_word;
  logic signed [31:0] constraint_re;
  logic signed [31:0] constraint_im;

  sa_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_q),
    .tdata(tdata_q),
    .tvalid(tvalid_q),
    .tuser(tuser_q),
    .tready_sampled(tready_sampled),
    .tready_now(s_axis_tready),
    .tready_next(tready_next),
    .frm_start(frm_start_q),
    .frm_restart(frm_restart_q),
    .sync_beat(sync_beat_q),
    .slot_release(slot_release),
    .frm_ready_next(frm_ready_next),
    .beat_count(beat_number),
    .overflow(overflow),
    .mark_valid(mark_valid),
    .mark_beat(mark_beat),
    .sched_write(sched_write),
    .sched_write_address(sched_write_address),
    .sched_write_halves(sched_write_halves),
    .sched_write_late(sched_write_late),
    .write_busy_ahead(write_busy_ahead),
    .late_word(late_word),
    .scratch_word(scratch_word),
    .wr_en(overlap_wr_en),
    .wr_addr(overlap_wr_addr),
    .wr_data(overlap_wr_data),
    .wr_mask(overlap_wr_mask)
  );

  sa_sched u_sched (
    .clk(clk),
    .rst_n(rst_q),
    .frm_start(frm_start_q),
    .frm_restart(frm_restart_q),
    .sync_beat(sync_beat_q),
    .cfg_adapt(cfg_adapt_q),
    .cfg_load(cfg_load_q),
    .ramp_valid(ramp_valid_q),
    .ramp_samples(ramp_samples_q),
    .mark_valid(mark_valid),
    .mark_beat(mark_beat),
    .cycle(cycle),
    .frame_new(frame_new),
    .frame_old(frame_old),
    .block_first(block_first),
    .block_ramp(block_ramp),
    .window_update(window_update),
    .window_ramp(window_ramp),
    .window_clean(window_clean),
    .step_samples(step_samples),
    .load_accept(load_accept),
    .load_write(load_write),
    .load_turns(load_turns),
    .slot_release(slot_release),
    .overlap_rd_en(overlap_rd_en),
    .overlap_rd_addr(overlap_rd_addr),
    .overlap_rd_data(overlap_rd_data),
    .overlap_word(overlap_word),
    .sched_write(sched_write),
    .sched_write_address(sched_write_address),
    .sched_write_halves(sched_write_halves),
    .sched_write_late(sched_write_late),
    .write_busy_ahead(write_busy_ahead),
    .acc_rd_en(acc_rd_en),
    .acc_rd_addr(acc_rd_addr),
    .acc_wr_en(acc_wr_en),
    .acc_wr_addr(acc_wr_addr),
    .acc_returned(acc_returned),
    .spectrum_en(spectrum_en),
    .spectrum_wr_en(spectrum_wr_en),
    .spectrum_addr(spectrum_addr),
    .spectrum_returned(spectrum_returned),
    .weight_en(weight_en),
    .weight_wr_en(weight_wr_en),
    .weight_addr(weight_addr),
    .weight_returned(weight_returned),
    .constraint_re(constraint_re),
    .constraint_im(constraint_im),
    .xform_first(xform_in_first),
    .xform_inverse(xform_in_inverse),
    .xform_re(xform_in_re),
    .xform_im(xform_in_im)
  );

  // The transform keeps the 128-cycle grid of its first frame after reset. The top keeps
  // frm_start on that grid after a re-framing, so frames in flight run to their end.
  logic xform_rst_n;

  assign xform_rst_n = rst_q;

  sa_xform u_xform (
    .clk(clk),
    .rst_n(xform_rst_n),
    .in_first(xform_in_first),
    .in_inverse(xform_in_inverse),
    .in_re(xform_in_re),
    .in_im(xform_in_im),
    .out_first(xform_out_first),
    .out_inverse(xform_out_inverse),
    .out_re(xform_out_re),
    .out_im(xform_out_im)
  );

  sa_weight u_weight (
    .clk(clk),
    .rst_n(rst_q),
    .cycle(cycle),
    .frame_new(frame_new),
    .frame_old(frame_old),
    .block_ramp(block_ramp),
    .xform_re(xform_out_re),
    .xform_im(xform_out_im),
    .weight_rd_data(weight_rd_data),
    .weight_returned(weight_returned),
    .weight_word(weight_word),
    .gradient_operand(gradient_operand),
    .error_bin(error_bin),
    .ramp_operand(ramp_operand),
    .spectrum_wr_data(spectrum_wr_data),
    .product_re(product_re),
    .product_im(product_im),
    .spec_data(spec_word),
    .spec_valid(spec_word_valid)
  );

  sa_grad u_grad (
    .clk(clk),
    .cycle(cycle),
    .block_first(block_first),
    .block_ramp(block_ramp),
    .window_ramp(window_ramp[4:3]),
    .spectrum_rd_data(spectrum_rd_data),
    .spectrum_returned(spectrum_returned),
    .err_data(err_data_q),
    .err_valid(err_valid_q),
    .gradient_operand(gradient_operand),
    .error_bin(error_bin),
    .product_re(product_re),
    .product_im(product_im),
    .ramp_change_re(ramp_change_re),
    .ramp_change_im(ramp_change_im),
    .late_word(late_word),
    .acc_rd_data(acc_rd_data),
    .acc_returned(acc_returned),
    .acc_wr_data(acc_wr_data),
    .overlap_word(overlap_word),
    .constraint_re(constraint_re),
    .constraint_im(constraint_im)
  );

  sa_update u_update (
    .clk(clk),
    .rst_n(rst_q),
    .cycle(cycle),
    .window_update(window_update),
    .window_ramp(window_ramp),
    .window_clean(window_clean),
    .step_samples(step_samples),
    .cfg_mu_shift(cfg_mu_shift_q),
    .cfg_init_gain(cfg_init_gain_q),
    .load_accept(load_accept),
    .load_write(load_write),
    .load_turns(load_turns),
    .xform_re(xform_out_re),
    .xform_im(xform_out_im),
    .weight_word(weight_word),
    .product_re(product_re),
    .product_im(product_im),
    .overlap_word(overlap_word),
    .ramp_operand(ramp_operand),
    .ramp_change_re(ramp_change_re),
    .ramp_change_im(ramp_change_im),
    .scratch_word(scratch_word),
    .weight_wr_data(weight_wr_data),
    .slope_data(slope_word),
    .slope_valid(slope_word_valid),
    .slope_settled(slope_word_settled)
  );

  // Memories
  mem_rf_128x64 u_overlap (
    .clk(clk),
    .wr_en(overlap_wr_en),
    .wr_addr(overlap_wr_addr),
    .wr_data(overlap_wr_data),
    .wr_mask(overlap_wr_mask),
    .rd_en(overlap_rd_en),
    .rd_addr(overlap_rd_addr),
    .rd_data(overlap_rd_data)
  );

  mem_rf_128x64 u_accumulator (
    .clk(clk),
    .wr_en(acc_wr_en),
    .wr_addr(acc_wr_addr),
    .wr_data(acc_wr_data),
    .wr_mask({64{1'b1}}),
    .rd_en(acc_rd_en),
    .rd_addr(acc_rd_addr),
    .rd_data(acc_rd_data)
  );

  mem_sp_256x64 u_spectrum (
    .clk(clk),
    .en(spectrum_en),
    .wr_en(spectrum_wr_en),
    .addr(spectrum_addr),
    .wr_data(spectrum_wr_data),
    .rd_data(spectrum_rd_data)
  );

  mem_sp_256x32 u_weights (
    .clk(clk),
    .en(weight_en),
    .wr_en(weight_wr_en),
    .addr(weight_addr),
    .wr_data(weight_wr_data),
    .rd_data(weight_rd_data)
  );

  // Schedule invariants at the memory pins
  // The frame after the second update pass must read the bank that the pass wrote, and the
  // frame after the first pass the other one.
  logic last_write_bank;

  always_ff @(posedge clk) begin
    if (weight_en && weight_wr_en) begin
      last_write_bank <= weight_addr[7];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      assert (!(overlap_wr_en && overlap_rd_en && overlap_wr_addr == overlap_rd_addr));
      assert (!(acc_wr_en && acc_rd_en && acc_wr_addr == acc_rd_addr));
      if (cycle == 8'd140 && weight_en && !weight_wr_en && window_update[6]) begin
        assert (weight_addr[7] == last_write_bank);
      end
      if (cycle == 8'd140 && weight_en && !weight_wr_en && window_update[5]) begin
        assert (weight_addr[7] != last_write_bank);
      end
      if (xform_out_first) begin
        assert (cycle == 8'd140 || cycle == 8'd12);
      end
      if (xform_out_first && cycle == 8'd12 && window_update[4]) begin
        assert (xform_out_inverse);
      end
    end
  end

endmodule
