Partition placement after the weight multiplier rework
======================================================

Once the transform had been reworked, every failing endpoint of the placed partition but one
lay in ``sa_weight_cmul``, the complex multiplier of the weighting (``u_weight/u_multiply``)
and of the slope sum (``u_update/u_slope``). Its first stage held eight 16 by 9 partial
products, each with its carry-propagate sum, behind the operand select of ``sa_weight``, and
its second stage a three-operand 33-bit add.

The multiplier now takes radix-4 Booth digits of its first operand, which comes straight from
a register in both callers, so the operand select runs beside the encoder. Each output part
has 18 rows (16 Booth rows, a row of sign constants and the offset), which six levels of
carry-save adders reduce to a sum and a carry row in the first stage. The second stage is one
33-bit add. Ports and the two-cycle latency are unchanged. A random comparison with the old
module over 6.1 million vectors found no difference, and ``tests/weight/run.sh`` compares 2
million products with plain arithmetic in CI. An SBY equivalence proof on smtbmc z3 did not
finish in 90 minutes, so equivalence rests on simulation.

Both rows are ``make place-subarray`` and ``make report-subarray`` with two threads, before
the scan chains were stitched in the flow:

================================ ============ ============
figure                           before       after
================================ ============ ============
WNS at SS (ps)                   -307.4       +11.9
TNS at SS (ns)                   -39.0        0
``u_weight/u_multiply`` (ps)     -307.4       +56.2
``u_update/u_slope`` (ps)        -278.1       above +100
cells after synthesis            55,270       51,061
placed cells                     61,113       51,600
SLVT share at placement          23.4%        33.8%
================================ ============ ============

The worst path is now ``u_sched/u_step/ramp_block``. SLVT rose over the 28% limit because ABC
mapped more than half of the new multipliers' cells to SLVT. The partition now runs the same
SLVT recovery as the top before detailed placement (``top-slvt-recovery.rst``).
