`verilator_config

// Scan ports are stitched at scan insertion
lint_off -rule UNUSEDSIGNAL -file "*rtl/dbf_subarray.sv" -match "*'scan_*"

// Rounding drops the low product bits: rs(., 3) in the gradient, rs(., 14) in the ramp change
lint_off -rule UNUSEDSIGNAL -file "*rtl/sa_grad.sv" -match "*Bits of signal are not used: 'product_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sa_update.sv" -match "*Bits of signal are not used: 'product_*"

// The ramp depends on the step modulo 128
lint_off -rule UNUSEDSIGNAL -file "*rtl/sa_update.sv" -match "*Bits of signal are not used: 'step_samples'*"

// Schedule buses by block age: each unit reads only the ages at which it has work
lint_off -rule UNUSEDSIGNAL -file "*rtl/sa_update.sv" -match "*Bits of signal are not used: 'window_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sa_sched_ports.sv" -match "*Bits of signal are not used: 'window_update'*"

// The transform's rounded sums drop their low bits in the same way
lint_off -rule UNUSEDSIGNAL -file "*rtl/sa_xform*.sv" -match "*Bits of signal are not used*"
