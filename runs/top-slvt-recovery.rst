Top placement with SLVT recovery
================================

After the port and CMA changes the top still missed by 64 ps, every failing endpoint in the
shared transform. The same transform meets timing in the partition, where synthesis may use
SLVT, while the top mapped to LVT and RVT only because ABC had made 36.7% of its cells SLVT.
We now offer SLVT to synthesis at the top as well and give it back before detailed
placement: ``flow/vt_recover.tcl`` swaps every SLVT cell whose output has slack to spare for
its LVT twin, which has the same footprint, and undoes a swap that leaves the cell less than
its margin or worsens the worst slack.

Both runs below are ``make place-top`` and ``make report-top`` with three threads and the
placed partition views of the trial run (estimated parasitics only). The first kept 20 ps a
cell and lost about 60 ps in legalization after the recovery, so the second keeps 45 ps::

    [INFO FLW-0910] SLVT recovery: 13296 of 13298 SLVT cells to LVT, worst slack 75.9 before, 23.0 after
    [INFO FLW-0910] SLVT recovery: 13285 of 13298 SLVT cells to LVT, worst slack 75.9 before, 45.6 after

================================ ================= =============== ===============
figure                           LVT and RVT only  recovery, 20 ps recovery, 45 ps
================================ ================= =============== ===============
WNS at SS (ps)                   -64.2             -35.3           -12.9
TNS at SS (ns)                   -2.12             -0.22           -0.07
placed cells                     45,142            44,110          44,110
SLVT share                       0%                0.0%            0.0%
================================ ================= =============== ===============

The worst path of the last run is inside the transform, from ``pair1_position`` to
``u_pair1/second_delay``. It meets the placement target of -45 ps; the clock tree's repair
still has to close it. The recovery step takes about six minutes at the top.
