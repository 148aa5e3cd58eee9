# After global placement: scan chains, then tie cells

source [file join [file dirname [info script]] scan_stitch.tcl]

# Tie fanout
# The stage's remove_buffers takes out the buffers that synthesis put between
# a tie cell and a module's port, so the tie cell takes over the buffer's
# loads. In the partition, three TIELOx1 in the twiddle units drove 44 to 46
# Booth digit inputs of a multiplier each, at up to 180 ps of slew, and repair
# passes over constant nets. Each load gets its own tie cell again, as in the
# floorplan stage.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    dict set tie_masters [$master getName] $master
  }
}
dict for {name master} $tie_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set library [get_name [get_property [lindex [get_lib_cells $name] 0] library]]
      repair_tie_fanout $library/$name/[$mterm getName]
    }
  }
}
set shared_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 2} {
        incr shared_ties
      }
    }
  }
}
if {$shared_ties} {
  utl::error FLW 947 "$shared_ties tie cells still drive more than one load"
}
