Mistley-DBF interface
=====================

``dbf_top`` takes four subarray sample streams and returns one beam. It is configured over
AXI4-Lite and asks the front end for delay steps. All data ports run on ``core_clk``
(1.12 GHz) and AXI4-Lite runs on ``ctl_clk`` (560 MHz, ``core_clk`` divided by two with
aligned rising edges). Timing budgets are in the constraints.

Ports
-----

================================ ===== ======================================================
port                             dir   meaning
================================ ===== ======================================================
``core_clk``                     in    data path clock
``ctl_clk``                      in    control clock, ``core_clk`` / 2, rising edges aligned
``core_rst_n``                   in    raw core reset, active low, asynchronous
``ctl_rst_n``                    in    raw control reset, active low, asynchronous
``s_axis_sa{k}_tdata[23:0]``     in    subarray k sample: Q in [23:12], I in [11:0]
``s_axis_sa{k}_tvalid``          in    sample valid
``s_axis_sa{k}_tready``          out   sample accepted when high with ``tvalid``
``s_axis_sa{k}_tuser``           in    delay-step mark, sampled with each accepted beat
``m_axis_beam_tdata[31:0]``      out   beam sample: Q in [31:16], I in [15:0]
``m_axis_beam_tvalid``           out   beat valid
``m_axis_beam_tready``           in    beat accepted when high with ``tvalid``
``m_axis_beam_tlast``            out   last beat of a block
``dly_valid``                    out   delay request
``dly_ready``                    in    request accepted when high with ``dly_valid``
``dly_index[1:0]``               out   subarray of the request
``dly_samples[7:0]``             out   step d in samples, two's complement
``s_axil_*``                     both  AXI4-Lite slave, 8-bit byte address, 32-bit data
``scan_en``                      in    scan shift enable
``scan_in[10:0]``                in    chain inputs: [7:0] the partitions (u_saK on 2K and
                                       2K+1), [9:8] top ``core_clk`` chains, [10] top
                                       ``ctl_clk`` chain
``scan_out[10:0]``               out   chain outputs, same order
================================ ===== ======================================================

The AXI4-Lite ports are ``awaddr[7:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``,
``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``,
``araddr[7:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``
and ``rready``, each with the prefix ``s_axil_``.

Sample streams
--------------

Each stream carries one sample every four cycles on average. The four streams correspond
beat for beat: beat i of every stream was sampled at the same instant. A partition holds
``tready`` high whenever it is out of reset and has room in its five-word write buffer, so
a source that sends at most one beat every two cycles is never stalled. Every accepted beat
counts, including beats that are discarded while the block waits for lock.

A block is 64 consecutive accepted beats. A partition holds three blocks. A block takes its
slot with its first beat and frees it for a first beat accepted at the port in cycle 64 or
later of the frame that reads it as the old half. A first beat that finds all three slots
taken is accepted and discarded, an overflow is recorded and lock is lost. A stream that
sends one beat every four cycles may therefore deliver its blocks up to 160 cycles earlier
than the last stream to complete a block did at lock, less the cycles by which the first
frame then waited for the transforms' slot grid (none after a reset, up to 127 at a
re-lock).

Delay requests and the step mark
--------------------------------

When ``CONTROL.delay_enable`` is set, the block can ask the front end to delay one
subarray by d samples (d > 0 adds delay). ``dly_valid``, ``dly_index`` and
``dly_samples`` are held until ``dly_ready``. Only one request is on the port at a time,
and a subarray with a request on the port, or with a step not yet applied to its weights,
gets no new request.

After accepting a request, the front end must raise ``tuser`` on exactly one beat of that
subarray's stream, the beat 768 samples before the first beat that carries the new delay.
That beat must be accepted after the cycle in which ``dly_valid`` and ``dly_ready`` are both
high. The block applies the matching phase ramp to the weights from the first frame that
lies wholly after the step. A ``tuser`` beat accepted in or before the handshake cycle, or
one that follows no accepted request, is ignored.

Beam stream
-----------

The beam is one block of 64 beats every 256 cycles, in sample order, with ``tlast`` on the
64th. The block never waits for ``m_axis_beam_tready``. A beat on the port stays stable
until it is accepted. If the receiver has not taken a block when its buffer space is
needed (384 cycles after the block became available), the block is cut short. The beat
already on the port is still delivered, and the block then ends with one terminating beat
whose I and Q are both -32768 (``0x80008000``) with ``tlast`` high. Real samples never hold
-32768. A block of which no beat had been sent is not sent at all. Each cut or missing
block increments ``DROPPED_BLOCKS``.

Before the first weight load the beam carries whatever the weight memory holds. Blocks are
not produced while lock is lost, and each missing block increments ``MISSED_BLOCKS``.

Registers
---------

Registers are 32 bits at byte addresses; address bits [1:0] are ignored and ``wstrb``
enables bytes. Unlisted bits read 0 and ignore writes.

======= ================== ===== ========== =====================================================
address name               type  reset      fields
======= ================== ===== ========== =====================================================
0x00    ID                 RO    0x4D444246 constant
0x04    CONTROL            RW    0          [0] adapt, [1] delay_enable, [8] load (write 1:
                                            load the initial weights, reads 0), [9] clear
                                            (write 1: clear status and counters, reads 0)
0x08    STATUS             RO    0          [0] locked, [1] lock_lost, [2] overflow,
                                            [3] beam_dropped, [4] loading, [5] step_pending:
                                            a delay request is on the port, or a subarray
                                            has not yet reported a settled slope since its
                                            last accepted step (which needs adaptation on)
0x0C    MODULUS            RW    0x0200     [15:0] R of the constant-modulus error, unsigned
0x10    MU_SHIFT           RW    8          [3:0] step size 2^-MU_SHIFT
0x14    DELAY_THRESHOLD    RW    0x10       [7:0] in sixteenths of a sample
0x18    INIT_GAIN          RW    0x1000     [15:0] initial single-tap weight, 1.0 = 16384
0x1C    LOCK_LOSS_COUNT    RO    0          [15:0] lock losses, saturating
0x20    MISSED_BLOCKS      RO    0          [15:0] beam blocks not produced, saturating
0x24    DROPPED_BLOCKS     RO    0          [15:0] beam blocks cut or dropped, saturating
0x28    DELAY_STEPS        RO    0          [15:0] accepted delay requests, saturating
======= ================== ===== ========== =====================================================

STATUS bits 1 to 3 are sticky until a write of CONTROL.clear. Bits 0, 4 and 5 are live.

Configuration is taken at fixed points, so a write during operation never splits one
operation between two values. MU_SHIFT is taken at the start of each window's gradient
constraint, MODULUS at the first CMA read of each block, DELAY_THRESHOLD for each subarray
when its slope angle is ready, CONTROL.delay_enable when the request is raised after the
fourth angle, INIT_GAIN with the load command, and CONTROL.adapt at cycle 0 of each frame.

AXI4-Lite
~~~~~~~~~

The slave raises ``awready`` and ``wready`` together for one cycle, in the cycle after it
sees ``awvalid`` and ``wvalid`` both high. The write is taken at its handshake, in the cycle
in which both valids and both readies are high, and not when the slave first sees the
valids. ``bvalid`` follows in the next cycle and is held until ``bready``, and no new write
is taken while ``bvalid`` is high. For a read, ``arready`` is raised for one cycle after
``arvalid`` is seen while no read response is waiting. The read is taken in the cycle in
which ``arvalid`` and ``arready`` are both high, and ``rvalid`` follows one cycle later,
held until ``rready``. A read and a write taken in the same cycle to one register return
the value from before the write. An unlisted address gives ``SLVERR`` (2'b10): a write to
it changes nothing and a read returns 0. All other accesses give ``OKAY``.

Commands written to CONTROL cross to ``core_clk`` and act exactly once. The load writes one
weight bank in each of the next two gaps of the weight memory (c = 12 to 139 of a block),
and STATUS.loading is high until it ends. The first gap writes the bank in use, so the frame
of that gap already uses the loaded weights. A load cancels the update, swap and slope
evaluation of every window in progress when the command reaches the core, except a ramp
window whose ramp change reads (in the gap three blocks after the window's last block) come
after the load's last gap. A load that cancels a ramp window drops its step: the front end's
delay still changes, but the step holds back no window and no slope report.

Resets
------

Both raw resets are asynchronous at the pins and pass a two-flop synchronizer in their own
domain. Each must be held low for at least 16 ``core_clk`` cycles (8 ``ctl_clk`` cycles)
while both clocks run. The two may be asserted alone, together or overlapping in any order.

================ ===================================================================================
reset            effect
================ ===================================================================================
core alone       Clears the data path and every core-domain state: lock, windows, pending steps,
                 status and counters. ``s_axis_*_tready``, ``m_axis_beam_tvalid`` and ``dly_valid``
                 are low from the third ``core_clk`` edge after the pin falls until 4 cycles after
                 the synchronized reset ends. The logic behind them takes the reset two edges
                 after they fall. AXI4-Lite stalls (no ready) from the second ``core_clk`` edge
                 after the pin falls until the same release, starting at most one ``ctl_clk``
                 cycle later because its ready is registered. A command taken in that cycle is
                 held and acts once after the reset. A command taken before the stall starts
                 acts at once, and the reset then clears what it started. Configuration is
                 kept. No window updates until a weight load completes.
control alone    Returns the registers to their reset values and stalls AXI4-Lite from the second
                 ``ctl_clk`` edge after the pin falls until 2 ``ctl_clk`` cycles after the
                 synchronized reset ends. The core then sees the default configuration with
                 adaptation off. Core state, status, counters, a request on the delay port and a
                 pending step are kept.
both             Both of the above.
================ ===================================================================================

No port accepts a transfer while the logic behind it is in reset. The first transfer
after a reset ends may come in the first cycle in which the port shows ready.

After a reset, adaptation is off and the weight memory content is undefined. Software
loads the weights with CONTROL.load and then sets CONTROL.adapt. The first frame after
reset or re-framing has its old half forced to zero and is not used for adaptation.

Loss of lock
------------

Frame b reads block b of every stream as its new half, and the 64th beat of that block must
be accepted at the port by cycle -5 of frame b, five cycles before its cycle 0. Frame cycles
are not visible at the ports, but with the receiver ready the first beat of beam block b is
on the port in cycle 527 of frame b. If a block is late or a partition overflows, lock is
lost: STATUS.locked falls, STATUS.lock_lost and LOCK_LOSS_COUNT record it, and every
partition re-frames on one common beat number chosen 64 beats ahead of the furthest
partition. The four subarrays therefore restart on the same sample even if one source
paused. Lock returns when all four hold a complete block. Adaptation resumes with the first
window of four eligible frames. A weight load that is running when lock is lost completes
in the gaps that follow, during the wait or in the new framing.

Partition ports
---------------

These ports exist inside the block between ``dbf_top`` and each ``dbf_subarray``. Every one
is registered at the partition boundary. Spectra use bit-reversed bin order.

======================== ===== ===================================================================
port                     dir   meaning
======================== ===== ===================================================================
``core_clk``, ``rst_n``  in    clock and synchronous reset from the top's registers
``s_axis_*``             both  the subarray's sample stream (south edge)
``frm_ready``            out   a complete new block is held
``frm_start``            in    pulse, the same cycle to all four; the next cycle is cycle 0
``frm_restart``          in    pulse, drop buffers and re-frame at ``sync_beat``
``sync_beat[15:0]``      in    beat number of the first sample of the next first block
``beat_count[15:0]``     out   accepted beats since core reset, wrapping
``spec_data[31:0]``      out   weighted bin, Q [31:16], I [15:0], with ``spec_valid``
``err_data[31:0]``       in    error bin, same format, with ``err_valid``
``slope_data[23:0]``     out   slope sum, real part then imaginary part, with ``slope_valid``
``slope_settled``        out   with ``slope_valid``: weights from a regular window after the last step
``ramp_valid``           in    pulse: a step of ``ramp_samples[7:0]`` was accepted by the front end
``cfg_adapt``            in    adaptation on
``cfg_mu_shift[3:0]``    in    step size
``cfg_init_gain[15:0]``  in    initial weight gain
``cfg_load``             in    pulse: load the initial weights
``stat_overflow``        out   pulse per overflow
``scan_en``, ``scan_*``  both  two scan chains
======================== ===== ===================================================================
