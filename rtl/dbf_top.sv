// Mistley-DBF top level. Four subarray partitions send weighted spectra that we sum, transform
// back and send out as the beam, and the constant-modulus error of the beam returns to them as a
// spectrum through the same shared transform. The top also frames the partitions, turns their
// phase slopes into delay requests and holds the AXI4-Lite registers.
module dbf_top (
  input  logic core_clk,
  input  logic ctl_clk,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out,

  input  logic [23:0] s_axis_sa0_tdata,
  input  logic s_axis_sa0_tvalid,
  input  logic s_axis_sa0_tuser,
  output logic s_axis_sa0_tready,

  input  logic [23:0] s_axis_sa1_tdata,
  input  logic s_axis_sa1_tvalid,
  input  logic s_axis_sa1_tuser,
  output logic s_axis_sa1_tready,

  input  logic [23:0] s_axis_sa2_tdata,
  input  logic s_axis_sa2_tvalid,
  input  logic s_axis_sa2_tuser,
  output logic s_axis_sa2_tready,

  input  logic [23:0] s_axis_sa3_tdata,
  input  logic s_axis_sa3_tvalid,
  input  logic s_axis_sa3_tuser,
  output logic s_axis_sa3_tready,

  output logic [31:0] m_axis_beam_tdata,
  output logic m_axis_beam_tvalid,
  output logic m_axis_beam_tlast,
  input  logic m_axis_beam_tready,

  output logic dly_valid,
  output logic [1:0] dly_index,
  output logic [7:0] dly_samples,
  input  logic dly_ready,

  input  logic [7:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  input  logic s_axil_bready,
  input  logic [7:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  input  logic s_axil_rready,
  output logic s_axil_awready,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid
);

  // Resets
  logic core_sync_n;
  logic ctl_sync_n;

  cell_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .raw_n(core_rst_n),
    .sync_n(core_sync_n)
  );

  cell_reset_sync u_ctl_reset_sync (
    .clk(ctl_clk),
    .raw_n(ctl_rst_n),
    .sync_n(ctl_sync_n)
  );

  // The partitions and the top's core logic take the synchronized reset two registers later,
  // so all of them leave reset in the same cycle. Each partition gets its own copy of the
  // second register, kept apart from the others so that it can be placed next to it.
  logic reset_stage_n;
  logic [3:0] partition_reset_n;
  logic top_reset_n;

  always_ff @(posedge core_clk) begin
    reset_stage_n <= core_sync_n;
    top_reset_n <= reset_stage_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    partition_reset_n[0] <= reset_stage_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    partition_reset_n[1] <= reset_stage_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    partition_reset_n[2] <= reset_stage_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    partition_reset_n[3] <= reset_stage_n;
  end

  // Port enables
  // Each port group has an enable register of its own, placed at its port, so that the reset
  // distribution reaches no port or partition stream input through logic. The enables fall on
  // the third edge after core_rst_n falls, and the registers behind the ports take the reset
  // two edges later. They rise 4 cycles after the synchronized reset ends.
  logic [2:0] release_delay;
  logic port_open;
  logic [3:0] stream_enable;
  logic request_enable;

  always_ff @(posedge core_clk) begin
    release_delay <= {release_delay[1:0], core_sync_n};
  end

  assign port_open = core_sync_n && release_delay[2];

  (* keep *) always_ff @(posedge core_clk) begin
    stream_enable[0] <= port_open;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    stream_enable[1] <= port_open;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    stream_enable[2] <= port_open;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    stream_enable[3] <= port_open;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    request_enable <= port_open;
  end

  // Configuration
  logic cfg_adapt;
  logic cfg_delay_enable;
  logic [3:0] cfg_mu_shift;
  logic [15:0] cfg_modulus;
  logic [7:0] cfg_threshold;
  logic [15:0] cfg_init_gain;
  logic cfg_load;
  logic partition_adapt;
  logic [3:0] partition_mu_shift;
  logic [15:0] partition_init_gain;
  logic partition_load;

  always_ff @(posedge core_clk) begin
    partition_adapt <= cfg_adapt;
    partition_mu_shift <= cfg_mu_shift;
    partition_init_gain <= cfg_init_gain;
  end

  always_ff @(posedge core_clk) begin
    if (!top_reset_n) begin
      partition_load <= 1'b0;
    end else begin
      partition_load <= cfg_load;
    end
  end

  // Status
  logic st_locked;
  logic st_loading;
  logic st_step_pending;
  logic ev_lock_lost;
  logic ev_overflow;
  logic ev_missed_block;
  logic ev_beam_dropped;
  logic ev_delay_step;

  top_csr u_csr (
    .ctl_clk(ctl_clk),
    .core_clk(core_clk),
    .ctl_rst_n(ctl_sync_n),
    .core_rst_n(core_sync_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_adapt(cfg_adapt),
    .cfg_delay_enable(cfg_delay_enable),
    .cfg_mu_shift(cfg_mu_shift),
    .cfg_modulus(cfg_modulus),
    .cfg_threshold(cfg_threshold),
    .cfg_init_gain(cfg_init_gain),
    .cfg_load(cfg_load),
    .cfg_clear(),
    .st_locked(st_locked),
    .st_loading(st_loading),
    .st_step_pending(st_step_pending),
    .ev_lock_lost(ev_lock_lost),
    .ev_overflow(ev_overflow),
    .ev_missed_block(ev_missed_block),
    .ev_beam_dropped(ev_beam_dropped),
    .ev_delay_step(ev_delay_step)
  );

  // Partitions
  logic [3:0] sa_tready;
  logic [3:0] frm_ready;
  logic [3:0] stat_overflow;
  logic [15:0] beat_count [4];
  logic [31:0] spec_data [4];
  logic [31:0] err_data [4];
  logic [3:0] err_valid;
  logic [23:0] slope_data [4];
  logic [3:0] slope_valid;
  logic [3:0] slope_settled;
  logic [3:0] ramp_valid;
  logic [7:0] ramp_samples;
  logic frm_start;
  logic frm_restart;
  logic [15:0] sync_beat;

  dbf_subarray u_sa0 (
    .core_clk(core_clk),
    .rst_n(partition_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .s_axis_tdata(s_axis_sa0_tdata),
    .s_axis_tvalid(s_axis_sa0_tvalid && stream_enable[0]),
    .s_axis_tuser(s_axis_sa0_tuser),
    .s_axis_tready(sa_tready[0]),
    .frm_ready(frm_ready[0]),
    .frm_start(frm_start),
    .frm_restart(frm_restart),
    .sync_beat(sync_beat),
    .beat_count(beat_count[0]),
    .spec_data(spec_data[0]),
    .spec_valid(),
    .err_data(err_data[0]),
    .err_valid(err_valid[0]),
    .slope_data(slope_data[0]),
    .slope_valid(slope_valid[0]),
    .slope_settled(slope_settled[0]),
    .ramp_valid(ramp_valid[0]),
    .ramp_samples(ramp_samples),
    .cfg_adapt(partition_adapt),
    .cfg_mu_shift(partition_mu_shift),
    .cfg_init_gain(partition_init_gain),
    .cfg_load(partition_load),
    .stat_overflow(stat_overflow[0])
  );

  dbf_subarray u_sa1 (
    .core_clk(core_clk),
    .rst_n(partition_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .s_axis_tdata(s_axis_sa1_tdata),
    .s_axis_tvalid(s_axis_sa1_tvalid && stream_enable[1]),
    .s_axis_tuser(s_axis_sa1_tuser),
    .s_axis_tready(sa_tready[1]),
    .frm_ready(frm_ready[1]),
    .frm_start(frm_start),
    .frm_restart(frm_restart),
    .sync_beat(sync_beat),
    .beat_count(beat_count[1]),
    .spec_data(spec_data[1]),
    .spec_valid(),
    .err_data(err_data[1]),
    .err_valid(err_valid[1]),
    .slope_data(slope_data[1]),
    .slope_valid(slope_valid[1]),
    .slope_settled(slope_settled[1]),
    .ramp_valid(ramp_valid[1]),
    .ramp_samples(ramp_samples),
    .cfg_adapt(partition_adapt),
    .cfg_mu_shift(partition_mu_shift),
    .cfg_init_gain(partition_init_gain),
    .cfg_load(partition_load),
    .stat_overflow(stat_overflow[1])
  );

  dbf_subarray u_sa2 (
    .core_clk(core_clk),
    .rst_n(partition_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .s_axis_tdata(s_axis_sa2_tdata),
    .s_axis_tvalid(s_axis_sa2_tvalid && stream_enable[2]),
    .s_axis_tuser(s_axis_sa2_tuser),
    .s_axis_tready(sa_tready[2]),
    .frm_ready(frm_ready[2]),
    .frm_start(frm_start),
    .frm_restart(frm_restart),
    .sync_beat(sync_beat),
    .beat_count(beat_count[2]),
    .spec_data(spec_data[2]),
    .spec_valid(),
    .err_data(err_data[2]),
    .err_valid(err_valid[2]),
    .slope_data(slope_data[2]),
    .slope_valid(slope_valid[2]),
    .slope_settled(slope_settled[2]),
    .ramp_valid(ramp_valid[2]),
    .ramp_samples(ramp_samples),
    .cfg_adapt(partition_adapt),
    .cfg_mu_shift(partition_mu_shift),
    .cfg_init_gain(partition_init_gain),
    .cfg_load(partition_load),
    .stat_overflow(stat_overflow[2])
  );

  dbf_subarray u_sa3 (
    .core_clk(core_clk),
    .rst_n(partition_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .s_axis_tdata(s_axis_sa3_tdata),
    .s_axis_tvalid(s_axis_sa3_tvalid && stream_enable[3]),
    .s_axis_tuser(s_axis_sa3_tuser),
    .s_axis_tready(sa_tready[3]),
    .frm_ready(frm_ready[3]),
    .frm_start(frm_start),
    .frm_restart(frm_restart),
    .sync_beat(sync_beat),
    .beat_count(beat_count[3]),
    .spec_data(spec_data[3]),
    .spec_valid(),
    .err_data(err_data[3]),
    .err_valid(err_valid[3]),
    .slope_data(slope_data[3]),
    .slope_valid(slope_valid[3]),
    .slope_settled(slope_settled[3]),
    .ramp_valid(ramp_valid[3]),
    .ramp_samples(ramp_samples),
    .cfg_adapt(partition_adapt),
    .cfg_mu_shift(partition_mu_shift),
    .cfg_init_gain(partition_init_gain),
    .cfg_load(partition_load),
    .stat_overflow(stat_overflow[3])
  );

  assign s_axis_sa0_tready = sa_tready[0] && stream_enable[0];
  assign s_axis_sa1_tready = sa_tready[1] && stream_enable[1];
  assign s_axis_sa2_tready = sa_tready[2] && stream_enable[2];
  assign s_axis_sa3_tready = sa_tready[3] && stream_enable[3];

  // Top scan chains are stitched at scan insertion
  assign scan_out[10:8] = 3'd0;

  // Block schedule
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

  top_frame u_frame (
    .clk(core_clk),
    .rst_n(top_reset_n),
    .frm_ready(frm_ready),
    .stat_overflow(stat_overflow),
    .beat_count_0(beat_count[0]),
    .beat_count_1(beat_count[1]),
    .beat_count_2(beat_count[2]),
    .beat_count_3(beat_count[3]),
    .cfg_load(partition_load),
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

  // Spectrum sum, reorder buffer A and the transform input
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;
  logic signed [31:0] xform_in_re;
  logic signed [31:0] xform_in_im;
  logic signed [22:0] xform_out_re;
  logic signed [22:0] xform_out_im;

  top_sum u_sum (
    .clk(core_clk),
    .rst_n(top_reset_n),
    .spec_data_0(spec_data[0]),
    .spec_data_1(spec_data[1]),
    .spec_data_2(spec_data[2]),
    .spec_data_3(spec_data[3]),
    .write_start(sum_write_start),
    .read_start(sum_read_start),
    .xform_inverse(xform_inverse),
    .error_re(error_re),
    .error_im(error_im),
    .xform_re(xform_in_re),
    .xform_im(xform_in_im)
  );

  // Shared transform
  sa_xform u_xform (
    .clk(core_clk),
    .rst_n(top_reset_n),
    .in_first(xform_first),
    .in_inverse(xform_inverse),
    .in_re(xform_in_re),
    .in_im(xform_in_im),
    .out_first(),
    .out_inverse(),
    .out_re(xform_out_re),
    .out_im(xform_out_im)
  );

  // Reorder buffer B and the beam
  logic [31:0] cma_sample;
  logic cma_valid;

  top_beam u_beam (
    .clk(core_clk),
    .rst_n(top_reset_n),
    .xform_re(xform_out_re),
    .xform_im(xform_out_im),
    .write_start(beam_write_start),
    .write_bank(beam_write_bank),
    .block_ready(beam_ready),
    .ready_bank(beam_ready_bank),
    .deadline(beam_deadline),
    .deadline_bank(beam_deadline_bank),
    .cma_start(cma_start),
    .cma_bank(cma_bank),
    .cma_sample(cma_sample),
    .cma_valid(cma_valid),
    .beam_tdata(m_axis_beam_tdata),
    .beam_tvalid(m_axis_beam_tvalid),
    .beam_tlast(m_axis_beam_tlast),
    .beam_tready(m_axis_beam_tready),
    .port_open(port_open),
    .ev_beam_dropped(ev_beam_dropped)
  );

  // Constant-modulus error
  top_cma u_cma (
    .clk(core_clk),
    .rst_n(top_reset_n),
    .start(cma_start),
    .modulus(cfg_modulus),
    .sample_valid(cma_valid),
    .sample(cma_sample),
    .error_re(error_re),
    .error_im(error_im)
  );

  // Error spectrum to the partitions
  top_bcast u_bcast (
    .clk(core_clk),
    .rst_n(top_reset_n),
    .start(bcast_start),
    .xform_re(xform_out_re),
    .xform_im(xform_out_im),
    .err_data_0(err_data[0]),
    .err_data_1(err_data[1]),
    .err_data_2(err_data[2]),
    .err_data_3(err_data[3]),
    .err_valid_0(err_valid[0]),
    .err_valid_1(err_valid[1]),
    .err_valid_2(err_valid[2]),
    .err_valid_3(err_valid[3])
  );

  // Delay loop
  logic delay_valid;

  top_delay u_delay (
    .core_clk(core_clk),
    .rst_n(top_reset_n),
    .slope_data_0(slope_data[0]),
    .slope_data_1(slope_data[1]),
    .slope_data_2(slope_data[2]),
    .slope_data_3(slope_data[3]),
    .slope_valid_0(slope_valid[0]),
    .slope_valid_1(slope_valid[1]),
    .slope_valid_2(slope_valid[2]),
    .slope_valid_3(slope_valid[3]),
    .slope_settled_0(slope_settled[0]),
    .slope_settled_1(slope_settled[1]),
    .slope_settled_2(slope_settled[2]),
    .slope_settled_3(slope_settled[3]),
    .cfg_delay_enable(cfg_delay_enable),
    .cfg_threshold(cfg_threshold),
    .dly_valid(delay_valid),
    .dly_index(dly_index),
    .dly_samples(dly_samples),
    .dly_ready(dly_ready && request_enable),
    .ramp_valid_0(ramp_valid[0]),
    .ramp_valid_1(ramp_valid[1]),
    .ramp_valid_2(ramp_valid[2]),
    .ramp_valid_3(ramp_valid[3]),
    .ramp_samples(ramp_samples),
    .st_step_pending(st_step_pending),
    .ev_delay_step(ev_delay_step)
  );

  assign dly_valid = delay_valid && request_enable;

endmodule
