Mistley-DBF integration notes
=============================

``dbf_top`` is delivered as a closed hard macro in ASAP7, 512.28 x 170.76 um, running at
1.12 GHz. The chip carries two of them, one for each beam, as two placements of the same
layout, each with its own clocks, resets, control bus and scan. An instance takes its four
subarray streams from the front end on its south edge, sends its beam and its delay
requests north, and takes control, resets and scan on its west edge. The ports and
protocols are in the interface specification.

Hand-off
--------

``make signoff`` builds the layout views below, the base revision first and the ECO revision
from it, with ``results`` and ``views`` under ``build/flow``. The ECO revision's files have
the same names with ``eco`` in place of ``base``. Its partition views are in
``views/dbf_subarray_eco`` and its constraints in ``build/eco/constraints``, and the
``eco-*`` targets make them.

============================== ================================================ ==========================
view                           base revision                                    make target
============================== ================================================ ==========================
top layout, partitions merged  ``results/asap7/dbf_top/base/6_final.gds``       ``gds-top``
top netlist, parasitics, DEF   ``6_final.v``, ``.spef``, ``.def`` beside it     ``gds-top``
partition layout and netlist   ``results/asap7/dbf_subarray/base/6_final.*``    ``final-subarray``
partition abstract, Liberty    ``views/dbf_subarray/``                          ``routed-views-subarray``
top abstract and Liberty       ``views/dbf_top/dbf_top.lef``, ``_{slow,fast}``  ``views-top``
top constraints, func, shift   ``views/dbf_top/dbf_top_{func,shift}.sdc``       ``views-top``
supply bump feed points        ``signoff/dbf_top_bumps.toml``                   ``bumps-top``
============================== ================================================ ==========================

The top's views come from its final database and extraction, one corner a session.
The Liberty has no driver on any input, so that the chip's own driver is not counted twice,
and no source latency on ``ctl_clk``, which the chip gives. The constraints of each mode are
the sources in ``flow/constraints`` as STA reads them on the final layout, with the
reference register of every port budget (see Port environment) written out by name, so
they need none of our helpers. The ECO revision's views are in ``views/dbf_top_eco``
(``eco-views-top``). The flow's own ``6_final.sdc`` leaves ``scan_en`` free for placement
and is not a hand-off file.

The SRAMs are the kit's fake macros. Their GDS cells are empty and their Liberty is
typical only. The constraints scale it to SS and FF by the kit's own flip-flop ratios
(specification, SRAM timing), so every timing figure on an SRAM path is an estimate. A chip
with real memories replaces the cells and their views and repeats the timing and the layout
checks.

Outline, pins and layers
------------------------

The four partitions stand in a row along the south edge, with the top's own region between
``u_sa1`` and ``u_sa2`` (the specification, section Floorplan). The I/O placer chose each
pin's place within its group's span, and the ECO revision keeps the base's pins.

======== ================== ====== ================================================
edge     x or y (um)        layer  ports
======== ================== ====== ================================================
south    4.00 to 110.70     M5     ``s_axis_sa0_*``
south    114.70 to 221.41   M5     ``s_axis_sa1_*``
south    290.87 to 397.58   M5     ``s_axis_sa2_*``
south    401.58 to 508.28   M5     ``s_axis_sa3_*``
north    221.41 to 290.87   M5     ``m_axis_beam_*``, ``dly_*``
north    252.14 to 260.14   M5     ``core_clk``, ``ctl_clk``
west     whole edge         M4     ``s_axil_*``, ``core_rst_n``, ``ctl_rst_n``, ``scan_*``
======== ================== ====== ================================================

The top routes signals on M2 to M7 and leaves M8 and M9 to the supply mesh, so the chip
routes nothing over the block.

Power
-----

The top's grid runs M7 over the whole die, with M8 and M9 as its mesh and the M9 straps as
the block's supply pins. The partitions' supply pins are the M6 straps of their own grid,
0.288 um wide with a pair every 4.32 um, and the top's M7 takes vias down to them.

===== ========== =========== ============= ===========
layer direction  width (um)  spacing (um)  pitch (um)
===== ========== =========== ============= ===========
M7    vertical   0.544       0.256         4.32
M8    horizontal 2.0         1.0           6.0
M9    vertical   2.0         1.0           6.0
===== ========== =========== ============= ===========

The drop analysis feeds the block from bumps on a 20 um grid centred on the die, 25 columns
by 8 rows with the first site at (16.14, 15.38) um, VDD and VSS alternating like a
checkerboard, 100 of each. Each bump is a pad 10 um square that joins every M9 strap of its
net under it. The chip's bump map must feed the M9 straps at these sites or more densely.
Both levels together may drop 2% of the supply on each rail, 0.5% inside a partition and
1.5% at the top (the specification, section Power grid). The chip's own drop to the bumps
comes on top of that.

Sign-off recorded the power on the workload at the typical corner. The SRAM share rests on
the fake macros' typical Liberty and is an estimate.

============================================= ========= ========== ==============================
level                                         revision  power      run record
============================================= ========= ========== ==============================
``dbf_subarray``, one instance                base      59.8 mW    Partition on its final outline
``dbf_subarray``, one instance                ECO       59.8 mW    ECO of the partition
``dbf_top``, its four partitions included     base      293.2 mW   Repair of the routed top
``dbf_top``, its four partitions included     ECO       293.4 mW   ECO of the top
============================================= ========= ========== ==============================

Clocks and resets
-----------------

============ ============ ====================================================================
clock        period (ps)  what the chip provides
============ ============ ====================================================================
``core_clk`` 892.8        1.12 GHz in the functional mode
``ctl_clk``  1,785.6      ``core_clk`` divided by two, rising edges aligned, arriving 0 to 60 ps
                          after ``core_clk`` at the pins
both         10,000       scan shift at 100 MHz, both clocks from the same origin
============ ============ ====================================================================

The constraints give ``ctl_clk`` that 0 to 60 ps as source latency for the divider's
clock-to-output, and reserve 25 ps of setup and 5 ps of hold uncertainty for each clock,
which must cover the chip's jitter. Inside the block, ``ctl_clk``'s tree is delayed to
within 10 ps of ``core_clk``'s register latency, the 60 ps included, and transfers
between the clocks are timed by STA (the specification, section Clock trees).

``core_rst_n`` and ``ctl_rst_n`` are active low and asynchronous at the pins. Each enters a
two-flop synchronizer in its own domain, and each must be held low for at least 16
``core_clk`` cycles (8 ``ctl_clk`` cycles) while both clocks run. They may be asserted alone,
together or in any order (the interface specification, section Resets). The constraints
bound the wire from each pin to its first stage to one period of its own clock and check no
hold, so the chip needs no timing relation on them.

Port environment
----------------

Every input, the clocks and resets included, is driven by a ``BUFx2_ASAP7_75t_R``. Every
output carries 5 fF, and the beam outputs ``m_axis_beam_tdata``, ``_tvalid`` and ``_tlast``
carry 10 fF. The chip should keep its first load at each pin within these figures and
buffer a longer wire next to the block.

========================== ================================================ ============ ============
interface                  ports                                            clock        outside (ps)
========================== ================================================ ============ ============
sample streams             ``s_axis_sa*``                                   ``core_clk`` 360
beam                       ``m_axis_beam_*``                                ``core_clk`` 490
delay requests             ``dly_*``                                        ``core_clk`` 400
AXI4-Lite                  ``s_axil_*``                                     ``ctl_clk``  890
scan on ``core_clk``       ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]`` ``core_clk`` 89
scan on ``ctl_clk``        ``scan_in[10]``, ``scan_out[10]``                ``ctl_clk``  714
every port, shift mode     all but clocks, resets and ``scan_en``           its own      4,000
========================== ================================================ ============ ============

The figure in the last column is the part of the cycle that the chip takes outside the
block. For an input it covers the launching register's clock-to-output and the wire to the
pin, and for an output the wire from the pin and the capturing register's setup. The
minimum is 0 ps everywhere, so the block meets hold on an input that changes right at the
reference edge, and an output changes no earlier than that edge.

That reference is not the clock edge at the block's clock pin. ``at_mean_arrival`` counts
every budget from the mean clock arrival at the block's own registers, through the register
clock pin nearest that mean at every corner. The block's insertion delay, about 540 ps at SS
on the repaired top (the run record Repair of the routed top), is therefore not in the
budget. The chip must clock the registers that face the block at that same moment, as if
the block's clock pin were a sink with that insertion delay, and any skew between them
comes out of the outside figure. The block holds its registers on port paths within
44.6 ps (5% of the period) of the mean, and the chip's budget should allow for that spread.

Modes and scan
--------------

The functional mode holds ``scan_en`` at 0 and the shift mode at 1, and sign-off times both
at the slow and the fast corner. Each partition has two scan chains and the top's own flops
form three more, so the chip's test logic sees eleven (the specification, section Scan).

========================= ================================ ============
``scan_in``, ``scan_out`` chain                            clock
========================= ================================ ============
2k and 2k+1               chains 0 and 1 of partition k    ``core_clk``
8 and 9                   top chains                       ``core_clk``
10                        top chain                        ``ctl_clk``
========================= ================================ ============

The ``core_clk`` chains hold about 2,300 flops each and the ``ctl_clk`` chain about 75 (the
run records Partition on its final outline and Scan chains of the top). Every stage
inverts, so a bit shifted through n flops comes out inverted n times. The tester drives and
samples the chains with 40% of the 10 ns cycle on each side. ``scan_en`` has eight
``core_clk`` cycles of setup, so it must settle 7.1 ns before the edge that uses it.

ECO revision
------------

The tapeout rules tighten two figures, and the ECO revision repairs the routed base to
them. Setup uncertainty stays at 25 ps and clock paths at 80 ps.

=========================== ============ ============
rule                        base         ECO
=========================== ============ ============
hold uncertainty            5 ps         10 ps
max transition              120 ps       80 ps
=========================== ============ ============

For the chip only the views change. The ECO keeps the outline, ports, pins and their order,
the logic and the clock tree, and its scripts fail if a macro moves or the supply wiring
changes. The ECO partition's abstract equals the base's, so the same floorplan, bump map
and clock balance serve. The chip's drivers must then keep the block's inputs within
80 ps, and its hold analysis uses the 10 ps uncertainty.

Open items
----------

At the time of writing, the partition passes sign-off in both revisions, and neither
revision of the top is signed off. The base top passes every check of the command but DRC,
whose only markers lie on M4 plates inside the partitions that the command does not cover
with the SRAMs' pins. This is a fault of the command, and the partition's own DRC on the
same layout stands in. Our flat timing of the base top misses hold at FF in shift on
``m_axis_beam_tready`` since that input lost the beam outputs' load in the constraints, and
the route repair that mends it has not run on a rebuilt top yet. The ECO top's last database has signal
nets over 80 ps that run the length of a side channel, where no row holds a repeater, and a
router violation at the edge of ``u_sa1``. Both repairs now lead such nets round through
the top region, which no ECO database shows yet. The command cannot
hold the ECO's 80 ps and 10 ps itself, so the ECO's constraint step and scripts hold them.
``signoff/pending`` holds the current list with its figures.
