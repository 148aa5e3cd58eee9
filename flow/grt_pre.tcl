# Global routing: setup repair capped like the one after the tree

# The stage calls repair_timing_helper with no arguments, so we wrap it once.
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper -max_iterations $::env(SETUP_REPAIR_ITERATIONS) {*}$args
  }
}
