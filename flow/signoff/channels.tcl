# Channel widths around the partitions in the top's database

source [file join [file dirname [info script]] load.tcl]
load_database
set block [ord::get_db_block]

set limit 8.0
set die [$block getDieArea]

# Blocks
# The partitions are the instances of dbf_subarray. The top's own macros mark
# its logic region, so a gap that holds one is that region and not a channel.
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "dbf_subarray"} {
    lappend partitions $inst
  } else {
    lappend macros $inst
  }
}
if {![llength $partitions]} {
  error "no dbf_subarray instance in [$block getName]"
}
foreach inst $partitions {
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# A channel runs from a partition's side to the nearest block in that direction,
# or to the die edge when there is none. Where the nearest block is one of the
# top's macros, the side faces the top's region.
proc channel {inst side} {
  global die partitions macros
  set box [$inst getBBox]
  switch $side {
    west  { set strip [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set strip [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]] }
    south { set strip [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]] }
    north { set strip [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]] }
  }
  lassign $strip x1 y1 x2 y2
  set width [expr {$side in {west east} ? $x2 - $x1 : $y2 - $y1}]
  set nearest "die $side edge"
  foreach other [concat $partitions $macros] {
    if {$other eq $inst || ![overlaps [$other getBBox] {*}$strip]} {
      continue
    }
    set other_box [$other getBBox]
    set gap [switch $side {
      west  { expr {[$box xMin] - [$other_box xMax]} }
      east  { expr {[$other_box xMin] - [$box xMax]} }
      south { expr {[$box yMin] - [$other_box yMax]} }
      north { expr {[$other_box yMin] - [$box yMax]} }
    }]
    if {$gap < $width} {
      set width $gap
      set nearest $other
    }
  }
  if {$nearest in $macros} {
    return {}
  }
  if {$nearest in $partitions} {
    set nearest [$nearest getName]
  }
  return [list $nearest [um $width]]
}

set widest 0.0
set over 0
set measured 0
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] {
  foreach side {west east south north} {
    set found [channel $inst $side]
    if {![llength $found]} {
      continue
    }
    lassign $found towards width
    incr measured
    set widest [expr {max($widest, $width)}]
    set verdict [expr {$width > $limit ? "over" : "ok"}]
    if {$width > $limit} {
      incr over
    }
    puts [format "channel %-6s %-5s to %-15s %6.2f um %s" [$inst getName] $side $towards $width $verdict]
  }
}
puts [format "channels [$block getName]: widest %.2f um, %d of %d channels over the limit of %.0f um" $widest $over $measured $limit]
if {$over} {
  puts "channels [$block getName]: FAIL"
  exit 1
}
puts "channels [$block getName]: pass"
