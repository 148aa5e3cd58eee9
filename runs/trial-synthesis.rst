Trial synthesis and size
========================

The first synthesis of each level ran the full-size RTL at FFT length 128 through the ORFS
ASAP7 flow with our synthesis settings (hierarchical, ``-noabc``, empty adder map, LVT, RVT
and SLVT, clock gates before flip-flop mapping, the fake memories as black boxes).

============================== ============ ============= ===================================
level                          cells        planned       run
============================== ============ ============= ===================================
``dbf_subarray``               68,497       about 22,000  ``make synth-subarray`` (base)
``dbf_subarray``, ABC mapping  65,719                     same, ``SYNTH_ARGS=`` (abc)
``dbf_top``, own logic         43,343       about 18,000  ``make netlist-top``
============================== ============ ============= ===================================

The limits allow 1.5 times the ceiling in the limits file (66,000 cells for the partition and
54,000 for the top), so the partition is just over and the top is within. Both are far above
the planned sizes.

Where the cells go
------------------

The transform is the largest unit at both levels: about 25,900 cells in a plain Yosys mapping,
of which the two general complex multipliers take about 7,800 each. In the partition the
remaining units take about 21,700 cells, 12,700 of them in the two 16-bit complex multipliers
(one shared by weighting, gradient and ramp change, one for the slope sum). At the top, the
CMA error takes about 5,800 cells, the CORDIC about 1,700 and the rest of the top's own units
about 3,500.

FFT length
----------

The FFT length was not changed. At 64 points the transform loses one delay stage and the W8
twiddle stage, about 2,000 cells of flip-flops and multiplier, but it must run twice as many
frames for the same throughput and the memories planned at 128 no longer fit their roles. At
256 points it gains a stage, more flip-flops and a larger twiddle table. Neither length brings
a level near its planned count, because the multipliers, which do not scale with the length,
dominate. The reduction is pursued instead in the arithmetic (radix-4 Booth products,
three-multiplier complex products, narrower widths where the ranges allow).
