# dbf_subarray, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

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
set_max_transition -clock_path 80 [get_clocks core_clk]

# Scan enable
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The top drives each partition clock pin from the last LVT BUFx4 of its
# latency balancing (cts_post.tcl), or from a stronger leaf buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_load 10 [all_outputs]

# Port budgets
# The tester drives and samples the chains at 100 MHz with 40% of the cycle on
# each side. Functional ports hold still while the chains shift, but they get
# the same budget so that every register input has a constrained path.
set shift_outside [at_mean_arrival core_clk]
set_input_delay {*}$shift_outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$shift_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift_outside -max 4000 [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]
