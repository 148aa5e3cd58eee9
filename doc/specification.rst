Mistley-DBF specification
=========================

Mistley-DBF combines four subarrays of a Ku-band receive array into one beam. Each
subarray's baseband is transformed in 128-point overlap-save frames, weighted bin by bin
and summed, and the sum is transformed back to give the beam. The weights adapt to a
constant-modulus error that the top returns to every subarray as a spectrum. A slow outer
loop turns each subarray's weight phase slope into a true delay for the front end.

The block is a hard macro, ``dbf_top``, built from four instances of one hardened
partition, ``dbf_subarray`` (``u_sa0`` to ``u_sa3``, west to east), and the top's own
logic. It runs at 1.12 GHz in ASAP7. The ports, registers and protocols seen from outside
are in the interface specification. This document gives the structure, the number formats
and the cycle schedule that the RTL, the reference model and the testbench share.

Structure
---------

Partition units:

=============== =====================================================================
unit            job
=============== =====================================================================
``sa_ingress``  AXI4-Stream slave, sample packing into the overlap buffer, block
                count, ``frm_ready``, overflow, beat count, delay-step mark
``sa_xform``    128-point radix-2\ :sup:`2` single-path delay feedback transform
``sa_sched``    block cycle counter, transform slot and memory port sequencing,
                window control
``sa_weight``   bin weighting, ``spec_*`` output, write of the spectrum delay
``sa_grad``     gradient accumulation conj(X)·E over a window
``sa_update``   gradient constraint, ramp change, weight update, bank swap, weight
                load and the phase-slope read-back
=============== =====================================================================

Top units:

=============== =====================================================================
unit            job
=============== =====================================================================
``top_frame``   block schedule, lock and re-framing, ``frm_start``, transform slots
``top_sum``     sum of the four spectra into reorder buffer A
``sa_xform``    the shared transform, alternating inverse and forward slots
``top_beam``    reorder buffer B and the AXI4-Stream beam master
``top_cma``     constant-modulus error and the zero-padded error frame
``top_bcast``   error spectrum to the four partitions
``top_delay``   phase-slope angle (CORDIC), delay requests and ramp commands
``top_csr``     AXI4-Lite registers on ``ctl_clk``, configuration to ``core_clk``
=============== =====================================================================

Memories
~~~~~~~~

Every SRAM is an ASAP7 fake macro behind a wrapper. A read presented in cycle t is in the
user's register in cycle t+2. A write presented in cycle t is stored at the end of cycle t.
The schedule never reads and writes one address in the same cycle.

=========== =================== ========== =================================================
level       role                wrapper    contents
=========== =================== ========== =================================================
partition   overlap buffer      128x64     words 0 to 95: three blocks of samples, two a
                                           word; words 96 to 127: scratch
partition   transform stage 1   64x64      32-bit I and Q
partition   transform stage 2   32x46      23-bit I and Q
partition   accumulators        128x64     32-bit I and Q, one per bin position
partition   spectrum delay      256x64 SP  four blocks, two 16-bit I/Q bins a word
partition   weights             256x32 SP  two banks of 128 bins, 16-bit I and Q
top         transform stage 1   64x64      as in the partition
top         transform stage 2   32x46      as in the partition
top         reorder A           128x64     summed spectrum, 18-bit I and Q
top         reorder B           128x64     beam samples of two blocks, 16-bit I and Q
=========== =================== ========== =================================================

Number formats
--------------

All values are two's complement integers. ``rs(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)``,
``sat16`` saturates to the symmetric range -32767 to 32767, and ``w23`` wraps to 23 bits.
A complex value (I, Q) is multiplied componentwise unless a product is named.

The transform
~~~~~~~~~~~~~

``sa_xform`` takes 32-bit I and Q and returns 23-bit I and Q, 138 cycles later, in
bit-reversed order (output position p holds bin bitrev7(p)). Stages come in pairs on
sub-frames of length L = 128, 32 and 8, followed by one radix-2 stage on L = 2. Index i is
the position within the sub-frame.

#. BF2I, span L/2: ``y[i] = a + b``, ``y[i+L/2] = a - b``. The first pair scales by
   ``w23(rs(., 10))``, the others by ``w23(rs(., 1))``.
#. Positions i from 3L/4 to L-1 are multiplied by -j, giving (Q, -I), wrapped to 23 bits.
#. BF2II, span L/4 within each half, ``w23(rs(., 1))``.
#. Twiddle: the sub-frame splits into quarters q = 0 to 3 of length L/4, with position i1
   in the quarter, and each sample is multiplied by W_L^(i1·r(q)) with r = (0, 2, 1, 3).

The last stage adds and subtracts adjacent samples with ``w23(rs(., 1))``. The twiddle
W_128^m is C(m) - jS(m), with C and S the 16-bit values ``round(16384·cos(2πm/128))`` and
``round(16384·sin(2πm/128))`` from a quarter-wave table. The product of (I, Q) and W is
``(w23(rs(I·C + Q·S, 14)), w23(rs(Q·C - I·S, 14)))``. The inverse transform swaps I and
Q at the input and again at the output. For inputs below 2^30 in magnitude nothing wraps,
and the result approximates the DFT scaled by 2^-16.

Partition data path
~~~~~~~~~~~~~~~~~~~

================================= ===============================================================
value                             definition
================================= ===============================================================
sample x                          12-bit I and Q from ``s_axis_tdata``
frame input                       ``x · 2^16``; old half forced to 0 on the first frame after a
                                  reset or re-framing
spectrum X                        ``sat16(rs(Xraw, 2))`` from the forward transform output
weight W                          16-bit I and Q, 1.0 = 16384
weighted bin (``spec_data``)      ``sat16(rs(X·W, 14))``, complex product
error bin E (``err_data``)        16-bit I and Q from the top
product P                         ``rs(conj(X)·E, 3)``, complex product, 30 bits
accumulator                       sum of P over the window, 32-bit I and Q
ramp                              R(k) = W_128^((-k·d) mod 128) for bin k and step d
ramp change                       ``ΔW = (rs(W·R, 14) with the twiddle product) - W``, 18 bits
gradient inverse input            accumulator, or ΔW · 2^9 in a ramp window
time-domain gradient g            ``sat16`` of the inverse output, samples 0 to 63 kept
gradient forward input            ``g · 2^14`` for samples 0 to 63, zero for 64 to 127
weight increment Δ                ``sat16(rs(G, mu_shift))`` (``sat16(G)`` when mu_shift is 0), or
                                  ``sat16(4·G)`` in a ramp window, G the gradient forward output
new weight                        ``sat16(W + Δ)``
initial weight                    ``A·(-j)^k`` for bin k, with A = ``cfg_init_gain``, which is a
                                  single tap at tap 32
slope sum                         ``sat24(rs(Σ W(k+1)·conj(W(k)), 15))`` over natural bins 0 to
                                  126 of the bank in use
================================= ===============================================================

Top data path
~~~~~~~~~~~~~

================================= ===============================================================
value                             definition
================================= ===============================================================
summed spectrum S                 sum of the four ``spec_data`` bins, 18 bits
inverse input                     ``S · 2^12``
beam sample y                     ``sat16(4 · v)`` of the inverse output v, time samples 64 to
                                  127 (output positions with odd p)
power p                           ``y_I^2 + y_Q^2``
error e                           ``sat16(rs(y · (R - rs(p, 15)), 7))``, R = modulus register
error frame                       zero for samples 0 to 63, ``e · 2^14`` for 64 to 127
error bin E                       ``sat16`` of the forward output
================================= ===============================================================

The gains were chosen so that a -12 dBFS noise-like input, summed over four subarrays with
the default initial gain, reaches the beam with about 12 dB of headroom. The error takes the
sign R - |y|^2 because the update adds the increment. Its final shift is 7 rather than 15,
so that the error fills its 16 bits and the increments at the default MU_SHIFT of 8 do not
round to zero. The reference model shows that the loop converges with these formats
(``model/convergence.py``: the CMA cost falls 14 dB by block 480, stable for MU_SHIFT 5
and above).

Block schedule
--------------

A block is 64 samples, one every four cycles, so a block lasts 256 cycles. Times below are
in ``core_clk`` cycles. Cycle 0 of block b is the cycle after the partitions sample
``frm_start`` high. All four partitions and the top share this count. Within a block, c is
the cycle modulo 256.

Each window of adaptation is four blocks, n-3 to n. Its events run on well past block n, so
events are given relative to cycle 0 of block n, as t. Windows follow every four blocks,
and the schedule below repeats without conflict.

Forward path
~~~~~~~~~~~~

======================================= ================ =======================================
event                                   cycles (block)   note
======================================= ================ =======================================
overlap buffer frame reads, word i      2i, i = 0..63    old block words, then new block words
frame sample j into the transform       2 + j
transform output position p             140 + p
spectrum delay write, pair (p-1, p)     141 + p, odd p   word 64·(b mod 4) + (p-1)/2
weight read for position p              140 + p          bank in use
``spec_data`` on the partition port     146 + p
sum written to reorder A, address p     148 + p
reorder A read, natural bin k           254 + k          address bitrev7(k)
top inverse transform input, bin k      256 + k          top transform inverse slot
inverse output position p               394 + p
reorder B write, odd p                  395 + p          address 64·(b mod 2) + bitrev7(p) - 64
CMA read of B, sample n                 694 + n          n = 0..63
error frame into top transform          640 + j          samples 64..127 = e(n) at 704 + n
top forward output position p           778 + p
``err_data`` on the partition port      780 + p
error bin in the partition register     781 + p          T_E = 781
======================================= ================ =======================================

The top transform therefore takes inverse slots starting at 256 + 256b and forward slots
starting at 384 + 256b, and is fully used. The partition transform takes forward frames
starting at 2 + 256b and has a free slot starting at 130 + 256b.

Weight memory port
~~~~~~~~~~~~~~~~~~

The single-port weight memory is read for the multiply at c = 140 to 255 and 0 to 11. The
gap, c = 12 to 139, has four uses that take turns over the four blocks after each window:

=============== ====================================== =========================================
gap in block    use (window ending at block n)         accesses
=============== ====================================== =========================================
n+3             ramp change reads (ramp windows only)  read W(p) at gap cycle p
n+4             read-back of window n-4's new bank     read natural bin k at gap cycle k
n+5             update of positions 4j and 4j+1        read and write, pattern below
n+6             update of positions 4j+2 and 4j+3      read and write, pattern below
=============== ====================================== =========================================

In an update gap, the m-th position of the pass (m = 0 to 63) is read at gap cycle m for
m = 0, 1, 2 and at 2m - 2 for m = 2 to 63, and written at 2m + 3 for m = 0 to 60 and at
125, 126 and 127 for m = 61, 62 and 63. Reads and writes never share a cycle, and every
write lands three to five cycles after its read.

Adaptation loop
~~~~~~~~~~~~~~~

The first five rows happen in every block b of the window, with t counted from block b.

======================================= ================ ==========================================
event (window ending at block n)        t                note
======================================= ================ ==========================================
spectrum pair read for error bin p      779 + p, even p  word 64·(b mod 4) + p/2
accumulator read, position p            782 + p          not in the first block, and only p < 112
                                                         in the last
product P(p) in its register            784 + p
accumulator write, position p           785 + p          the first block writes P alone, the last
                                                         only p < 112
late products, p >= 112, last block     784 + p          to scratch word 96 + (p - 112)
ramp change reads (ramp window)         780 + p          weight memory, gap of block n+3
ramp change written to accumulator      785 + p          every p, in place of P
accumulator read, natural bin k         895 + k          address bitrev7(k)
scratch read of late product            895 + k          only k with bitrev7(k) >= 112
gradient inverse transform input        898 + k          free slot
inverse output position p               1036 + p
time-domain gradient to scratch         1037 + p, even p word 96 + (n mod 32), half n >= 32,
                                                         with n = bitrev7(p)
scratch read, sample m                  1152 + m         m = 0..63
gradient forward transform input        1154 + j         free slot, zero for j >= 64
forward output G, position p            1292 + p
positions 4j, 4j+1, update              1292 to 1419     gap of block n+5
increments Δ(4j+2), Δ(4j+3) to scratch  1297 + 4j        j = 0..31, word 96 + j
scratch reads of increments             1547 + 4j        j = 0..31, word 96 + j
positions 4j+2, 4j+3, update            1548 to 1675     gap of block n+6
bank swap                               1676             first multiply read of F(n+6)
read-back of the new bank               2060 to 2187     gap of block n+8
``slope_valid``, real then imaginary    2200, 2201       on the partition port
======================================= ================ ==========================================

The accumulator has one read port. Its reads for the last block end at 893 and the
inverse transform's reads start at 895. The products of positions 112 to 127 of the last
block would need the read port after that, so they go to the scratch, and the inverse
transform input adds them. The late products arrive at 896 to 911 and are read from 902
on, and no read of the accumulator comes before its write. The next window's first writes
start at 1041, after the last read at 1022.

The new bank is in use from frame F(n+6), whose first weight read is at 1676. This is one
frame ahead of the requirement that weights from a window reach F(n+7) (frame start at most
1,792 cycles after the window's last sample). The testbench asserts the swap on every
window.

Overlap buffer ports
~~~~~~~~~~~~~~~~~~~~

The read port serves the frame reads (even cycles of 0 to 126 in every block), the late
product reads (895 to 1022), the scratch reads for the gradient forward transform (1152 to
1215) and the increment reads (odd cycles from 1547). The write port serves the ingress
in every cycle that the schedule leaves free, plus the late products (896 to 911), the
time-domain gradient (odd cycles 1037 to 1163) and the increments (every fourth cycle from
1297 to 1421). The ingress holds up to five words in flops while the port is taken, so a
source sending one beat every two cycles is never stalled.

Windows, eligibility and steps
------------------------------

Windows are counted from the first block after a reset or a re-framing, so the first
window is blocks 0 to 3, until a delay step moves the phase. A window updates the weights only if all four of its frames are eligible and no delay step
lies between its first frame and its swap frame. A frame is eligible when adaptation is on
for the whole frame, lock is held, and the frame is not the first after a reset, a
re-framing or a weight load. A window that does not update still runs no memory access
beyond its accumulation.

Delay steps are announced ahead. The front end marks with ``tuser`` the sample 768 samples
before the first sample that carries the new delay. The partition counts the mark's beat,
finds the block β that holds the first stepped sample and the first frame wholly after the
step, F(w), with w = β + 1 if the step starts block β and β + 2 otherwise. It then moves
its window phase so that a window ends at n = w - 6, cancels any window of the old phase
that ends at n - 5 to n - 1, and runs a ramp window at n. A ramp window takes ΔW in place of
the gradient, so its update carries the ramp alone and swaps on F(w). The 768-sample notice
puts n at least seven blocks after the mark, before any event of a cancelled window.

A ramp window runs whether adaptation is on or off, and a control reset does not cancel it,
so weights frozen by software still follow a step that the block requested. The
``slope_settled`` flag is low from ``ramp_valid`` until the read-back of the first regular
window whose frames are wholly after the step.

Loss of lock and re-framing
---------------------------

The top checks ``frm_ready`` of all four partitions one cycle before each frame is due
(every 256 cycles) and watches ``stat_overflow``. A partition that is not ready, or an
overflow, loses lock. The top then takes the largest ``beat_count`` m of the four and sends
``(m + 127) & ~63``, the first multiple of 64 at least 64 beats ahead, as ``sync_beat``
with ``frm_restart``. Every partition drops its buffers and
starts its first block with the sample whose beat number equals ``sync_beat``, so the four
restart on the same sample of the array even if one source paused. Frames already started
run to the end, so their beam blocks are still sent, while every window in progress is
cancelled. The top ignores ``frm_ready`` and overflow for 16 cycles after ``frm_restart``.
When all four are ready, the top waits 32 cycles and then issues ``frm_start`` at the next
cycle that lies on the transforms' 128-cycle grid and at least 512 cycles after the last
frame start. The transforms therefore never change their slot grid after reset. Each block
of 64 beats between the last framed block and ``sync_beat`` counts as one missed beam
block.

Beam output
-----------

Beam block b is readable in natural order from cycle 523 + 256b. The beam master reads
reorder B in every cycle that the CMA reads leave free and sends 64 beats, with
``tlast`` on the last. Block b+2 starts to overwrite the space at 908 + 256b. If block b is
not read out by then, the beat already on the port stays until it is accepted, the unread
beats are dropped, and one terminating beat follows with I and Q both -32768 and ``tlast``
high. Because beam samples saturate at ±32767, the terminating beat is never a sample. A
block of which no beat was sent is dropped whole. Each shortened or dropped block is counted.

Clocks and resets
-----------------

``ctl_clk`` is ``core_clk`` divided by two with aligned rising edges, so every transfer
between them is synchronous and timed by STA. A core-domain toggle flop gives the phase of
``ctl_clk``. Configuration is registered on ``core_clk`` in the top before it reaches a
partition. Core events are sticky in the core domain until software clears them, and
control commands are edge-detected in the core domain so that each acts once.

Every flop has a synchronous reset. Each raw reset passes a two-flop synchronizer in its
own domain, and the top passes the synchronized core reset to the four partitions through
two register stages, so that all leave reset on the same cycle. Each sample port and the
delay port have their own enable register beside the port, loaded from the synchronized
reset, and the beam port's valid register is cleared from the same signal. The ports
therefore close one cycle after the synchronized reset falls and two cycles before the reset
reaches the logic behind them. The minimum lengths and the behaviour of each reset
alone are in the interface specification.
