# Placed partition: constraints, macros and supplies; exits non-zero on a fault

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set block [ord::get_db_block]
set faults 0

proc fault {message} {
  global faults
  incr faults
  puts "FAULT: $message"
}

# Constraints
# We read the committed SDC again with object queries that fail when they match
# nothing, where OpenSTA would only warn.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query sta_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sta_QUERY {*}$args]
    if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
      fault "QUERY [lindex $args end] in the SDC matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename sta_$query $query
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  fault "check_setup reports unclocked or unconstrained points"
}

# Macros
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fault "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  fault "check_placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fault "check_power_grid on $net: $message"
  }
}

if {$faults} {
  puts "CI placement checks: $faults faults"
  exit 1
}
puts "CI placement checks: clean"
