# Short rows after tap insertion

# Row pieces left between macros and channel edges that are shorter than this
# hold little beyond their own end caps and taps. We remove them with their
# tap cells, so that no cell is stranded there.
set min_row_length 5.4

set block [ord::get_db_block]
set limit [ord::microns_to_dbu $min_row_length]

set short_rows {}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $limit} {
    lappend short_rows $row
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set removed_taps 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE_WELLTAP" && ![string match ENDCAP* $type]} {
    continue
  }
  set cell [$inst getBBox]
  if {![dict exists $rows_at [$cell yMin]]} {
    continue
  }
  foreach span [dict get $rows_at [$cell yMin]] {
    lassign $span x1 x2
    if {[$cell xMin] >= $x1 && [$cell xMax] <= $x2} {
      odb::dbInst_destroy $inst
      incr removed_taps
      break
    }
  }
}
foreach row $short_rows {
  odb::dbRow_destroy $row
}
utl::info FLW 930 "Removed [llength $short_rows] rows shorter than $min_row_length um and $removed_taps tap cells"
