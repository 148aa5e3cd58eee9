# Synthesis: the ORFS script with clock gating ahead of flip-flop mapping

# Yosys's clockgate pass turns each group of enabled flip-flops into an ICG and
# plain flip-flops. ORFS has no hook between its fine mapping and dfflibmap, so
# we define dfflibmap here: "yosys -import" in the ORFS preamble keeps a command
# that already exists. The ICG's test enable is tied low here and moved to
# scan_en by the scan step. The flip-flops' keep marks (below) go first, so
# that the clean-up after mapping still removes those left without a load.
proc dfflibmap {args} {
  yosys setattr -unset keep {t:$_*DFF*}
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

# Modules that are flattened into their users whatever their size. The weight
# multiplier also forms the slope products with a constant conjugate and a zero
# offset, which fold away only once it is part of its user, and a quarter-wave
# table takes constant angle bits from a twiddle unit with a step. Kept apart,
# one table was left with an inverter on a tie cell driving 21 loads, a
# constant net that repair does not time and whose slew read 124.7 ps. The
# slang front end names each instance's copy MODULE$PATH, so we match the names
# by prefix.
proc keep_hierarchy {args} {
  yosys keep_hierarchy {*}$args
  foreach module [env_var_or_empty SYNTH_DISSOLVE_MODULES] {
    yosys setattr -mod -unset keep_hierarchy "$module\$*"
  }
}

# Register names
# Left as memories, the delay lines' constant-address write ports are widened
# into a few long words, and the ingress buffer's output register moves into
# its read port as a new address register. Both rename the flip-flops, so we
# map the arrays to one register per entry as soon as the design is read.
# Registers that load the same value, such as the low bits of the transform's
# stage positions, are kept apart until they are mapped to cells: once merged,
# the register of one name stands in for another and the comparison with the
# RTL cannot pair them. Constant registers still go. ORFS calls hierarchy once,
# right after it reads the design, so these steps ride on that command.
proc hierarchy {args} {
  yosys hierarchy {*}$args
  yosys memory_collect
  yosys memory_map
  yosys setattr -set keep 1 {t:$dff}
}

source $::env(SCRIPTS_DIR)/synth.tcl
