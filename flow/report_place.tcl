# Placement figures: slow-corner setup, cell mix and utilization

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup at the slow corner
# The make target loads the slow corner alone. The SDC carries the uncertainty
# and the derates, and the clock gates and scan flops are in the netlist.
report_wns -max
report_tns -max
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}

# Cell mix
set block [ord::get_db_block]
set cells 0
set slvt 0
set scan 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match SDF* $name]} { incr scan }
  if {[string match ICG* $name]} { incr gates }
}
puts [format "Cells %d, SLVT %.1f%%, scan flops %d, clock gates %d" $cells [expr {100.0 * $slvt / $cells}] $scan $gates]
report_design_area
