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
a shallow tree of their own, so the gated registers came out about 140 ps before the free
ones at SS (setup skew 167 ps), and hold into the macros stayed at -56 ps against a margin
that we had set too high. Hung above the leaves, the gated registers now come out about
120 ps late at SS instead (setup skew 126 ps after the tree, 129 ps at global route). The
gate and its two-level subtree take about three buffer levels, so the next run hangs each
gate on the net whose arrival plus its subtree's delay comes nearest the leaf latency,
measured rather than counted in levels.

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

SIGNOFF_RESULTS

What failed or was not run
--------------------------

OPEN_ITEMS
