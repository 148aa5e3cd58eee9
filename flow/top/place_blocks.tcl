# Partitions in a row on the south edge, the top region between u_sa1 and u_sa2

source [file join [file dirname [info script]] macro_roles.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core_lly [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# Partitions
# West to east: u_sa0 and u_sa1, the top region, then u_sa2 and u_sa3, with a
# channel at each side of every partition.
lassign $::env(PARTITION_SIZE) partition_width partition_height
set channel $::channel
set locations [list \
  $channel \
  [expr {2 * $channel + $partition_width}] \
  [expr {$die_width - 2 * $channel - 2 * $partition_width}] \
  [expr {$die_width - $channel - $partition_width}]]
foreach name $::partitions x $locations {
  place_macro -macro_name $name -location [list $x $channel] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}
set region_x1 [ord::dbu_to_microns [[[$block findInst u_sa1] getBBox] xMax]]
set region_x2 [ord::dbu_to_microns [[[$block findInst u_sa2] getBBox] xMin]]
utl::info FLW 920 [format "Top region %.3f to %.3f um, %.3f um wide" $region_x1 $region_x2 [expr {$region_x2 - $region_x1}]]

# Top macros
# Two columns at the region's south end, one channel from the partitions.
dict for {side roles} $::macro_columns {
  set orientation [dict get $::macro_orientation $side]
  set y $core_lly
  dict for {role spec} $roles {
    lassign $spec master_name pattern
    set inst [find_role_macro $block $master_name $pattern]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$side eq "west"} {
      set x [expr {$region_x1 + $channel}]
    } else {
      set x [expr {$region_x2 - $channel - $width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 921 "$role [$inst getName] at ([ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]) $orientation"

    set y [expr {[ord::dbu_to_microns [$box yMax]] + $::macro_stack_gap}]
  }
}

# Corner keep-outs
# The north channel's buses turn down into the top region at its two north
# corners, and the placer packed the cells that they feed right up to the
# partitions' halo there, so the router was left a 1 um gap beside the
# partition and no room to turn. Soft blockages keep global placement out of
# a column inside the region and a band in the channel's lower half beside
# each corner; repair and legalization may still use them.
set keepout_column 4.0
set keepout_depth 12.0
set keepout_band 20.0
set channel_y1 [ord::dbu_to_microns [[[$block findInst u_sa1] getBBox] yMax]]
set channel_y2 [expr {$channel_y1 + $::north_channel / 2}]
set die_y2 [ord::dbu_to_microns [$die yMax]]
set keepouts [list \
  [list $region_x1 [expr {$channel_y1 - $keepout_depth}] [expr {$region_x1 + $keepout_column}] $die_y2] \
  [list [expr {$region_x1 - $keepout_band}] $channel_y1 $region_x1 $channel_y2] \
  [list [expr {$region_x2 - $keepout_column}] [expr {$channel_y1 - $keepout_depth}] $region_x2 $die_y2] \
  [list $region_x2 $channel_y1 [expr {$region_x2 + $keepout_band}] $channel_y2]]
foreach box $keepouts {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}
utl::info FLW 966 [format "Corner keep-outs: %d soft blockages, %.1f um columns and %.1f um bands" \
  [llength $keepouts] $keepout_column $keepout_band]
