First route of the partition
============================

The partition went from placement to GDS for the first time, on the current RTL with its
deep multipliers. We started from the trial placement's databases, stitched the scan chains
into the global placement, ran resizing and detailed placement again, and then built the
clock tree, routed and finished with ``make cts-subarray``, ``make grt-subarray``, ``make
route-subarray`` and ``make finish-subarray`` (6 threads). The routed picture is
``pictures/dbf_subarray_route.png``.

Scan
----

``flow/scan_stitch.tcl`` runs after global placement. It splits the 4,830 scan flops at the
median x into two chains of 2,415, and orders each in 3 um vertical strips, down one strip
and up the next, so that both ends lie at the north edge beside the scan pins. Each chain
gets a BUFx2 behind ``scan_in`` and one in place of the tie cell that drove ``scan_out``,
and the 4,830 tie cells that held the SI pins low are removed. No synchronizer stands in the
partition, and the script keeps any ``sync_stage1`` flop off the end of a chain.

The floorplan check traces each chain back from ``scan_out`` through buffers to ``scan_in``
and fails on a broken chain, chains more than four flops apart, or a scan flop on no chain.
On a copy of the placed database with one SI pin disconnected it reported chain 0 broken after
2,222 flops and 193 flops on no chain. ``make scan-subarray`` simulates the stitched netlist
in Verilator at 100 MHz, with cell models written from the kit's Liberty at run time and our
own clock-gate model. It shifts a random stream through both chains and compares each
``scan_out`` bit with the bit sent 2,415 cycles earlier, inverted, since each SDFH stage
inverts. It passed on the placed and on the final netlist, and failed with 1,212 mismatches
on the broken copy and with a wrong length of 2,414.

Clock tree
----------

The tree is BUFx12 in LVT, the flops' Vt, modelled on M5 (``set_wire_rc -clock -layer M5``,
19 mohm/um against the platform's 51) because the clock is routed on M4 to M6. The macros'
clock pins are taken off before the tree is built and hung on the nearest register leaf
after it, and the clock gates on the nearest net one level above the leaves.
``flow/cts_post.tcl`` then reads the SDC again with ``::clock_tree_built`` set and repairs
timing. The macros' pins get a hold uncertainty of 15 ps on top of their own 50 ps hold time.

The first tree, with the gates left where the tree builder put them, clocked the gates from
a shallow tree of their own, about 140 ps before the registers at SS (setup skew 167 ps on a
gate's enable check), and the gated registers about 40 ps before the free ones at FF. Hold
into the macros stayed at -56 ps against a margin that we had set too high. Hung above the
leaves, the gated registers now come out about 120 ps after the free ones at SS (setup skew
126 ps after the tree, 129 ps at global route). Sign-off, which reads skew over all
registers rather than the worst pair, gives 79 ps. A gate and its two-level subtree take
about three buffer levels, so the next run hangs each gate on the net whose arrival plus its
subtree's delay comes nearest the leaf latency, measured rather than counted in levels.

Setup repair is limited to the worst 5% of endpoints and 300 iterations a stage, because all
the misses lie in the multipliers that the RTL is redrawing. A full repair after the tree had
run 600 iterations in 5 minutes for 50 ps before we stopped it.

Routing
-------

Global routing on M2 to M6 had no overflow, with M2 at 31% and M3 at 41% of their capacity
and M4 to M6 under 10%, so detailed routing was started without changes.

Results
-------

The flow's own figures are worst over the slow and fast corners, setup at SS and hold at FF,
with the flow's margins in place (10 ps of hold everywhere and 15 ps of uncertainty at the
macro clock pins). The final row is timed on one extracted SPEF for both corners.

=============================== ======== ========= ========= ========= ========== ========= =======
stage                           WNS (ps) TNS (ns)  hold (ps) skew (ps) area (um2) overflow  time
=============================== ======== ========= ========= ========= ========== ========= =======
placement, stitched             -308.7   -40.4     -6.3      ideal     9,821      not run   4:09
tree, gates left in place       -260.0   not read  -56.1     167       not read   not run   6:51
tree, gates above the leaves    -293.2   not read  -23.2     126       not read   not run   7:08
global route                    -299.0   -44.3     +2.1      129       10,165     0         17:47
detailed route and final        -282.8   -37.0     -0.3      123       10,165     0         71:36
=============================== ======== ========= ========= ========= ========== ========= =======

The second row is the first complete tree, with the gates where the tree builder put them;
its hold figure is against 60 ps of margin at the macros. Detailed routing took 65 minutes for 67,151 instances and ended with no
violation after seven iterations (11,825 after the first). Antenna checks found nothing at
global and at detailed route, and no diode was added; filler cells fill the rows (the kit has
no metal fill rules in the flow). The final report's worst hold path runs into
``u_spectrum/u_macro`` at FF, 0.25 ps short of the 15 ps uncertainty that the flow adds
there, so about 10 ps clear of the sign-off's 5 ps. Repair added 1,748 hold buffers after the
tree and 687 at global route, and swapped about 4,100 cells to a faster Vt. The final netlist
has 521 clock buffers, 414 clock inverters and 20 clock gates. 35 data pins in the
transform's ``u_pair2`` and ``u_rotate0`` exceed the 120 ps slew limit, by up to 26 ps.

Sign-off
--------

``signoff run signoff/dbf_subarray.toml -j 6 --out build/signoff/full-subarray`` ran every
check in 24 minutes and ended SIGNOFF FAIL, with 18 checks passed and ``slack`` open.

=========== ======= ===========================================================================
check       result  figure
=========== ======= ===========================================================================
slack       open    setup at SS -282.8 ps, 304 of 10,087 endpoints, -37.0 ns in all; TT +28.0 ps
                    and FF +191.5 ps; hold +18.9 ps at SS, +11.4 at TT, +3.7 at FF; shift mode met
clocks      pass    skew 79 ps, latency 268 ps, clock slew 59.95 ps at TT (limit 60), port
                    registers within 18 ps of the mean
routing     pass    no open or short
drc         pass    0 violations
lvs         pass    7 of 7
antenna     n/a     the kit has no antenna rules; the flow's own check found none
equiv       pass    final netlist equal to the synthesized one
electrical  fail    35 to 43 data pins over the 120 ps slew limit, up to 149 ps at FF
ir          fail    drop 0.74% on VDD and 0.69% on VSS against 0.5%, at the west macro
                    ``u_xform/u_pair0/u_second_delay``
gatesim     fail    both netlists pass from three random starts and fail from all ones
rtl         fail    514 of 4,343 registers' next states differ from the RTL
structure   fail    ``ramp_samples[7]`` is an unread input
mutants     fail    24 of 30 caught (80%, needs 85)
size        fail    only the stale pending row, which is now removed (55,264 synthesized cells)
record      error   ``runs/signoff.csv`` has no row for the partition yet
=========== ======= ===========================================================================

The other passes are placement, grid, design, crossings, parasitics, corners, exceptions,
constrained, sdc, bench, power (63.5 mW) and coverage. Cell area is 8,145 um2 of standard
cells and 1,951 um2 of macros, 53.7% of the core.

What failed or was not run
--------------------------

Setup at SS is the open item that this run was not meant to close: every failing path ends in
the weighting and slope multipliers, which the RTL is redrawing. The flow takes the new RTL
as it is, since every hook finds its objects by query.

The worst of the slow pins are loads of one net in ``u_xform/u_pair2``, an INVx13 driving 48
loads over 11 by 17 um; a few more lie in ``u_rotate0``. No clock pin is among them, so the
clock stays within the SDC's 80 ps at every corner. Repair at global route saw only two slew misses on its
estimates, so the next run gives ``repair_design`` a slew margin. The drop at the west macro
column wants more M5 straps over the macros or a finer M6 pitch there. Hold at FF has only
3.7 ps, against the 4 to 6 ps that flat timing at the top may take, so the next run raises
the flow's hold margin to 15 ps. The clock gates should be hung by measured arrival, as above.

``gatesim`` fails from all ones on the synthesized netlist as well, ``rtl`` judges a final
netlist that ``equiv`` proves equal to the synthesized one, and ``structure`` and ``mutants``
concern the RTL, so none of them comes from the back end. We have not run ``--record``, and the top has
not been rebuilt on the routed views, which ``make routed-views-subarray`` wrote one corner a
session from the extracted SPEF.
