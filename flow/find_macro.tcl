# Macro lookup by master and instance pattern

proc find_role_macro {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
