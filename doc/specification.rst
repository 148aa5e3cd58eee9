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

All values are two's complement integers, except the modulus R, which is unsigned (0 to
65535). ``rs(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)``, ``sat16`` saturates to the symmetric
range -32767 to 32767, and ``w23`` wraps to 23 bits. A complex value (I, Q) is multiplied
componentwise unless a product is named.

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
initial weight                    ``A·(-j)^k`` for bin k, with A = ``cfg_init_gain`` and both A
                                  and -A taken through ``sat16`` (-32767 and 32767 for A =
                                  -32768), which is a single tap at tap 32 for every A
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
sign ``R - |y|^2`` because the update adds the increment. Its final shift is 7 rather than 15,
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
window is blocks 0 to 3, until a delay step moves the phase. A window updates the weights
only if all four of its frames are eligible and no delay step lies between its first frame
and its swap frame. A frame is eligible when adaptation is on for the whole frame, lock is
held, no weight load runs when it starts, and it is not the first frame to start after a
reset, a re-framing or the end of a weight load. A window that does not update still runs no
memory access beyond its accumulation.

From each settled slope sum, ``top_delay`` takes the angle φ and forms the learned delay
relative to the initial tap, τ = -64φ/π - 32 samples wrapped into -64 to 64, in sixteenths
of a sample rounded to nearest (τ16). It requests d = ``rs(τ16, 4)`` samples when τ16 is at
least DELAY_THRESHOLD in magnitude and d is not 0. From each set of four evaluations, the
lowest-numbered qualifying subarray is requested if the delay port is free. The others, and
every subarray while the port is busy, wait for their next evaluation. For example, a slope
angle of -0.55π gives τ = 3.2 samples (τ16 = 51), which passes the default threshold of 16
and leads to a request for d = 3.

Delay steps are announced ahead. The front end marks with ``tuser`` the sample 768 samples
before the first sample that carries the new delay. The partition counts the mark's beat,
finds the block β that holds the first stepped sample and the first frame wholly after the
step, F(w), with w = β + 1 if the step starts block β and β + 2 otherwise. It then moves
its window phase so that a window ends at n = w - 6, cancels any window of the old phase
that ends at n - 5 to n - 1, and runs a ramp window at n. A ramp window takes ΔW in place of
the gradient, so its update carries the ramp alone and swaps on F(w). The 768-sample notice
puts n at least seven blocks after the mark, before any event of a cancelled window. A
marked step that is not yet applied when lock is lost keeps its beat number and is placed on
the new framing in the same way. If its frame is too close, its ramp window ends at block 0
and the ramp swaps on frame 6.

A ramp window runs whether adaptation is on or off, and a control reset does not cancel it,
so weights frozen by software still follow a step that the block requested. A weight load
can cancel it (interface specification, Registers). The ``slope_settled`` flag is low from
``ramp_valid`` until the read-back of the first regular window whose frames are wholly after
the step.

Loss of lock and re-framing
---------------------------

The top checks its registered copies of the four ``frm_ready`` at c = 254, two cycles
before each frame's cycle 0, and watches ``stat_overflow``. The deadline that this sets at
the sample ports is given in the interface specification. A partition that is not ready, or
an overflow, loses lock. The top then takes the largest ``beat_count`` m of the four and
sends ``(m + 127) & ~63``, the first multiple of 64 at least 64 beats ahead, as
``sync_beat`` with ``frm_restart``. Every partition drops its buffers and starts its first
block with the sample whose beat number equals ``sync_beat``, so the four restart on the
same sample of the array even if one source paused. Frames already started run to the end,
so their beam blocks are still sent, while every window in progress is cancelled. The top
ignores ``frm_ready`` and overflow for 16 cycles after ``frm_restart``. When all four are
ready, the top waits 32 cycles and then issues ``frm_start`` at the next cycle that lies on
the transforms' 128-cycle grid and at least 512 cycles after the last frame start. The
transforms therefore never change their slot grid after reset. The first start after a
reset or a re-lock is a single pulse, and the next frame is due 256 cycles later, because
the top's block cycle counts from the start decision. Each block of 64 beats between the
last framed block and ``sync_beat`` counts as one missed beam block.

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

Control state, valids, status and the event counters have a synchronous reset. Data and
configuration registers have none, and neither do the counters that a start pulse or the delay
handshake restarts, for example the top's beat-count copies, ``sync_beat``, the frame ages,
the configuration copies and the ingress write buffer. Each raw reset passes a two-flop
synchronizer in its own domain, and the top passes the synchronized core reset to the four
partitions through two register stages, so that all leave reset on the same cycle. Each
sample port and the delay port have their own enable register beside the port, loaded from
the synchronized reset, and the beam port's valid register is cleared from the same signal.
The ports therefore close one cycle after the synchronized reset falls and two cycles before
the reset reaches the logic behind them. The minimum lengths and the behaviour of each reset
alone are in the interface specification.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle 1.5 times as tall as it is wide, sized from the first synthesis
by ``make size-subarray`` (``flow/size_outline.tcl``). The script takes the standard-cell
area, adds what the scan flops and the ties on their scan inputs will add, allows 6% for the
clock tree and repair, adds the macros and divides by 0.56. The 6% is the growth measured
from the scan netlist to the routed partition (4%), with room for the buffers of the 72 ps
slew target that repair aims at. This gives the core area A, a
width of sqrt(A / 1.5) and a height of 1.5 times the width. The height is raised if the
tallest macro column with its gaps and row halos needs more. The width is then rounded up to
a multiple of eight sites (0.432 um) and the height to a pair of rows (0.54 um), and a 1.08 um
margin to the die is added on every side. We copy the result into
``flow/subarray/outline.mk``, which both levels read.

The current core is 104.544 x 156.600 um, which is 242 steps of eight sites by 290 row pairs,
and the die is 106.704 x 158.760 um. At 56%, the 16,372 um² core holds 9,168 um² of cells and
macros, of which the five macros take 1,951 um². The west column needs
33.6 + 28.0 + 16.8 + 33.6 = 112.0 um of macros, three 1.08 um gaps and two 0.54 um halos, or
116.32 um in all, so utilization and not the column sets the height.

The macros stand in two columns against the west and east core edges (``macro_roles.tcl`` and
``place_macros.tcl`` in ``flow/subarray``). Each column starts at the south core edge and
stacks northwards with 1.08 um between macros. That gap is the two row halos together, so no
row is left between stacked macros. Every pin of a fake macro is on its west edge, so the
west column is mirrored to face the logic. The order follows the data. The overlap buffer is
nearest the sample pins and the transform delays come next. The accumulators stand against
the north core edge, under the pins where the error arrives, and the 42 um between them and
the transform delays keeps rows for logic. The east column holds
the spectrum delay and the weights and leaves its north half to the logic that sends the
weighted spectrum. The placement stops on a macro that has no role and on a column that does
not fit.

====== ================= ====================== =============== =================
column role              master                 size (um)       y (um)
====== ================= ====================== =============== =================
west   overlap buffer    ``fakeregfile_128x64`` 8.36 x 33.60    1.10 to 34.70
west   transform stage 1 ``fakeregfile_64x64``  8.36 x 28.00    35.81 to 63.81
west   transform stage 2 ``fakeregfile_32x46``  6.08 x 16.80    64.90 to 81.70
west   accumulators      ``fakeregfile_128x64`` 8.36 x 33.60    124.08 to 157.68
east   spectrum delay    ``fakeram_256x64``     16.72 x 42.00   1.10 to 43.10
east   weights           ``fakeram7_256x32``    8.36 x 42.00    44.21 to 86.21
====== ================= ====================== =============== =================

The samples enter on the south edge and every other port is on the north edge
(``flow/subarray/pins.tcl``), with the pins on M5. Each group of pins is spread evenly over
its share of the edge in bus order, and every pin gets a fixed place there, so that a rebuilt
partition keeps the pins that the top was placed against. The sample pins lie above the
overlap buffer and the ingress logic. On the north edge the error spectrum comes in at the west end, over
the accumulators, and the weighted spectrum leaves from the east half, over the weight and
spectrum-delay macros.

===== ================ =============== ===================================================
edge  share of width   x (um)          ports
===== ================ =============== ===================================================
south 0.15 to 0.55     16.01 to 58.69  ``s_axis_*``
north 0.05 to 0.32     5.34 to 34.15   ``err_data``, ``err_valid``
north 0.32 to 0.45     34.15 to 48.02  ``slope_*``, ``ramp_*``
north 0.45 to 0.54     48.02 to 57.62  ``rst_n``, ``frm_*``, ``sync_beat``, ``beat_count``,
                                       ``cfg_*``
north 0.54 to 0.56     57.62 to 59.75  ``core_clk``
north 0.56 to 0.65     59.75 to 69.36  ``scan_*``, ``stat_overflow``
north 0.65 to 0.95     69.36 to 101.37 ``spec_data``, ``spec_valid``
===== ================ =============== ===================================================

The partition routes signals on M2 to M6 and its clock tree on M4 to M6. Its supply pins are
the M6 straps of its power grid.

The flow's stages from the clock tree to detailed routing read setup into an SRAM input
without the clock's uncertainty (Clock trees), and the inputs of the transforms' delay lines
also carry hold buffers for the SRAMs' hold check at FF. The routed partition is therefore
repaired once more on its own extraction, with the clock's uncertainty at the SRAM clock
pins, before its final report (``flow/subarray/route_repair.tcl``, in place of the flow's
fill step), as the top is (Top): hold to a 10 ps margin, then setup to a 10 ps margin
without taking buffers out, since a hold buffer that setup repair took out would undo the
hold repair. The changed cells are
placed within 10 um and their nets routed again; what detailed routing leaves after its 10th
iteration gets the top's two rounds of cell moves and rerouting.

Top
~~~

The top is a 3:1 die (``flow/top/config.mk``). Its height is the partition's plus a 4 um
channel at the south edge and an 8 um channel at the north, so H = 158.76 + 12 = 170.76 um
and W = 3H = 512.28 um. The four partitions stand in a row 4 um above the south edge, in
array order from west to east (``flow/top/place_blocks.tcl``). A 4 um channel separates
``u_sa0`` from the west die edge and from ``u_sa1``, and ``u_sa3`` likewise from the east
edge and from ``u_sa2``. The top's own region lies between ``u_sa1`` and ``u_sa2``. All four
spectrum buses and the error broadcast meet there, and a region in the middle of the row
halves the longest bus against one at an end. With a partition width w = 106.704 um, the
region is 3H - 4w - 16 = 512.28 - 426.816 - 16 = 69.464 um wide.

================ ================== ================= ==========================================
region           x (um)             y (um)            holds
================ ================== ================= ==========================================
west channel     0 to 4.00          4.00 to 162.76    4 um channel
``u_sa0``        4.00 to 110.70     4.00 to 162.76    partition
channel          110.70 to 114.70   4.00 to 162.76    4 um channel
``u_sa1``        114.70 to 221.41   4.00 to 162.76    partition
top region       221.41 to 290.87   0 to 170.76       the top's logic and its four macros
``u_sa2``        290.87 to 397.58   4.00 to 162.76    partition
channel          397.58 to 401.58   4.00 to 162.76    4 um channel
``u_sa3``        401.58 to 508.28   4.00 to 162.76    partition
east channel     508.28 to 512.28   4.00 to 162.76    4 um channel
south channel    under partitions   0 to 4.00         wires of the sample streams
north channel    over partitions    162.76 to 170.76  spectrum, error and control wires between
                                                      the partitions and the top region
================ ================== ================= ==========================================

The top's four macros stand in two columns at the south end of its region, each 4 um in from
the partition beside it and stacked from the south core edge (``flow/top/macro_roles.tcl``).
Reorder A and the stage 1 delay form the west column, mirrored, from x = 225.42 um. Reorder B
and the stage 2 delay form the east column, whose east side is at 286.88 um. Both columns face
the middle of the region. They reach y = 63.81 um and 52.61 um, which leaves the north part of
the region free for logic.

Each subarray's stream pins lie on the south edge under its partition (``flow/top/pins.tcl``).
The beam and delay ports are on the north edge over the top region, and the two clocks are in
an 8 um window at the middle of that edge, from 252.14 to 260.14 um. AXI4-Lite, the resets and
scan are on the west edge, the scan pins within the north channel's 8 um, where every chain
enters its partition and the top's own chains end, and the rest below it. The top routes signals on M2 to M7. Over a partition only M7 is
open, so most wires between the partitions and the top region run in the north channel. M8
and M9 carry the supply mesh alone.

The side channels hold no rows, since rows there would be too short for their taps, and no
cell can stand over a partition. Legalization therefore moves a repair buffer that lands in
either place to the nearest free row, up to 77 um away, and the wire it was meant to split
is left whole. After the global routing stage's own repair, slew is repaired again on the
legalized placement, for at most three rounds (``flow/top/grt_post.tcl``). A wire that
runs the length of a side channel must not take M3 or M5, where 160 um of wire reads up to
200 ps of slew at SS, but M7 over the partitions, with a third of M3's resistance. The two
channels between partitions, with the open strips along the partitions' edges, therefore
get routing obstructions on M3, and on M5 between the grid's straps, which both routers and
every later repair keep (``flow/top/side_channels.tcl``). The channels at the die's west
and east edges only hold those layers back in global routing, since the wires from the west
pins run along the west one. The partition's abstract obstructs M1 to M6 only from about
1 um inside its east and west edges, and the top's router used that strip inside
``u_sa1``'s east edge beside the top region. Every routing run of the top ended there on
shorts a few nanometres into the partition's obstruction, so the strips of every partition
get routing obstructions on all six layers, between the grid's straps, and only M7 runs
over a partition.

The north channel's buses turn down into the top region at its two north corners, and the
placer used to pack the cells that they feed right up to the partitions' halo there, which
left the router a 1 um gap beside the partition. Soft placement blockages therefore keep
global placement out of a 4 um column inside the region, from 12 um below the channel to the
die edge, and out of the channel's lower half for 20 um beside each corner
(``flow/top/place_blocks.tcl``). Repair and legalization may still use them. On a placement
with the partition's placed views, the column beside ``u_sa1`` held 3% cells by area and
the band 10%, against 53% just east of the column.

Routing moves clock arrivals and slews away from the global route's estimate, so the routed
top is repaired once more on its own extraction before its final report
(``flow/top/route_repair.tcl``, in place of the flow's fill step, which adds no metal fill
in this kit). The extraction runs in a session of its own (``flow/route_extract.tcl``),
because it rewrites the wires that it reads. The port budgets count from the register whose
clock arrives nearest the clock's mean, which the constraints choose when they are read, so
the repair reads them again once the routed parasitics are in, after its clock moves and
after its final extraction. The repair then works in this order:

#. Edge guards. A global routing cell (0.57 um) that straddles a partition's west or
   east edge keeps only the few tracks between the edge and its far side open below M7,
   and global routing still leads a net through it where that is shortest. Detailed
   routing then has to drop a via within a spacing of the partition's obstruction: the
   fifth start's base top kept an M2 spacing miss at a via on the last M3 track before
   ``u_sa2``'s west edge, and an M6 short under a via from M7 just inside it, through 64
   iterations and both of its route repair's clearing rounds. Each violation that the
   base's detailed routing left within 0.6 um of a partition's west or east edge
   therefore gets routing obstructions on M2 to M7 over a box 0.6 um to either side of
   the edge and 1.2 um above and below the violation (``flow/top/edge_guard.tcl``)
   before global routing reads the layers. Before the changed nets are routed, the nets
   whose route guides meet such a box lose their wires and get new global routes clear
   of it. Incremental global routing routes again only a net whose pins have changed, so
   one pin of each such net is disconnected, the incremental global route is ended and
   started again, and the pin is connected again. A pin connected again at once, or
   cleared guides, gave no new route in a trial on the fifth start's routed top.
#. Nets from the north channel to the south one outside the top region go round through
   the top region on ``BUFx6f`` repeaters 50 um apart, as in the top's ECO (ECO revision),
   since no row in a side channel holds a repeater and ``repair_design`` would put its
   buffers there. A detour costs its path about 0.75 ps for each um of its length at SS
   (the fifth start's 8 repeaters over 414 um took 295 ps). Where a net's worst setup
   slack is less than that, a net that reads at most 78 ps at its far end, under the ECO's
   80 ps, stays straight, and a slower one gets SLVT repeaters (``BUFx6f`` in SLVT). The
   fifth start's detour of the net to ``stream_enable[1]``'s data input, which read 161 ps
   with 174.8 ps of setup slack, left that path at -14.1 ps after routing.
#. Slew, capacitance and fanout, with 10% margin, and output ports still over the limit get
   repeaters at most 50 um apart on the line from their driver. Repair judges a changed net
   by its placement estimate, which had put ``scan_out[5]``'s last 106 um under the limit.
#. Registers on port paths more than 25 ps from their clock's mean arrival at SS move to
   the tree net within 30 um, or once within 60 um, that brings them nearest the mean.
#. Clock pins of registers, gates and SRAMs over 60 ps at SS get their driver sized up to a
   BUFx12 or, where that is not enough, a BUFx12 of their own beside the driver, fed from
   the driver's input so that they keep their number of stages. Signoff holds clock pins to
   60 ps at TT, and a long wire's slew changes little between the corners.
#. Hold to a 10 ps margin and setup to a 10 ps margin. With a 5 ps hold margin the fifth
   start's repair ended at -0.3 ps of hold at FF after routing, at
   ``u_csr/load_pending``, whose data path it had not changed. If setup repair stops with
   GRT-0703 (no routing segment at a pin), which it did in both of the fifth start's
   tries, each of which began by removing buffers, it runs again without buffer removal
   and last without buffering as well. A buffer removal that the error interrupted can
   leave its buffer with no pin connected (sign-off's structure item found one such
   ``BUFx3`` undriven), so cells whose signal pins are all unconnected are removed after
   each such stop. Meanwhile the partitions' clock pins
   carry 55 ps of setup uncertainty, the sample inputs a minimum input delay of -35 ps and
   the beam and delay ready inputs one of -20 ps, because flat timing reads the
   partitions' boundary paths up to 26 ps worse for setup and 25 ps worse for hold than
   their timing views do. The ready inputs were added once the beam's 10 fF load was taken
   off ``m_axis_beam_tready``, whose flat hold at FF in shift then read -8.6 ps on the base
   top. The scan inputs of ``core_clk``'s chains take the sample inputs' margin, since in
   shift every register's mean arrival lies about 20 ps earlier and the top's sixth ECO
   trial read -3.6 ps of flat hold from ``scan_in[8]``.
#. The changed cells are legalized within 10 um while every other cell stays, and a new
   buffer that finds no row within reach is taken out again. The changed nets are routed
   again through incremental global and detailed routing, and the fill goes back in.
   Every fill and decap cell is removed before detailed routing and placed again after
   it, as the flow fills after its own detailed routing, and the nets that keep their
   wires lose the non-default rules that clock tree synthesis gave them. A routing session
   that loads finished wires judges them against those rules afresh: the partition's route
   repair, before it did so, read 172, 140 and then up to 295 M1 and M2 spacing violations
   in its first three iterations, nearly all between clock roots or gated clock nets and
   VDD or VSS, on a partition that its own routing had left clean. The wires stay as they
   are, and the sign-off DRC judges them by the layer rules.
   Detailed routing stops after its iteration 10 (counted from 0). It passes over the whole die
   whatever the number of changed nets, and once held a last violation for 27 more
   iterations of up to 15 minutes each. The last few violations of every top so far
   have stayed beside a partition's edge for tens of iterations, so further iterations
   are not the remedy.
#. Violations that detailed routing still leaves get two rounds in which each cell with a
   pin on a net that a violation names, within 1 um of the violation, moves along its row
   into space that only fill holds (up to 4 sites in the first round and 8 in the second).
   This gives its pins other access points, but not always a new global route: in a
   trial on the fifth start's routed top, moves of up to 4 sites gave 2 of 11 nets a new
   route, and a net that keeps its route guides takes the same way again. The wires of the named nets and
   of the moved cells' nets are routed again, with detailed routing stopped after its
   iteration 4. Whatever two such rounds leave is named in the log and judged by the
   sign-off DRC item.
#. Slew on the extracted layout. Repair judges the nets that it changes by their placement
   estimates, and detailed routing can lead such a net further than its estimate, so a pin
   can go over the 120 ps limit after the repair's own checks. Every signal net with a pin
   over its limit at SS or FF on the route repair's own extraction is repaired on that
   extraction: its driver takes the smallest larger drive of its family under which every
   pin of the net reads at most 108 ps (the limit less the 10% margin) on the same wire.
   Where no drive does, or the driver was sized in an earlier round, each load over the
   limit gets a ``BUFx6f`` beside it and more on the line to the driver, at most 50 um
   apart (loads within 25 um of each other share them), which also takes a heavy load,
   such as a partition's input, off the long wire. Sized drivers are legalized near their
   places first and step down a drive, or keep their master, where they find no room; the
   new buffers are then placed, and the changed nets routed, filled and extracted again as
   above. A sized driver's net is routed again and can read more on its new wire, so there
   are up to three such rounds (``ROUTE_REPAIR_ROUTED_SLEW``), and a pin still over the
   limit after them is named in the log, where the sign-off's electrical item then fails.
   Clock nets are left to the clock steps, which balance them. The rounds were tried on
   the route-repaired partition with the limit lowered to 80 ps (``make
   trial-routed-slew``, two rounds), since a layout that meets its limit gives them
   nothing to do: 39 pins over 80 ps at SS (worst 94.5 ps) went to none, with setup
   (+10.5 ps) and hold unchanged. On a top rebuilt from an empty folder, setup repair
   had left ``u_sa3/cfg_init_gain[0]`` on a ``BUFx3`` over 105 um, which read 138.5 ps
   after routing; the first round sized the driver to ``BUFx8``, and the top's sign-off
   found no pin over the limit (runs/routed-slew.rst).
#. Threshold swaps (``flow/top/setup_swap.tcl``, a session of its own on the written
   database and its extraction). Repair meets setup with a margin on placement
   estimates for the nets that it changes, and routing moves their delays: the sixth
   start's repair met +10 ps on its estimates and read -1.4 ps after routing. Every cell
   with an output on a path under 5 ps of setup at SS takes the SLVT master of the same
   cell, which has the same outline and pins, so no wire changes and the extraction
   stands. A swap that takes a pin's hold slack at FF under 5 ps, or under what it was,
   is undone, and so is a swap on a load of a net that then reads over the slew limit
   where it did not before, since an SLVT input is a little heavier. The step fails if
   setup, hold or the number of pins over the slew limit got worse. It runs up to four
   rounds.

Power grid
----------

Both levels build the same standard-cell grid. The M1 and M2 rails follow the rows, M5 straps
run north to south and M6 straps east to west, with vias where M2 meets M5 and where M5 meets
M6. In the partition the M6 straps are also the supply pins (``flow/subarray/pdn.tcl``). In
the table, the pitch is the repeat of one VDD and VSS pair.

============== ========== =========== ============= ========== =======================
layer          direction  width (um)  spacing (um)  pitch (um) level
============== ========== =========== ============= ========== =======================
M1, M2         rows       0.018                     0.54       both
M5             vertical   0.120       0.072         2.16       both
M5 over macros vertical   0.216       0.072         1.08       both
M6             horizontal 0.288       0.096         4.32       both, partition pins
M7             vertical   0.544       0.256         4.32       top
M8             horizontal 2.0         1.0           6.0        top
M9             vertical   2.0         1.0           6.0        top, supply pins
============== ========== =========== ============= ========== =======================

The fake macros bring their supplies out as M4 bars across the whole macro, and the M5 straps
that cross them take vias straight down. Over every macro and its halo we put the M5 straps
twice as dense and 0.216 um wide, the next width in M5's table, with vias down to the bars and
up to M6. The narrow transform delays of the west column draw their current through the few
V4 and V5 cuts under them, and with the standard-cell straps alone they exceeded the
partition's share of the drop. The top uses the same macro grid over its own four macros.

At the top (``flow/top/pdn.tcl``), M5 and M6 stop at the partitions. M7 straps cross the whole
die every 4.32 um and take vias down to a partition's M6 pins wherever they cross them, so each
partition is fed by about 25 M7 pairs. The drop analysis draws a partition's current from the
middle of each of its M6 pins, so the M7 pitch sets how far current runs along those thin
pins. An earlier grid with M7 every 10.8 um lost 1.1% in that last stretch alone. The top routes almost no signals on M7, and about two thirds of its M7
tracks stay free. M8 and M9 carry only the supply, so their straps are 2 um wide, the widest
the rules allow, and 1 um apart, the spacing that straps of that width need. The M9 straps
are the top's supply pins. The vias from M6 to M7 and from M8 to M9 take an explicit cut pitch of
0.078 um and 0.114 um, because pdngen's default vias there break the via spacing rules. The
platform gives M8 and M9 no resistance, so the flow's final report sets them to the values of
the extraction rules.

The static drop may reach 2% of the supply on each rail. A partition's rails hang from the
top's grid and the drops add, so the budget is shared out as 0.5% inside a partition and 1.5%
at the top. Each level's sign-off run holds its own share, and our IR check adds the worst
drops of both levels for each rail (Own sign-off checks, Checks). The budget assumes 3 mW for
each two-port SRAM and 2 mW for each single-port SRAM. The fake SRAM Liberty gives about
6.2 mW and 3.2 mW in the workload, about twice and 1.6 times those figures, so the drop
figures are conservative on that count. That Liberty is typical only, so the SRAM power is an
estimate in any case.

The top is fed from supply bumps on a 20 um grid, with VDD and VSS alternating like a
checkerboard (``flow/top/bumps.tcl``). Bumps of one net are then 28.3 um apart along the
diagonals, and no point inside the grid is more than 20 um from a bump of each net. On the
512.28 x 170.76 um die the grid has 25 columns and 8 rows, 200 sites centred on the die,
100 of each net. Each bump is a pad 10 um square, half the pitch, as is usual for
micro bumps, which leaves 10 um between neighbouring pads. A pad joins every M9 strap of its
net whose centre line runs under it, and with a strap of each net every 6 um that is one or
two straps. ``make bumps-top`` reads the top's floorplan and writes the feed points of the
drop analysis into ``signoff/dbf_top_bumps.toml``. signoff takes each point as a 1.6 um
square, so each strap under a pad gets a point every 1.6 um over the pad's height. A bump
taken as a single point on a 1.6 um strap put half of the first top's drop into M9 alone.

SRAM timing
-----------

The fake SRAMs come with one typical Liberty view. The constraints scale its arcs and checks
to each corner by the moves of the kit's own flip-flop, DFFHQNx1, over its three threshold
flavours, clock slews up to 80 ps and loads up to 11.5 fF. Its clock-to-output grows 1.34 to
1.53 times at SS and shrinks to 0.70 to 0.79 times at FF, and at SS its setup check grows up
to 1.74 times and its hold check up to 1.75 times. We take the largest move on the
pessimistic side of each corner and put the 5% OCV of the other cells on top, so the late
delay at SS is 1.53 × 1.05 = 1.61, the early delay at FF is 0.70 × 0.95 = 0.66, and the
checks at SS become 1.84 (hold) and 1.83 (setup). The kit moves both checks down at FF, so
there they keep the typical value, and the other side of each corner keeps the typical
view's 10%.

============ =========== ========== ========== ===========
corner       early delay late delay hold check setup check
============ =========== ========== ========== ===========
SS (slow)    0.90        1.61       1.84       1.83
FF (fast)    0.66        1.10       1.00       1.00
TT (typical) 0.90        1.10       1.00       1.00
============ =========== ========== ========== ===========

Sign-off, our own checks and the written timing views take the row of their corner
(``SIGNOFF_CORNER``, ``VIEW_CORNER``). The flow's sessions hold both corners at once. They
take the worse delays and setup check (0.66, 1.61 and 1.83) but the hold check of FF (1.00),
where the data is fastest. A path that holds 50 ps and the flow's 15 ps macro margin at FF
arrives about twice as late at SS and holds the 92 ps there, while 92 ps at FF made hold
repair pad setup-critical SRAM inputs. The macros' 50 ps hold
check, for example, becomes 92 ps at SS. These views are scaled rather than characterized,
so every SRAM timing figure in this document, and every slow or fast corner figure of a path
that starts or ends at an SRAM, is an estimate.

Clock trees
-----------

Partition
~~~~~~~~~

``core_clk``'s tree is built by the flow's tree builder from BUFx12 in LVT, the threshold of
the flops, which keeps the clock slew under 80 ps at SS with few levels. It routes on M4 to
M6. The platform estimates clock wires with the resistance of M2, while the tree runs mostly
on M5, so we set the clock wire model to M5 (``flow/cts_pre.tcl``). Before the tree is built,
we remove the buffers that placement's repair put on the clock nets. Repair buffers a long
clock net like any wire, with cells of any threshold, and these scale differently from the
tree between corners. We also take the SRAM clock pins off the net. The tree builder would
put the SRAMs on a macro tree of their own, which clocks them well before their registers.

The tree builder clocks the clock gates from a shallow tree of their own, so gated registers
would be clocked early. Once the tree is built (``flow/cts_post.tcl``), we move each gate's
clock pin to the branch one level above the nearest register leaf, so that the gate and its
two-level subtree end near the leaf latency, and remove the buffers that this leaves without
a load.
Each SRAM then gets a BUFx12 leaf buffer of its own beside its clock pins, driven from the
branch above the nearest register leaf, so that it is clocked at the level of its registers.
Hung directly on a register leaf, the SRAM's clock pins would slow that leaf's far flops. The
SDC is then read again, so that the port budgets count from the registers' mean arrival. The
SRAM clock pins get 15 ps of hold uncertainty in the flow, because their hold checks are
scaled from a typical view (SRAM timing). An uncertainty set on a pin replaces the clock's
for both checks, and the clock tree stage sets the hold figure alone, so from there to
detailed routing the flow reads setup into an SRAM input without the clock's 25 ps. The
route repairs and the ECOs set both figures at those pins, and the partition's route repair
is what closes such paths (Floorplan, Partition).

Top
~~~

The top treats its SRAMs and clock gates in the same way. Its partitions stay on
``core_clk``'s tree as sinks (``CTS_TREE_BLOCKS``). The builder balances them by their views'
insertion delay before the SRAMs and gates move, so we remove its delay buffers and balance
again on the finished tree. A partition's late internal latency is the late arrival at its
clock pin at SS plus the ``max_clock_tree_path`` arc of its slow view. We compare it with the
mean late latency of the top's registers at SS. A partition that is more than 10 ps early gets
a BUFx4 delay buffer in front of its clock pin, and if a partition is more than 10 ps late, a
delay buffer goes in at the root of the register tree. This repeats until every partition is
within half a delay buffer of the registers, as one buffer adds about 20 ps at SS.

The builder's tree is an H-tree over all the top's registers, and it joins leaf clusters in
the channels around the partitions to branches of its last level up to 240 um away. The
repeaters that these wires need come after its balance, so such a cluster is clocked late.
Before the partitions are balanced, each register branch that is more than 30 ps late as a
whole loses the repeaters above it and hangs from the level of its own path that brings it
nearest the mean, through BUFx12 repeaters of its own at most 50 um apart along the
channels. We try each level on the placement estimate and keep the best.

``ctl_clk``'s tree is far smaller than ``core_clk``'s, so its registers would be clocked
early. We add delay buffers after the ``ctl_clk`` port until the mean late arrival at its
registers, which includes the divider's 60 ps late source latency from the SDC, is within
10 ps of ``core_clk``'s.

Each of these choices serves one kind of path. SRAM inputs need 50 ps of hold at TT and an
estimated 92 ps at SS (SRAM timing), so an SRAM clocked ahead of its registers needs hold
buffers on every address, data and enable pin, and clocking it at the leaf level avoids
them. Every partition port is registered on both
sides of the boundary and its budget counts from the registers' mean clock arrival. A
partition whose registers are clocked apart from the top's would lose the difference on
every boundary path, and signoff holds the registers on port paths close to the mean.
After the tree is built, a register on a port path more than 15 ps from its clock's mean
moves to a tree net within 30 um whose arrival brings it nearer, and a late one with no
such net looks twice as far once. A register below a clock gate stays on its gate's
branch, because any other net would drop the gate's enable. The gate moves instead, with
all of its registers, to a net within 100 um. The beam and delay port registers hang below
their gates through two BUFx12 levels of the gate's own subtree, and without the gate's
move they ended up to 82 ps after the mean.

The builder clocks every register, wherever it stands. Before the tree is built, a register
that placement put in the south channel more than 50 um from the top region moves along the
channel to that distance (``flow/cts_pre.tcl``). Further out, its only clock would be a
wire straight over a partition from a north channel leaf, as for the stream enables of
``u_sa0`` and ``u_sa1`` on the rebuilt top (``runs/top-rebuild.rst``).
Transfers between ``core_clk`` and ``ctl_clk`` are synchronous and timed by STA, so an early
``ctl_clk`` tree would show as skew on every crossing.

Clock paths are limited to 80 ps of slew at every corner and mode by the SDC
(``set_max_transition -clock_path``). Our own clock slew check reads every pin of the clock
network on the final layout at each corner and mode (Own sign-off checks, Checks). Signoff
also holds the register clock pins to 60 ps at TT.

Scan
----

Before the floorplan, every flop becomes its scan twin (``flow/scan_swap.tcl``). Each
DFFHQN is replaced by the SDFH of the same drive and threshold, its scan input is tied low and
its scan enable joins ``scan_en``. The test enables of the clock gates that synthesis inserts
also join ``scan_en``. DFFHQx4 has no scan twin, so the flow does not use it, and the swap
stops if a plain flop is left.

After global placement, ``flow/scan_stitch.tcl`` (called from ``flow/global_place_post.tcl``)
stitches each partition into two chains by location. The flops are split at the median x, the west half forming chain 0 and the east half
chain 1. Each half is cut into an even number of vertical strips about 3 um wide, and a chain
runs down one strip and up the next, so that it starts and ends at the north edge beside the
scan pins. A buffer at each scan pin drives or receives the chain, and no chain ends on the
first stage of a synchronizer. SDFH has only a QN output, so every stage inverts. A bit
shifted through a chain of n flops comes out inverted n times. The floorplan check in CI
traces both chains from ``scan_out`` to ``scan_in`` and requires every scan flop on a chain
and the two lengths within four flops of each other. make signoff runs the same check on
the top's placement, where it also requires every scan pin beside the north channel.

The same hook then gives every load of a tie cell its own tie cell again. The placement
stage's ``remove_buffers`` takes out the buffers that synthesis puts between a tie cell and a
module's port, so the tie cell takes over their loads. In the partition, three ``TIELOx1`` in
the twiddle units drove 44 to 46 Booth digit inputs of a multiplier each, 52 of them over the
slew limit at global routing (up to 180 ps), and repair passes over constant nets. The hook stops the flow if a tie cell still drives more
than one load.

========================= ================================ ============
``scan_in``, ``scan_out`` chain                            clock
========================= ================================ ============
2k and 2k+1               chains 0 and 1 of partition k    ``core_clk``
8 and 9                   top chains                       ``core_clk``
10                        top chain                        ``ctl_clk``
========================= ================================ ============

The top's own flops form three more chains, two on ``core_clk`` and one on ``ctl_clk``,
stitched by the same script after the top's global placement (``SCAN_CHAINS`` in the top's
configuration).

The flow leaves ``scan_en`` free, so that placement and repair also see the shift paths. It
changes only around shift, so its paths take eight ``core_clk`` cycles for setup and keep
their hold check at the launch edge. Signoff's modes hold it by case analysis, at 0 in the
functional mode and at 1 in the shift mode. Both clocks shift at 100 MHz from the same origin,
and the tester drives and samples the chains with 40% of the 10 ns cycle on each side.

ECO revision
------------

The tapeout rules raise the hold uncertainty and tighten the max transition. We deliver two
revisions. The base revision closes to the old figures, and the ECO revision is made from
the routed base databases by one script for each level. The partition's script serves all
four instances, because they are one macro.

=========================== ============ ============
rule                        base         ECO
=========================== ============ ============
hold uncertainty            5 ps         10 ps
max transition              120 ps       80 ps
clock paths, max transition 80 ps        80 ps
setup uncertainty           25 ps        25 ps
hold buffers                under 8%     under 8%
SLVT share                  at most 28%  at most 28%
=========================== ============ ============

Constraints
~~~~~~~~~~~

The ECO's constraints are the base ones with the two figures changed. ``make`` writes them
into ``build/eco/constraints`` and stops if any hold uncertainty or design max transition
is left at another value, so the base SDCs stay the only source.

Scripts
~~~~~~~

``eco/subarray.tcl`` and ``eco/top.tcl`` run in the flow's environment as a flow variant
``eco`` of their level. Each reads the base ``6_final.odb`` with both corners, the ECO's
functional constraints and the flow's extracted parasitics, once for each corner. Those
parasitics name nets as the database does, and on the second partition rebuild they gave the
same setup slack (+12.1 ps) and worst slew (135.7 ps) as signoff's extraction. Placement
estimates are loaded under them, so that repair estimates the nets it changes.

The masters of registers and clock tree cells are kept out of repair, so the tree and its
sinks stay as they are. ``repair_design`` aims 5% under the slew limit. It judges nets by
their estimate, which left one 21-load net of the partition at 118 ps, so the drivers of
nets still over the limit on the extracted parasitics are then sized up within their family
and threshold. ``repair_timing -hold`` keeps 5 ps of margin for flat timing at the top, and
the SRAM clock pins keep 10 ps of hold uncertainty over the clock's, as in the flow. Setup
is repaired to a 10 ps margin, without removing the base's buffers, because rerouting the
changed nets cost the partition 12 ps in the first trial.

Fill within 2 um of each new or resized cell is removed. Where a new cell finds no gap
within reach, the fill is cleared within 6 um and then 10 um and the placement is tried
again. Every other cell is locked while
the new and resized cells are legalized, and gets its status back after. The wires of every
net whose pins changed, which takes in pin swaps and the loads that a clone or buffer took
over, and of every net of a touched cell are destroyed (repair itself removes the wires of
the nets that it changes) and routed again through incremental global routing and detailed
routing, with every fill and decap cell taken out until routing ends and the routed nets released
from their non-default rules, as in the route repairs (Top). If the router stops with DRT-1231 on a pin without an
access point, the cell that owns the pin moves by the fewest sites along its row, up to
eight, to a place that only fill holds, and all its nets are routed again; this is tried
twice, and a third stop destroys every signal wire and routes the whole block again on its
global route guides. Violations that detailed routing leaves get the route repair's two
rounds of cell moves and rerouting (Floorplan, Top), in which a cell moves at most
0.43 um. Fill goes back in, the layout is extracted, and the
script writes ``6_1_fill.odb`` and its SDC. The flow's final report and GDS merge then make
``6_final.odb``, ``.v``, ``.spef`` and ``.gds`` of the variant.

The script writes ``eco.rpt`` into the variant's reports, with slew and hold against the
ECO's limits before and after, and the cells added, resized and moved. It fails when more
than 4% of the base's instances are touched (fill, decap and taps are not counted), a cell
moves more than 2 um, a cell is removed, a macro moves, the supply wiring changes, or setup
at SS is negative.

Top
~~~

The top's ECO runs on the base top with the ECO partition's views and GDS. The four
instances are one macro, so the ECO revision holds the ECO partition in each place. Its
outline and pins are frozen, and ``make`` requires its abstract to equal the base's, so the
top's layout stands around it unchanged and its timing is read from the ECO views.

Most of the top's slew misses under the 80 ps rule are repeaters of the north channel's
buses, which the base placed 60 to 70 um apart for its 120 ps limit. Buffering them all
would fill the channel, so ``eco/top.tcl`` first sizes up the driver of every pin over 76 ps
within its family and threshold, and legalizes the resized drivers alone before any cell is
added. Each may move 1 um along its row and three rows (0.81 um) across, so no more than
1.78 um in all. A driver that finds no room there keeps its old master, and repair buffers
its net instead. Cells that repair resizes later are placed the same way, ahead of the new
cells, and keep the masters they had before repair where they find no room.

Registers may be sized at the top, because a register output that is slow on a long net
otherwise gets a chain of small buffers from ``repair_design``. Only the masters of clock
tree cells are kept, and every register stays on its own tree net. Output ports over the
limit get ``BUFx6f`` repeaters 30 um apart on the line from their drivers, as in the route
repair, since ``repair_design`` leaves an output port's net as it is. A resized cell that
finds no room steps down one drive of its family before it gets its old master back.

At the top, repair aims 8% under the limit, because the third trial read up to 6 ps more
on its extraction than on the estimate that repair judged. The side channels hold no rows,
so a net that runs their length (about 161 um from the north channel to the south one)
cannot be repeated on the way. On M7 such a net reads 70 to 84 ps at its far end alone,
and up to 157 ps beside its neighbours, whose coupling adds 19 fF to its 20 fF. The ECO
therefore sends every net between the north and south channels whose ends lie outside the
top region, and whose far end reads over 40 ps, round through the top region. Before
``repair_design``, a chain of ``BUFx6f`` repeaters 50 um apart is laid along the net's own
channel to the top region, up or down the region's first column clear of its macros, and
along the far channel to the loads. The way is about 410 um long in place of 161 um. Most
of these nets are scan links and the scan enable. The one functional path among them, to
the stream enables, has too little setup slack for the detour's delay, so the rule of the
route repair applies here too: such a net stays straight if it reads at most 78 ps, and
otherwise its repeaters are SLVT (Top). The channels at the die's west and east edges are
left alone, because their wires run on M5 and read about 63 ps. The route repair of the
base does the same with the same settings, so a base built since leads these nets round
itself.

Repair at the top also keeps the route repair's margins at the partition boundary (Clock
trees). Flat timing reads paths into a partition up to 30 ps worse for setup than the
partition's views do, and the third trial's new buffers left one such path at -24.6 ps in
flat timing while the views read +4.4 ps. The partitions' clock pins therefore get 55 ps of
setup uncertainty during repair. The sample inputs and the scan inputs of ``core_clk``'s
chains get -35 ps and the beam and delay ready inputs -20 ps of minimum input delay,
because flat hold at FF in shift misses there first.
The ready inputs get less, because their paths also use most of their port budget for
setup.

Sign-off
~~~~~~~~

``signoff/dbf_subarray_eco.toml`` and ``signoff/dbf_top_eco.toml`` include the locked
limits and the settings that both revisions share. Their equivalence check proves the ECO
netlist against the base's final netlist. Their frozen check starts from the base database
and keeps ports, logic, clock tree, pins, pin order and outline. Signoff has no setting for
the ECO's max transition, nor a frozen kind for macro places or the supply grid alone, so
the ECO constraints and scripts hold those rules (``signoff/pending``). ``make signoff``
builds and judges the ECO revision after the base, the partition before the top.
