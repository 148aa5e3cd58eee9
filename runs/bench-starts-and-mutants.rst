Bench starts and the partition's mutants
========================================

Two changes to the top-level bench came out of the first route of the partition, where
``gatesim`` failed every run from all ones and ``mutants`` caught 24 of 30. Both are in
``tb/dbf_top_tb.sv``, and neither changes a case file.

Gate-level starts
-----------------

From all ones the beam port offers a beat with ``tvalid`` high before any reset has reached
it, and the beam checker took that beat in cycle 1 as beat 0 of block 0. The delay port was
judged from cycle 3 and the ``resets`` run judged the beam before its first reset at all. The
interface closes the stream, beam and delay ports on the third ``core_clk`` edge after
``core_rst_n`` falls (Mistley-DBF interface, Resets), so with the pin falling in cycle F they
read idle from edge F+4. The bench now judges each port group from the first cycle of its
first idle window, which is F+4 for those ports and F+3 for AXI4-Lite, and every check after
that is unchanged.

We repeated the failure on the RTL with Verilator built with ``--x-initial unique`` and run
with ``+verilator+rand+reset+1`` (all ones) or ``+verilator+rand+reset+2`` and seeds 11, 22 and
33 (random), each with ``+verilator+noassert`` for the reason given under Weaknesses.

============== =================================== ====================
start          before                              after
============== =================================== ====================
all ones       12 of 12 runs fail in cycle 1       12 of 12 runs pass
seed 11        12 of 12 runs fail in cycle 1       12 of 12 runs pass
seed 22        12 of 12 runs fail in cycle 1       12 of 12 runs pass
seed 33        12 of 12 runs pass                  12 of 12 runs pass
============== =================================== ====================

Every failure before the change was the stale beat, for example ``beam block 0 beat 0 is
0xffffffff tlast 1, the model gives 0x00000004 tlast 0`` from all ones. Seed 33 starts with the
beam's ``tvalid`` low, so no stale beat shows, and a random start passes or fails by chance.

Partition mutants
-----------------

``signoff run signoff/dbf_subarray.toml --only lock,design,bench,mutants -j 3`` on the current
sources caught 26 of 30 in the draw over all modules and 16 of 20 in control logic. One
survivor let one sample too many into the ingress write buffer, which only a source faster
than one beat every two cycles can reach. The ``backpressure`` run now holds beats 20 to 39 of
every block and sends them back to back while the late products take the overlap buffer's
write port (Test cases, Testbench procedure). With that mutant applied by hand to a copy of the
RTL, the run fails on beam block 7 and the ingress assertion fires. The unmutated RTL passes.

=================== ================== ==================
draw                before             after
=================== ================== ==================
partition, all      26 of 30           27 of 30
partition, control  16 of 20           16 of 20
top, all            not run            29 of 30
top, control        not run            17 of 20
=================== ================== ==================

The bars are 26 of 30 and 14 of 20 at both levels. The top's run is ``signoff run
signoff/dbf_top.toml --only lock,design,bench,mutants -j 3``. The twelve bench runs take 26 s
of simulation together in the partition's run and 25 s in the top's, against 40 s allowed.

The survivors that remain change nothing that the bench can see through the top, or need a
stimulus that the top cannot give.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - number
     - change
     - why no run fails
   * - 2
     - ``sa_xform_pair`` in ``u_pair1``, bit 5 of the delay word inverted in the -2^22 compare
     - It moves the flag for a real part of exactly -2^22 to -2^22 + 32 in the second pair. No
       sample stream or gradient reaches either value there. The transform's unit bench
       (``tests/xform``) drives that wrap on purpose and fails with 16 errors on a copy with
       the mutant, but unit benches are not in the draw.
   * - 10
     - ``weight_en`` stuck at 1
     - The weight memory is read in idle gap cycles and ``weight_word`` reloads there, but no
       unit uses it in those cycles. Update passes, ramp reads and the read-back already use
       every cycle of their gaps.
   * - 23
     - ``window_cleans`` leaves reset and re-framing with bit 5 set
     - The stray flag reaches age 8 three blocks later, while ``window_updates[8]`` is still 0,
       so ``slope_settled`` rises without ``slope_valid``. The top reads it only with
       ``slope_valid``.
   * - 95
     - ``step_done`` ignores ``window_updates[6]``
     - It differs only when a ramp window was cancelled by a weight load or came before the
       first load. A load in traffic is not in the model (``DbfModel._write`` refuses it), and
       no step can be requested before the first load, because slopes come only from updating
       windows.
   * - 98
     - ``spectrum_returned`` also set on writes
     - The spectrum register then reloads after a write, but the memory's read port holds its
       last word through a write, so the value does not change.
   * - 102
     - ``frm_ready`` not cleared in the cycle of ``frm_restart``
     - Only the partition's ``frm_ready`` changes, in the cycle after the re-framing. The top
       ignores ``frm_ready`` for 16 cycles after ``frm_restart``.
   * - 106
     - ``frame_new`` held at 0
     - ``frame_new`` feeds only the product window of ``spec_valid``, which the top leaves
       unconnected on all four partitions.

The top's draw left four survivors, all in partition modules. Number 4 is the transform's
-2^22 flag again, in ``u_xform.u_pair1`` of the top. Number 99 inverts bit 1 of the window
position register of ``u_sa2``. As drawn, the register's hold path writes the inverted bit
back, so it flips in each of the 255 cycles between frame starts and reads right again at the
next start, while the first frame after a reset or a re-framing takes position 0 without
reading it. A copy of the RTL with the same change passed ``workload``, ``core_reset`` and
``resets`` with the traffic started on either cycle parity. Number 103 lets ``u_sa3`` read
weights for a ramp outside the gap, where the multiply reads keep the address and the extra
reads reach no unit. Number 107 lets ``u_sa1``'s transform accept ``in_first`` off its slot
grid, and the schedule never raises it there.

Weaknesses
----------

The RTL's own assertions are judged whenever the partition's registered reset reads 1, also
before any reset has reached it. From all ones the one in ``sa_sched`` (``!frm_start ||
!running || cycle == 0``) fails in the first cycle, so the runs above switch assertions off.
Sign-off's ``gatesim`` simulates netlists, which carry no assertions, and its RTL runs start
from zeros, so neither sees this. We have not run ``gatesim`` itself again, because this
worktree holds no synthesized or final netlist.

Mutant 95 shows that the specification does not say what becomes of a pending step when a
weight load cancels its ramp window. Mutants 102 and 106 act on partition outputs that only a
bench of the partition alone could judge.
