# Via names of the top's DEF, ahead of the GDS merge

# pdngen and the router name a generated via by its parameters, but the same
# name can stand for different vias: VIA56_1_2_66_58 has an M6 enclosure of
# 48 nm at the top and of 34 nm in the partition. The GDS merge joins cells
# of one name, so the partition's vias inside the top took the top's shapes
# and the partition no longer matched its own GDS. The top's vias therefore
# get the design's name in front, in the DEF that the merge reads.
set def_path $::env(RESULTS_DIR)/6_final.def
set def_file [open $def_path]
set text [read $def_file]
close $def_file

if {![regexp {\nVIAS [0-9]+ ;\n(.*?)\nEND VIAS} $text -> section]} {
  utl::error FLW 960 "No VIAS section in $def_path"
}
set renames {}
foreach {line name} [regexp -all -inline -line {^\s*- (\S+)} $section] {
  foreach tail [list " " "\n" ";"] {
    lappend renames " $name$tail" " $::env(DESIGN_NAME)_$name$tail"
  }
}
set text [string map $renames $text]

set def_file [open $def_path w]
puts -nonewline $def_file $text
close $def_file
utl::info FLW 961 "Final DEF: [expr {[llength $renames] / 6}] vias renamed with the prefix $::env(DESIGN_NAME)_"
