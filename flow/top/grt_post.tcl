# Global routing: slew again after legalization, then the clock tree's figures

# Legalization can move a buffer of the slew repair far from where repair put
# it. One that lands on a macro or over a partition goes to the nearest free
# row, up to 77 um away, and leaves the wire it was to split undriven. On the
# previous top such nets read up to 278 ps at SS after routing.
source [file join [file dirname [info script]] .. grt_slew.tcl]

source [file join [file dirname [info script]] clock_report.tcl]
