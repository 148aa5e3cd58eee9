# Clock skew and insertion delay for each clock, one corner and mode a session

source [file join [file dirname [info script]] load.tcl]
load_timing

set name "[[ord::get_db_block] getName] $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)"

proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# The specification sets no limit on skew or insertion delay, so we report the
# figures and fail only where they cannot be measured. Times are in ps.
set clocks [lsort [lmap clock [get_clocks *] {get_name $clock}]]
if {![llength $clocks]} {
  error "$name: no clocks"
}

# Both reports give one section for each clock, headed "Clock NAME".
proc sections {text} {
  set parts {}
  foreach part [lrange [split [regsub -all {(^|\n)Clock } $text "\x01"] "\x01"] 1 end] {
    dict set parts [lindex [split $part "\n"] 0] $part
  }
  return $parts
}

foreach check {setup hold} {
  set skews($check) [sections [report_text report_clock_skew -$check]]
}
set latencies [sections [report_text report_clock_latency]]
foreach clock $clocks {
  foreach check {setup hold} {
    if {![dict exists $skews($check) $clock] ||
        ![regexp "(-?\[0-9.]+) $check skew" [dict get $skews($check) $clock] -> skew($check)]} {
      error "$name: no $check skew for $clock"
    }
  }
  if {![dict exists $latencies $clock] ||
      ![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s*(-?[0-9.]+) skew} \
          [dict get $latencies $clock] -> earliest latest spread]} {
    error "$name: no sink latency for $clock"
  }
  puts [format "clock %s %s: setup skew %.1f ps, hold skew %.1f ps, insertion %.1f to %.1f ps at the sinks (spread %.1f ps)" \
    $name $clock $skew(setup) $skew(hold) $earliest $latest $spread]
}
puts "clock skew $name: reported, no limit in the specification"
