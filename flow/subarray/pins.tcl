# Partition pins: samples on the south edge, the rest on the north edge

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]

proc edge_span {edge from to} {
  upvar width width
  return [format "%s:%.3f-%.3f" $edge [expr {$from * $width}] [expr {$to * $width}]]
}

# Samples, above the overlap buffer and the ingress logic
set_io_pin_constraint -pin_names [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tready}] \
  -region [edge_span bottom 0.15 0.55]

# North edge, west to east
# The error spectrum lands above the gradient accumulators at the north end of
# the west column, and the weighted spectrum leaves from the east half, where
# the weight and spectrum-delay macros stand.
set_io_pin_constraint -pin_names [get_ports {err_data* err_valid}] -region [edge_span top 0.05 0.32]
set_io_pin_constraint -pin_names [get_ports {slope_* ramp_*}] -region [edge_span top 0.32 0.45]
set_io_pin_constraint -pin_names [get_ports {core_clk rst_n scan_en scan_in* scan_out* frm_* sync_beat* beat_count* cfg_* stat_overflow}] \
  -region [edge_span top 0.45 0.65]
set_io_pin_constraint -pin_names [get_ports {spec_data* spec_valid}] -region [edge_span top 0.65 0.95]
