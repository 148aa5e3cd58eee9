Trial placement of the partition
================================

``make place-subarray`` took the partition from synthesis through floorplan, macro
placement, power grid, global placement, resizing and detailed placement, with scan flops
swapped in and 20 clock gates. The outline is 117 by 174 um (1.5:1), sized from the first
synthesis for 56% final utilization; placement reached 53%. The picture is
``pictures/dbf_subarray_place.png``.

The slow-corner report after detailed placement (``make report-subarray``) reads::

    wns max -319.94
    tns max -41360.36
    Cells 60916, SLVT 21.6%, scan flops 4829, clock gates 20
    Design area 10021 um^2 53% utilization.

The worst paths are inside the 16-bit complex multipliers of ``sa_weight_cmul`` (the
weighting, gradient and ramp multiplier, and the slope multiplier). The first register stage
holds a whole 16 by 8 partial product, and Yosys maps its sum as a ripple of majority cells,
about 35 cells deep. The transform's multipliers and double-butterfly stages miss by 100 to
300 ps in the same way.

The target of no worse than -45 ps is missed by a wide margin. The cause is the depth of
logic in the RTL, not placement, so the fix belongs in the RTL: radix-4 Booth partial
products with a compressor tree, a three-multiplier complex product, and a further register
stage inside each multiplier where the schedule has room (the transform's 138-cycle latency
and the partition's port timing are fixed by the specification, so added stages must come
out of other pipeline registers).

The top was placed afterwards (``make place-top``, with the placed partition's views, which
carry estimated parasitics only): 547.9 by 182.6 um, 47,990 cells, WNS -382 ps and TNS
-9.05 ns at SS. Its worst path runs from the synchronized core reset through gating logic
to ``s_axis_sa3_tready`` and ``s_axis_sa2_tready`` across the die; the port enable needs
its own register near each port group. ``m_axis_beam_tready`` feeds the beam logic directly
(-90 ps), and the transform and CMA multipliers miss by 50 to 82 ps before any repair.
