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
set_io_pin_constraint -pin_names [get_ports {s_axil_* core_rst_n ctl_rst_n scan_*}] -region left:*
