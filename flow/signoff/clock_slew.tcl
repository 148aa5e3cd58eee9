# Clock-path slew at every pin of the clock tree, one corner and mode a session

source [file join [file dirname [info script]] load.tcl]
load_timing

set limit 80.0
set name "[[ord::get_db_block] getName] $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)"

# Pins of the clock network
# These are the inputs and outputs of tree buffers, inverters, gates and muxes,
# and the clock pins of registers, macros and hardened blocks.
set checked 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  incr checked
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
if {$checked == 0} {
  error "$name: no clock pins found"
}

foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
  puts [format "clock slew %s: %-60s %6.1f ps" $name {*}$entry]
}
puts [format "clock slew %s: worst %.1f ps at %s, %d of %d pins over the limit of %.0f ps" \
  $name $worst $worst_pin [llength $over] $checked $limit]
if {[llength $over]} {
  puts "clock slew $name: FAIL"
  exit 1
}
puts "clock slew $name: pass"
