# Gate netlist and scan flop count of a stitched partition database
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} ||
      [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]] ||
      [string match DECAP* [$master getName]]} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $::env(SCAN_NETLIST)

set file [open $::env(SCAN_FLOPS) w]
puts $file $scan_flops
close $file
