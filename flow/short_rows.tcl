# Short rows after tap insertion

# Row pieces left between macros and channel edges that are shorter than this
# hold little beyond their own end caps and taps. We remove them with their
# tap cells, so that no cell is stranded there.
set min_row_length 5.4

set block [ord::get_db_block]
set limit [ord::microns_to_dbu $min_row_length]

set short_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $limit} {
    lappend short_rows $row
  }
}

set removed_taps 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE_WELLTAP" && ![string match ENDCAP* $type]} {
    continue
  }
  set cell [$inst getBBox]
  foreach row $short_rows {
    set box [$row getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] == [$box yMin]} {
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
