# Top pins: each subarray under its partition, beam, delay and clocks on the
# north edge over the top region, control, resets and scan on the west edge

set block [ord::get_db_block]
set die [$block getDieArea]

proc instance_span {edge name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [format "%s:%.3f-%.3f" $edge [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# Subarray streams
foreach k {0 1 2 3} {
  set_io_pin_constraint -pin_names [get_ports "s_axis_sa${k}_*"] -region [instance_span bottom u_sa$k]
}

# Top region, north edge
set region_x1 [ord::dbu_to_microns [[[$block findInst u_sa1] getBBox] xMax]]
set region_x2 [ord::dbu_to_microns [[[$block findInst u_sa2] getBBox] xMin]]
set region_middle [expr {($region_x1 + $region_x2) / 2}]
set_io_pin_constraint -pin_names [get_ports {core_clk ctl_clk}] \
  -region [format "top:%.3f-%.3f" [expr {$region_middle - 4}] [expr {$region_middle + 4}]]
set_io_pin_constraint -pin_names [get_ports {m_axis_beam_* dly_*}] \
  -region [format "top:%.3f-%.3f" $region_x1 $region_x2]

# West edge
# The scan pins sit beside the north channel, where every chain enters its
# partition and the top's own chains end. Placed before stitching, when the
# scan outputs are still tied low, the pin placer put scan_out[8] to [10] at
# the edge's south end, and chain 8's last wire then crossed a side channel
# and went round through the top region, 47.6 ps late in the functional mode.
set north_channel_bottom [ord::dbu_to_microns [[[$block findInst u_sa0] getBBox] yMax]]
set_io_pin_constraint -pin_names [get_ports scan_*] \
  -region [format "left:%.3f-%.3f" $north_channel_bottom [ord::dbu_to_microns [$die yMax]]]
# The control port and the resets keep to the edge below the scan pins' span,
# which then holds slots for every scan pin.
set_io_pin_constraint -pin_names [get_ports {s_axil_* core_rst_n ctl_rst_n}] \
  -region [format "left:%.3f-%.3f" [ord::dbu_to_microns [$die yMin]] $north_channel_bottom]
