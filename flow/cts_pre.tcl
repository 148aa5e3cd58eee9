# Clock tree: macro clock pins off the tree, and the clock wire model

# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well before their registers and costs hold buffers at every pin. We take
# their clock pins off before the tree is built and hang them on the register
# tree afterwards.
# Hardened partitions stay on the tree, and cts_post balances them by the
# insertion delay of their timing views.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in [env_var_or_empty CTS_TREE_BLOCKS]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set lib_pins [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if {![llength $lib_pins] || ![get_property [lindex $lib_pins 0] is_clock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 921 "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"

# The platform models clock wires at 51 mohm/um, the resistance of M2. The
# tree is routed on M4 to M6 (MIN_CLK_ROUTING_LAYER), mostly on M5 at 19.
set_wire_rc -clock -layer M5

# Registers far along the south channel
# The channel under the partitions is 4 um high and the tree reaches it only
# from the top region, so the builder clocked two stream enables 135 um out
# under u_sa0 from a north channel leaf, over the partition, at 156 ps of slew
# and 123 ps late. Such registers move along the channel to within this
# distance of the region, where its leaves reach; their data wires run the
# channel's rows, which repair can buffer.
if {[env_var_exists_and_non_empty CTS_CHANNEL_REGISTER_REACH]} {
  set region_x1 [[[$block findInst u_sa1] getBBox] xMax]
  set region_x2 [[[$block findInst u_sa2] getBBox] xMin]
  set partition_y [[[$block findInst u_sa0] getBBox] yMin]
  set reach [expr {round($::env(CTS_CHANNEL_REGISTER_REACH) * [$block getDbUnitsPerMicron])}]
  set moved_registers {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name] && ![string match DFF* $master_name]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $partition_y} {
      continue
    }
    if {$x < $region_x1 - $reach} {
      $inst setLocation [expr {$region_x1 - $reach}] $y
    } elseif {$x > $region_x2 + $reach} {
      $inst setLocation [expr {$region_x2 + $reach}] $y
    } else {
      continue
    }
    lappend moved_registers [$inst getName]
  }
  if {[llength $moved_registers]} {
    detailed_placement
  }
  utl::info FLW 946 "Clock tree: [llength $moved_registers] registers moved along the south channel towards the top region: [join $moved_registers {, }]"
}
