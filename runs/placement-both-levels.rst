Placement of both levels after the timing work
==============================================

With the weight multiplier reworked, the top's ports registered and the SLVT recovery in
both flows, the partition was rebuilt from scratch (``make final-subarray``, 8 threads) and
the top placed on views written from the partition's placement (``make
write-views-subarray VIEW_SOURCE=3_place`` into a folder of their own, then ``make
place-top``, 4 threads). Figures are from ``make report-subarray`` and ``make report-top``
at SS with ideal clocks, 25 ps uncertainty and 5% derates::

    [INFO FLW-0910] SLVT recovery: 17000 of 17646 SLVT cells to LVT, worst slack 20.4 before, 39.0 after
    [INFO FLW-0910] SLVT recovery: 13275 of 13292 SLVT cells to LVT, worst slack -6.5 before, -6.5 after

================================ ================= ================= ============== ==============
figure                           partition, trial  partition, now    top, trial     top, now
================================ ================= ================= ============== ==============
WNS at SS (ps)                   -320              -30.6             -382           -9.1
TNS at SS (ns)                   -41.4             -0.50             -9.05          -0.04
placed cells                     60,916            51,585            47,990         44,155
SLVT share                       21.6%             1.3%              0%             0.0%
utilization (placement)          53%               47%               not read       not read
================================ ================= ================= ============== ==============

Both levels now place within the target of -45 ps. The partition's worst path runs from
``u_sched/block_index`` to ``u_sched/u_step/ramp_block`` (the block of a step's ramp window,
an add, a subtract and a compare in one cycle); the tree's repair closed it to 0 ps at global
routing. The top's worst path is inside the shared transform, from
``u_pair1/first_a_re_lowest`` to ``u_pair1/second_delay``.

The partition's outline was sized from the first synthesis, 68,497 cells, for 56% final
utilization. With 51,585 placed cells it now holds 47% at placement, so the outline must be
sized again from this synthesis before the final figure can meet 56%; the top's floorplan
follows from it.
