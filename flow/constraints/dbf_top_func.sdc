# dbf_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 892.8 -waveform {0 446.4} [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# ctl_clk
# ctl_clk is core_clk divided by two in the chip's clock generator, so both
# clocks start at 0. We give it exactly twice 892.8 ps (the 1785.7 ps of the
# nominal 560 MHz rounds up) because a period that is not an exact multiple
# makes STA pair edges 0.1 ps apart on the crossings.
create_clock -name ctl_clk -period 1785.6 -waveform {0 892.8} [get_ports ctl_clk]
set_clock_uncertainty -setup 25 [get_clocks ctl_clk]
set_clock_uncertainty -hold 5 [get_clocks ctl_clk]

# The divider's clock-to-output puts ctl_clk 0 to 60 ps behind core_clk at the
# ports.
set_clock_latency -source -early 0 [get_clocks ctl_clk]
set_clock_latency -source -late 60 [get_clocks ctl_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM corner derates
# The fake SRAMs have one typical view. Their arcs and checks are scaled to each corner by the
# largest move of the kit's DFFHQNx1 (three Vt flavours, clock slew up to 80 ps, load up to
# 11.5 fF) with the 5% OCV on top: clock-to-output 1.53 at SS and 0.70 at FF, setup 1.74 and
# hold 1.75 at SS. At FF both checks move down by the kit, so they keep the typical value. The
# other side of each corner keeps the typical view's 10%. The flow's sessions hold both
# corners at once, so they take the worse delays and setup check, but the hold check of FF.
# There the data is fastest, and a path that holds 50 ps and the flow's 15 ps macro margin at
# FF holds 92 ps at SS; with 92 ps at both corners hold repair put buffers into setup-critical
# SRAM inputs. Sign-off names its corners after the kit (SS, TT, FF) and our own scripts by
# role.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set sram_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(VIEW_CORNER)]} {
  set sram_corner $::env(VIEW_CORNER)
} else {
  set sram_corner both
}
switch $sram_corner {
  slow -
  SS {set sram_derates {0.90 1.61 1.84 1.83}}
  fast -
  FF {set sram_derates {0.66 1.10 1.00 1.00}}
  typical -
  TT {set sram_derates {0.90 1.10 1.00 1.00}}
  default {set sram_derates {0.66 1.61 1.00 1.83}}
}
lassign $sram_derates sram_early sram_late sram_hold sram_setup
set sram_cells [get_lib_cells {*/fakeregfile_* */fakeram*}]
set_timing_derate -cell_delay -early $sram_early $sram_cells
set_timing_derate -cell_delay -late $sram_late $sram_cells
set_timing_derate -cell_check -early $sram_hold $sram_cells
set_timing_derate -cell_check -late $sram_setup $sram_cells

# Transitions
set_max_transition 120 [current_design]
set_max_transition -clock_path 80 [get_clocks {core_clk ctl_clk}]

# Scan enable
# The flow leaves scan_en free so that placement and repair also see the shift
# paths, and sets SCAN_EN_FREE for that.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode: every scan flop takes its data input.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only around shift, whose clock runs at 10 ns, so its tree
  # may take eight core cycles. The hold check stays at the launch edge.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  # Hold of the same multicycle path, back at the launch edge. Both counts are
  # in cycles of the capturing clock (-end), since ctl_clk's registers would
  # otherwise get a hold check 6.2 ns after the launch.
  set_multicycle_path -hold -end 7 -from [get_ports scan_en]
}

# Drivers and loads
# The hand-off views are written without drivers, because write_timing_model
# would count the driver into every arc of the view.
if {![info exists ::env(WRITING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  # the chip's clock buffers drive the clock pins like any other input
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ctl_clk}]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_beam_tdata* m_axis_beam_tvalid m_axis_beam_tlast}]

# Raw resets
# core_rst_n and ctl_rst_n are asynchronous and enter two-flop synchronizers
# only, so each gets a bounded wire to its first stage and no hold check.

# The wire from core_rst_n to its synchronizer stays within one core_clk period.
set_max_delay -ignore_clock_latency 892.8 -from [get_ports core_rst_n]
# core_rst_n has no clock outside the chip, so a hold check on it means nothing.
set_false_path -hold -from [get_ports core_rst_n]
# The wire from ctl_rst_n to its synchronizer stays within one ctl_clk period.
set_max_delay -ignore_clock_latency 1785.6 -from [get_ports ctl_rst_n]
# ctl_rst_n has no clock outside the chip, so a hold check on it means nothing.
set_false_path -hold -from [get_ports ctl_rst_n]

# Port budgets on core_clk
set core_outside [at_mean_arrival core_clk]

# Subarray streams
set stream_inputs [get_ports {s_axis_sa*_tdata* s_axis_sa*_tvalid s_axis_sa*_tuser}]
set stream_outputs [get_ports s_axis_sa*_tready]
set_input_delay {*}$core_outside -max 360 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 360 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Beam
set beam_outputs [get_ports {m_axis_beam_tdata* m_axis_beam_tvalid m_axis_beam_tlast}]
set_output_delay {*}$core_outside -max 490 $beam_outputs
set_output_delay {*}$core_outside -min 0 $beam_outputs
set_input_delay {*}$core_outside -max 490 [get_ports m_axis_beam_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_beam_tready]

# Delay controller
set delay_outputs [get_ports {dly_valid dly_index* dly_samples*}]
set_output_delay {*}$core_outside -max 400 $delay_outputs
set_output_delay {*}$core_outside -min 0 $delay_outputs
set_input_delay {*}$core_outside -max 400 [get_ports dly_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dly_ready]

# Scan on core_clk
# Chains 0 to 9 run on core_clk. In this mode they only need a budget. The
# chains of u_sa2 and u_sa3 cross most of the die from the west edge, so the
# chip's test logic beside that edge gets 10% of the cycle on each side.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 89 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 89 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Port budgets on ctl_clk
set ctl_outside [at_mean_arrival ctl_clk]

# AXI4-Lite
set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$ctl_outside -max 890 $control_inputs
set_input_delay {*}$ctl_outside -min 0 $control_inputs
set_output_delay {*}$ctl_outside -max 890 $control_outputs
set_output_delay {*}$ctl_outside -min 0 $control_outputs

# Scan on ctl_clk
set_input_delay {*}$ctl_outside -max 714 [get_ports {scan_in[10]}]
set_input_delay {*}$ctl_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$ctl_outside -max 714 [get_ports {scan_out[10]}]
set_output_delay {*}$ctl_outside -min 0 [get_ports {scan_out[10]}]
