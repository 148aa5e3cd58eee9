# Share of SLVT among a level's standard cells, from its final database

source [file join [file dirname [info script]] load.tcl]
load_database

set limit 28.0
set level [[ord::get_db_block] getName]
set cells 0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_standard_cell $inst]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    error "cannot tell the threshold of [$inst getName] ($name)"
  }
  dict incr flavors $flavor
  incr cells
}
if {$cells == 0} {
  error "$level has no standard cells"
}

set share [expr {100.0 * [dict get $flavors SL] / $cells}]
puts [format "SLVT share %s: %.1f%% of %d standard cells (LVT %d, RVT %d, SLVT %d), limit %.0f%%" \
  $level $share $cells [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] $limit]
if {$share > $limit} {
  puts "SLVT share $level: FAIL"
  exit 1
}
puts "SLVT share $level: pass"
