# Top macro roles: master and instance pattern, each column listed from the south

set ::partitions {u_sa0 u_sa1 u_sa2 u_sa3}

set ::macro_columns {
  west {
    reorder_a {fakeregfile_128x64 *u_sum*}
    stage1    {fakeregfile_64x64  *u_xform*}
  }
  east {
    reorder_b {fakeregfile_128x64 *u_beam*}
    stage2    {fakeregfile_32x46  *u_xform*}
  }
}

# Both columns face the middle of the top region.
set ::macro_orientation {west MY east R0}

set ::macro_stack_gap 1.08

# Channels beside the partitions, at the south edge and along their north edges
set ::channel 4.0
set ::north_channel 8.0

source [file join [file dirname [info script]] .. find_macro.tcl]
