make signoff from a clean checkout
==================================

``make signoff`` builds both levels to GDS, the ECO revision after the base, and then runs
``signoff`` and our own checks. We ran it in a fresh clone of main with an empty build
folder, at the Makefile's thread counts (``NUM_CORES`` 6, ``SIGNOFF_CORES`` 4). By the
stage logs it needs about two hours for the partition, six and a half for the top with its
route repair, three for both ECOs and one and a half for the sign-off runs, which is longer
than one working session. So it runs in parts, and make takes up each part from the last
stage that finished: first the partition to GDS and its routed views (``make
final-subarray routed-views-subarray``), then the whole ``make signoff``, which finds the
partition built.

First attempts
--------------

The clone of ``b345e6a`` stopped at the end of the partition's clock tree stage, twice::

    Error: cts.tcl, 90 can't read "::env(CTS_PORT_FANOUT_LIMIT)": no such variable
    Error: cts.tcl, 90 can't read "::env(CLOCK_SLEW_LIMIT)": no such variable

The tree stage's closing report, shared with the top since ``d40ce36``, reads two settings
that only the top's configuration gave. The partition had not been built from scratch since
that change, so nothing had run it. Both settings are now in the partition's configuration
(``3a34b3f``, ``51f1657``), with the top's values, and the stage ran again from the placed
database.

Partition
---------

The partition then built to GDS and its views. Its synthesized netlist equals the one that
the recorded partition was built from except for the source paths in its attributes, and the
design area after each placement stage and after the tree is the same (8,916 um² after the
tree).

=================== ========== ============
stage               time       peak memory
=================== ========== ============
synthesis           4 min      0.5 GB
global placement    10 min     1.2 GB
resizing            4 min      1.1 GB
detailed placement  8 min      1.3 GB
clock tree          6 min      1.5 GB
global route        15 min     2.2 GB
detailed route      63 min     17.7 GB
final report        5 min      2.3 GB
=================== ========== ============

From the logs::

    [INFO FLW-0942] Clock tree: core_clk port registers 187, worst -18.0 ps from the mean at SS, -8.2 at FF
    [INFO FLW-0943] Clock tree: clock-path slew worst 78.8 ps at clkbuf_0_core_clk/A, 0 pins over 80 ps
    [INFO DRT-0199]   Number of violations = 12418.      (first iteration; the recorded build had 12,506)
    [INFO DRT-0199]   Number of violations = 0.
    finish report_worst_slack: worst slack max 7.87       (8.63 on the recorded build)

Detailed routing started from a different count than the recorded build's, so the rebuilt
partition is close to the recorded one but not the same layout. The recorded partition was
placed and routed on 8 threads (its logs say so), this one on the Makefile's 6, which is the
likely cause. Its own
sign-off run has not been made yet, since that is a step of the whole ``make signoff``.

Top
---

``make signoff`` on the clone of ``f83659f`` took up at the top's synthesis and was ended in
the top's detailed routing (2,860 violations after its second iteration), when the
machine's runs were stopped.

It was taken up again on the clone of ``bc34308`` with ``make signoff NUM_CORES=10
SIGNOFF_CORES=10``, so that the rest would fit in fewer sessions. make found the partition
built, but ``routed-views-subarray`` had no inputs of its own and wrote the partition's
views again. The top's database stages read the partition's LEF, so the top started over
from synthesis::

    /opt/orfs/flow/scripts/flow.sh 1_synth synth_odb
    /opt/orfs/flow/scripts/flow.sh 2_1_floorplan floorplan

The partition's views are now written only when its routed database or parasitics are
newer (``01efe92``), and the top's route extraction, route repair and final report, and
the ECO steps, likewise (``d53675e``). The clone was brought to ``d53675e`` while the top was
routed, and to the commits named below before each start of its route repair. The whole
top is built on 10 threads from synthesis on. Its detailed routing was meant to wait (SIGSTOP) while the top's
seventh ECO trial routed in the main build, since two routers of the top do not fit in the
machine's 47 GB together with anything else. The signal went to the router's parent
process, not to the router, so both ran together (1 h 49 min of detailed routing here, on
10 threads, 21.1 GB at its peak), and the ECO trial's router was the one that the kernel
ended (runs/eco-top.rst).

The top's route repair then stopped twice. First, in its placement, on two buffers that
``repair_design`` had put where no row lies within the 10 um reach::

    [INFO DPL-0035]  wire23045
    [INFO DPL-0035]  wire23047
    Error: route_repair.tcl, 245 DPL-0036

The route repair now takes such buffers out again, as the ECO does, and leads the nets
across the partition row round through the top region before ``repair_design`` (``cc29d1c``).
Run again, it led five nets round (161.3, 160.8, 94.5, 79.1 and 76.9 ps at their far ends
before), met setup at +10.7 ps under its margins after its setup repair, and placed every
changed cell. Its detailed routing then stopped at the start::

    [ERROR DRT-1231] Pin u_cma/u_square_re/carry_row\[25\]$_DFF_P_/SE does not have access point
    Error: route_repair.tcl, 265 DRT-1231 names no net or pin that the database holds: DRT-1231

The step that reroutes such a pin's net read the pin from the Tcl error, which holds only
the message's number. It now reads the router's log lines (``a6b2342``), and the route
repair was started a third time. Its detailed routing met the same pin after its first
iteration::

    [ERROR DRT-1231] Pin u_cma/u_square_re/carry_row\[25\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0951] DRT-1231: rerouting 1 more nets

and started again with that net's wires taken out. The second start met the same pin
after its second iteration (3,217 and then 1,496 violations) and began its third and last
round, so rerouting the net does not cure the pin. Why the pin has no access point was not
read; a cell that the repair placed beside it is the likely cause, and the step that
reroutes the net would then have to move that cell instead.

Partition sign-off
------------------

While the top was repaired, the partition's sign-off ran in the clone by hand with the
Makefile's command at 4 threads (``signoff run signoff/dbf_subarray.toml -j 4 --out
build/signoff/dbf_subarray``, 38 minutes). ``make signoff`` runs it again in its turn::

    figures: ... setup_slack_ns=0.007874 hold_slack_ns=0.002583 timed_endpoints=19532 ...
    SIGNOFF PASS dbf_subarray: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Its lock item was not applicable in the clone, where signoff found nothing to compare the
committed limits with.

Second start, on a new machine
------------------------------

The machine on which the run above stood was replaced before it finished, and its build
folder went with it. ``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` was started again in a
fresh clone of ``51c8867`` with an empty build folder, at 14 threads so that it needs fewer
sessions. During the partition's placement the clone was brought to ``d664644`` (the
DRT-1231 step that moves the cell, and the partition sign-off that a resumed run keeps);
neither touches an input of a stage that had run. The partition built to GDS at the
Makefile's targets:

=================== ========== ============
stage               time       peak memory
=================== ========== ============
synthesis           5 min      0.5 GB
global placement    11 min     1.2 GB
resizing            4 min      1.1 GB
detailed placement  8 min      1.3 GB
clock tree          9 min      1.5 GB
global route        14 min     2.2 GB
detailed route      34 min     20.6 GB
final report        4 min      2.3 GB
=================== ========== ============

From the logs::

    [INFO FLW-0942] Clock tree: core_clk port registers 187, worst -18.0 ps from the mean at SS, -8.2 at FF
    [INFO FLW-0943] Clock tree: clock-path slew worst 78.8 ps at clkbuf_0_core_clk/A, 0 pins over 80 ps
    [INFO DRT-0199]   Number of violations = 12643.      (first iteration)
    [INFO DRT-0199]   Number of violations = 0.
    finish report_worst_slack: worst slack max 8.33

The tree's two summary lines are those of the build on 6 threads, while detailed routing
started from another count and the final slack differs (+7.87 ps on 6 threads), so the
layout does not repeat across thread counts.

The partition's own sign-off and its ECO ran by hand in the clone while the top was built
(``make signoff-subarray SIGNOFF_CORES=4``; ``make eco-subarray eco-views-subarray
NUM_CORES=4``); ``make signoff`` finds them done when it comes to them. The partition's
sign-off took 44 minutes on 4 threads, and its lock item applied in this clone::

    figures: ... cell_area_um2=7229.3 ... setup_slack_ns=0.008327 hold_slack_ns=0.003048 timed_endpoints=19532 ...
    SIGNOFF PASS dbf_subarray: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The partition's ECO took 87 minutes on 4 threads beside the top's placement, its views
included, and met its rules; its sign-off (4 threads, 54 minutes beside the top's
detailed routing) passes::

    ECO: added 112, resized 50, moved 11 of 55195 instances, 0.29% touched, largest move 0.864 um
    ECO after, slow: 0 pins over the slew limit (worst 0.0 ps), 0 hold misses (worst slack 26.1 ps)
    ECO after, fast: 0 pins over the slew limit (worst 0.0 ps), 0 hold misses (worst slack 5.2 ps)
    ECO after: setup slack 3.4 ps at slow
    figures: ... cell_area_um2=7242 ... setup_slack_ns=0.003387 hold_slack_ns=0.005206 ...
    SIGNOFF PASS dbf_subarray_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

The top then built from synthesis on the routed partition's views (14 threads):

=================== ========== ============
stage               time       peak memory
=================== ========== ============
synthesis           4 min      0.5 GB
floorplan           1 min      0.9 GB
global placement    13 min     1.2 GB
resizing            5 min      1.0 GB
detailed placement  13 min     1.3 GB
clock tree          19 min     1.8 GB
global route        24 min     2.8 GB
=================== ========== ============

Global route read setup -0.91 ps. Detailed routing took 2 h 9 min (23.4 GB at its peak)
and ended with 0 violations after its 33rd iteration::

    16588 2984 2044 212 71 71 22 22 14 14 14 13 13 4 4 4 3 3 2 2 2 2 2 2 2 2 2 2 2 1 1 1 0

Every violation from the 15th iteration on lies at ``u_sa1``'s north-east corner, where
the partition's obstruction ends (x 220.17 to 220.42 um, y 162.68 to 163.44 um): M2, M3
and M4 spacing to the obstruction and shorts with it of the top's nets ``net16226`` and
``spec_data[90]``, and one M2 short between two top nets beside them, at the mouth of the
1.08 um strip that the partition's abstract leaves open inside its east edge. The earlier tops' routing runs ended at the
same corner (runs/eco-top.rst).

The route extraction followed, and the route repair started on its figures and led eight
side-channel nets round through the top region::

    Route repair before, slow: 4 pins over the slew limit (worst 169.7 ps), 0 hold misses (worst slack 23.8 ps)
    Route repair before, fast: 4 pins over the slew limit (worst 148.9 ps), 7 hold misses (worst slack -4.1 ps)
    Route repair before: setup slack -30.8 ps at slow
    [INFO FLW-0942] Route repair, before: core_clk port registers 83, worst +28.6 ps from the mean at SS, +19.4 at FF
    [INFO FLW-0943] Route repair, before: clock-path slew worst 66.3 ps at clkbuf_macro_15302/Y, 0 pins over 80 ps
    [INFO FLW-0977] Route repair: net21468 at 169.7 ps goes round through the top region at x 235.9 um: 414 um, 8 repeaters
    ... seven more, from 165.9 down to 85.3 ps, one of them 627 um with 12 repeaters

The repair then added 245 hold buffers, sized 15 cells for setup and routed 289 nets again.
Its detailed routing stopped at its cap of ten iterations with two violations left, both in
the strip inside ``u_sa1``'s east edge::

    violations after each iteration: 1321 222 209 15 11 9 9 3 3 2 2
    [WARNING FLW-0971] Route repair: detailed routing left 2 violations after its iteration 10
    Route repair after, fast: 0 pins over the slew limit (worst 0.0 ps), 0 hold misses (worst slack 3.6 ps)
    Route repair after: setup slack -12.9 ps at slow

The repair's closing figure of -12.9 ps is not what a fresh session reads on the same
database and the repair's own extraction (-47.6 ps, to ``scan_out[8]``). The final report
reads -55.52 ps and signoff -49.2 ps on that path. The port budgets count from a register
that the constraints choose, when they are read, as the one nearest the clock's mean
arrival. The repair read them on the routed database, where that was
``u_csr/cfg_modulus[4]``; on the repaired database that register's clock arrives at
583.2 ps against 548.5 ps for ``u_cma/u_square_im/product[23]``, which a fresh session
chooses. The 34.7 ps between them is the whole difference, so the repair's own figures on
port paths were 34.7 ps optimistic, and its setup repair saw less to mend than there was.
The route repair now reads the constraints again after the routed parasitics, after its clock moves and after its final extraction (a second read in a session on this database gave -49.35 ps). It has not run whole since. The top's views followed, and its signoff run (14 threads, 28 minutes)
fails::

    FAIL  slack        35 of 36 items passed
            fail output_setup/func/SS: -0.049163 ns (at least 0), u_delay/slope_im[0][0]$_DFFE_PP_/QN to scan_out[8]
    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M3: 1 ...: VDD and net17977 at 220.882 163.350 um
            fail rules/Short/M6: 1 ...: inst:u_sa1 and u_sum/net15822 at 220.343 162.320 um
    FAIL  levels       0 of 1 items passed
            fail dbf_subarray: no run of its own has judged this GDS
    FAIL  record       14 of 16 items passed
            fail power_mw: 54.174, recorded as 293.21 (within 5.86)
    figures: ... cell_area_um2=6772.5 ... setup_slack_ns=-0.049163 hold_slack_ns=0.003629 timed_endpoints=20152 ...
    SIGNOFF FAIL dbf_top (not signed off): 25 passed; failed: routing, slack, levels, record; open: drc

Electrical, clocks, equivalence, LVS, IR drop, power, the gate-level runs, the bench,
coverage and mutants pass. drc fails on M4.W.3 alone inside the partitions (3,623 markers),
the command's fault listed in ``signoff/pending``.

Three causes, each now changed in the flow:

* ``scan_out[8]`` to ``[10]`` were placed at the south end of the west edge, because the
  pin placer runs before scan stitching, when those outputs are still tied low. Chain 8
  ends in ``u_delay`` in the top region, so its last wire ran west along the north channel,
  down the side channel between ``u_sa0`` and ``u_sa1`` and west along the south channel.
  The route repair led it round through the top region (eight repeaters), which cost the
  path its slack in the functional mode. The scan pins now stay within the north channel's
  span of the west edge (``flow/top/pins.tcl``), where every chain enters its partition. A
  placement at 1 thread put all 23 of them at y = 162.8 to 165.9 um.
* Both routing misses, and every late violation of the base routing, lie in the strip of
  about 1 um inside ``u_sa1``'s east edge that the partition's abstract leaves open on
  M1 to M6. The top's M5 and M6 straps also cross that strip. The strips of every partition
  are now closed by routing obstructions on M1 to M6 between the straps, before global
  routing (``flow/top/side_channels.tcl``; 304 obstructions on this top's tree database).
* The partition's GDS was merged again at the start of this make, after the partition's
  signoff run had judged the earlier one, because the flow's merge depends on a phony
  tool check. levels then failed, and the top's power counted the top alone. make now
  merges the partition's GDS only when its final database is newer.

The stream-enable registers of ``u_sa0`` and ``u_sa1`` stand in the south channel beside
their streams' pins, so their data, scan links and scan enable still cross from the north
(six of the eight nets that the repair led round). Those paths met timing here.

Our own checks on this top::

    XSTATE PASS: 0 unknown control output samples in 2500 cycles after reset (limit 0)
    clock slew dbf_top func slow: worst 66.3 ps at clkbuf_macro_15302/Y, 0 of 6747 pins over the limit of 80 ps
    hold buffers dbf_top: 3.61% of 6773 um2 of standard cells ..., limit 8%
    channels dbf_top: widest 8.00 um, 0 of 14 channels over the limit of 8 um
    ir sum VDD: dbf_subarray 0.245% + dbf_top 0.716% = 0.961% of the supply, limit 2%: pass
    flat timing func slow: setup WNS -73.0 ps over 4 partition instances, limit 0
    flat timing shift slow: 23049 of 23049 scan inputs checked for hold, 0 tied off
    flat timing shift fast: hold WHS 3.0 ps over 4 partition instances, limit 0

The flat setup miss is the same path to ``scan_out[8]``. In shift mode every scan input of
the exported netlists now has a hold check, and hold passes at FF, so the shift-mode miss on
``m_axis_beam_tready`` of the earlier top is gone with the route repair's ready margin.
SLVT share, utilization, channel widths and clock-path slew at every corner and mode pass.
The scan shift simulation at 100 MHz passes through the partition's two chains and all 11
of the top's chains::

    chain 0 on core_clk: 2299 flops, 7025 shifts, 4951 bits checked at scan_out, 0 wrong
    chain 8 on core_clk: 2291 flops, 7025 shifts, 4959 bits checked at scan_out, 0 wrong
    chain 10 on ctl_clk: 80 flops, 4886 shifts, 7170 bits checked at scan_out, 0 wrong

ECO steps of the second run
---------------------------

The partition's ECO and its views were found done. The top's ECO (``make eco-top``, 14
threads, about 2 hours, 1 h 56 min of it detailed routing at 26.4 GB peak) ran on the second run's top::

    ECO before, slow: 372 pins over the slew limit (worst 117.7 ps), 0 hold misses (worst slack 15.1 ps)
    ECO before: setup slack -47.6 ps at slow
    ECO: 382 drivers sized up to 73.60000000000001 ps before repair
    ECO: scan_out[2] at 116.37 ps gets 5 repeaters over 138 um      (and five more scan outputs)
    [WARNING FLW-0976] ECO: 1 new buffers found no row within reach and were taken out again: wire23180
    violations after each iteration: 8612 1215 911 591 519 415 322 297 297 297 296 183 154 154 3 3 0
    ECO after, slow: 30 pins over the slew limit (worst 1041.5 ps), 0 hold misses (worst slack 20.0 ps)
    ECO after, fast: 6 pins over the slew limit (worst 1030.1 ps), 0 hold misses (worst slack 3.9 ps)
    ECO after: setup slack -17.6 ps at slow
    ECO: added 192, resized 332, moved 177 of 51556 instances, 1.02% touched, largest move 1.674 um
    ECO: FAIL: setup slack -17.6 ps at slow

Its detailed routing reached 0 violations after 17 iterations, with every late one in the
north channel above ``u_sa1``'s north-east corner. The ECO broke its own rule on setup,
on the base's path to ``scan_out[8]`` (-19.6 ps in a session that read the constraints
again on the failed database), and so wrote only ``6_1_fill-failed.odb`` and no final
database. The 30 pins over 80 ps include four register inputs at 730 to 1041 ps
(``u_sum/spec[1][2]`` scan input, ``u_cma/modulus_value[8]``, ``[10]`` and ``[13]``). Those nets have two pins each, 36 to 49 um apart in x and
18 to 41 um in y, beside the north channel over ``u_sa1``'s north-east corner, so the
router must have led them far round to clear that corner; their routes were not measured. The top's ECO views, its signoff run, the ECO's own checks and the
scan shift on it then failed for want of that database, and make signoff ended::

    make signoff: failed: signoff-top check-flat-timing eco-top eco-views-top signoff-eco-top check-eco-slvt check-eco-hold-buffers check-eco-clock-slew check-eco-clock-skew check-eco-flat-timing scan-eco

So the second run is the first in which make signoff went from a clean checkout to the end,
with the top's ECO failing on its rules. The ECO of a top built with the new scan pins and
strips has not run.

The top with both changes
-------------------------

The top was built again from synthesis to global routing in the main build folder from
the files of commit ``d710a12``, on 1 thread beside the second run, with the routed
partition's views of the second run. The pin placer put all 23 scan pins at y = 162.8 to
165.9 um, the grid left 304 obstructions in the partitions' strips, and global routing found no overflow::

    [INFO FLW-0957] Global route: partition edge strips closed by 304 obstructions
    Total          3085625        492437           15.96%             0 /  0 /  0
    worst slack max 0.52

The second run's global route read -0.91 ps on 14 threads; layouts differ across thread
counts, so the two figures are not a like-for-like comparison.

Its detailed routing then ran on 14 threads in the same folder and had not finished at the
time of writing. The strips did not take the violations away from the corner; they moved
to the partition's outline corner (67 of 84 after the sixth iteration at x 221.3 to
222.1 um, y 162.0 to 164.0 um), and the counts are no lower than in the second run::

    this top:    18202 3674 2174 281 124 84 81 81 29
    second run:  16588 2984 2044 212  71 71 22 22 14

A close picture of the second run's routed top at that corner shows why. The north
channel and the top region hold rows up to a gap of about 1 um beside ``u_sa1``'s east
edge, and wires from the north channel turn down into that gap and run south along the
partition. The corner is where the north channel's buses meet the top region, so the
crowding is one of placement and routing there, not of the abstract's strip alone.

Not run
-------

In the second run, the top's ECO wrote no database, so the ECO top's views, signoff run,
own checks and scan shift did not run. The top with the new scan pins and strips has not
finished its detailed routing, and the route repair that reads the constraints again has
not run.

Third start, after the RTL repairs and the SRAM corner scaling
--------------------------------------------------------------

The RTL changed in ``4fda69a`` and ``8edb8e7`` (frame start after reset, INIT_GAIN 0x8000,
the AXI4-Lite handshake at a control reset and a step that a load dropped), and the
constraints in ``7c09db1`` scale the fake SRAMs' typical view to SS and FF (specification,
SRAM timing), so both levels were laid out again. ``make signoff NUM_CORES=11
SIGNOFF_CORES=11`` started in a fresh clone of ``8edb8e7`` with an empty build folder on a
new machine. During the partition's routing the clone was brought to ``54fc64e`` (tests,
documents and the top's corner keep-outs), which touches no input of a partition stage.

=================== ========== ============
stage               time       peak memory
=================== ========== ============
synthesis           4 min      0.5 GB
global placement    13 min     1.2 GB
clock tree          7 min      1.6 GB
global route        19 min     2.2 GB
detailed route      49 min     19.9 GB
final report        5 min      2.3 GB
=================== ========== ============

Under the new derates the flow closed setup (global route +0.08 ps, final report +4.44 ps),
and detailed routing went from 12,277 violations to 0 in 8 iterations. The partition's
sign-off ran by hand in the clone with the Makefile's command on 4 threads while the top was
built (``make signoff-subarray SIGNOFF_CORES=4``, 43 minutes)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.007876 ns (at least 0), u_xform/u_pair0/first_re[12]$_DFF_P_/QN
            to u_xform/u_pair0/u_second_delay/u_macro/wdata_in[22]; 2 of 9686 endpoints miss, by 0.013 ns in all
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 22 pins over; worst u_xform/u_twiddle1/u_table/_229_/B 0.1247 ns (at most 0.12)
    FAIL  record       14 of 15 items passed
            fail wire_length_um: 2.4188e+05, recorded as 2.3583e+05 (within 4.72e+03)
    figures: ... cell_area_um2=7365 ... power_mw=60.304 ... setup_slack_ns=-0.007876 hold_slack_ns=0.004834 ...
    SIGNOFF FAIL dbf_subarray (not signed off): 25 passed; failed: slack, electrical, record

Every other check passed, sdc among them, so sign-off takes the corner-scaled SRAM derates
as no easier than the specification's. Hold at SS, where the SRAMs' hold check is now 92 ps,
passes. The SS setup path into the stage 2 delay line carries four hold buffers. The flow's
sessions hold both corners and had taken the SS hold check at FF as well, so hold repair
padded the SRAM inputs for 92 ps at the fast corner (2,942 hold buffers at the clock tree
stage and 786 at global routing). The slew pins are the 22 loads of one ``INVx2`` net, which
the global routing stage's timing repair left 0.5 ps over the limit and routing took to
124.7 ps. The record fails on wire length alone, 2.6% over the recorded partition's.

Two flow changes followed in ``62bef86``: the flow's two-corner sessions take the SRAMs' FF
hold check (1.00), and the partition repairs slew once more after the global routing
stage's timing repair (``flow/grt_slew.tcl``, shared with the top). The partition was run
again from its placement in the main build folder on 4 threads. Its clock tree and global
routing inserted 2,873 hold buffers in all (3,728 before) and global routing read setup
+0.33 ps and hold +15 ps at its margin, but the slew rounds did not mend the net: repair
passes over it and 13 pins stay 0.1 to 0.5 ps over the limit::

    [INFO FLW-0951] Global route: 13 pins over the slew limit after 3 repair rounds

A probe on the rerun's global route database found the cause. The net is a constant: its
``INVx2`` is driven by a ``TIELOx1`` that synthesis left in the twiddle table, so no path is
timed through it and repair passes over it, while the slew on its 21 loads is still read::

    Driver pins
     u_xform/u_twiddle1/u_table/_213__4606/L output (TIELOx1_ASAP7_75t_L)
    ...
    No paths found.

Since ``0263fea`` synthesis flattens the quarter-wave tables into their twiddle units at both
levels, as it does the weight multiplier, so the constant angle bits fold into the table. A
synthesis of the partition with it has no inverter on a tie cell; it has not been placed.
The rerun above started before it, from the third start's placement. This partition
was in detailed routing at the time of writing (12,109 violations after its first
iteration).

The top started in the clone on the third start's partition views, with the corner
keep-outs (``54fc64e``). Its global routing read setup +0.26 ps with 0 overflow, and its
detailed routing counted, after iterations 0 to 15::

    this top:       18020 3392 2247 114 25 22 22 4 4 4 4 4 4 4 6 6
    second run:     16588 2984 2044 212 71 71 22 22 14 14 14 13 13 4 4 4
    closed strips:  18202 3674 2174 281 124 84 81 81 29

The 15th iteration's four violations are M6 spacing of ``net13464`` to VDD and VSS at
x 221.1 to 221.7 um, y 158.3 um, beside ``u_sa1``'s east edge 4.5 um below its corner, an M3
spacing at ``u_sa2``'s south-west corner (293.9, 4.0 um) and an M4 spacing to an obstruction
at ``u_sa2``'s west edge (290.8, 11.8 um). None lies at the corner where every earlier top
gathered its violations, but the routing had not ended at the time of writing.

The build folder outlived the stop that ended the run, so its log shows how the top's
routing went on. From its 29th iteration to its 60th, where the stop ended it, it held the
same two violations::

    18020 3392 2247 114 25 22 22 4 4 4 4 4 4 4 6 6 4 4 4 4 4 8 22 4 4 4 4 4 6 2 2 2 ... 2

    violation type: Metal Spacing
        srcs: inst:u_sa2 net:u_beam/net16782
        bbox = (294.4800, 3.9830) - (294.4980, 4.0000) on Layer M3
    violation type: Metal Spacing
        srcs: obstruction: ... net:u_xform/u_rotate0/net17689
        bbox = (290.8190, 11.4720) - (290.8800, 11.4960) on Layer M4

Both lie at ``u_sa2``'s south-west corner (290.88, 4.0 um), on nets from the top region to
buffers in the south channel below ``u_sa2``. The first is an M3 wire end 17 nm from the
partition's outline above the output pin of ``u_beam/place16784`` (``BUFx5``, row at
2.97 um), the second an M4 wire end 61 nm from the strip obstruction inside ``u_sa2``'s west
edge. As at ``u_sa1``'s corner before, further iterations do not move such a violation, and
the route repair's detailed routing stops after 10. Its script therefore got a last step,
shared with both ECOs (``eco_clear_violations`` in ``eco/common.tcl``): each cell with a pin
on a net that a violation names, within 1 um of it, moves along its row by up to 4 sites
(8 in a second round) into space that only fill holds, which changes its pins' access
points and gives its nets a new global route, and those nets are routed again with detailed
routing stopped after its iteration 4.

Not run: the top's detailed routing to its end, its route repair, views and sign-off, our
own checks on either level, the scan shift on the new layouts and both ECOs.

Fourth start, after the tie and slew repairs
--------------------------------------------

``make signoff NUM_CORES=11 SIGNOFF_CORES=11`` started in a fresh clone of ``fad5f30`` with
an empty build folder. Synthesis (with the flattened quarter-wave tables of ``0263fea``),
floorplan and pin placement of the partition ran there. Its detailed routing was stopped
once a probe on its global route database had found 52 pins over the slew limit, all loads
of three ``TIELOx1`` cells in ``u_xform``, ``u_twiddle0`` and ``u_twiddle1``, which drove 44
to 46 Booth digit inputs of ``sa_xform_cmul`` each: the placement stage's buffer removal
(RSZ-0026, 3,479 buffers) had merged the tie nets that sat behind buffers. Since ``b9891cb``
every tie cell load gets a tie cell of its own again after global placement
(``flow/global_place_post.tcl``). The results from global placement on were removed and
make ran on from there in a clone of ``174cb73``; global placement inserted 180 ``TIEHIx1``
and 270 ``TIELOx1``, none shared.

=================== ========== ============
stage               time       peak memory
=================== ========== ============
global placement    12 min     1.2 GB
resize              4 min      1.2 GB
detailed placement  8 min      1.3 GB
clock tree          7 min      1.5 GB
global route        16 min     2.2 GB
detailed route      40 min     19.2 GB
final report        4 min      2.3 GB
=================== ========== ============

Global routing found 30 slew violations after legalization and left none after one round,
and read setup +0.03 ps and hold +15 ps at its margin. Detailed routing went from 12,472
violations to 0 in 8 iterations, and the final report read setup +3.18 ps. The partition's
sign-off ran by hand in a clone of ``7496bdc`` with the Makefile's command on 4 threads
(``make signoff-subarray SIGNOFF_CORES=4``, 41 minutes)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row dbf_subarray:electrical: remove the row
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.002568 ns (at least 0), u_xform/u_pair0/first_re[0]$_DFF_P_/QN to
            u_xform/u_pair0/u_second_delay/u_macro/wdata_in[22]; 2 of 9674 endpoints miss, by 0.002989 ns in all
    FAIL  record       15 of 16 items passed
    SIGNOFF FAIL dbf_subarray (not signed off): 25 passed; failed: electrical, record; open: slack

No pin is over the slew limit any more. The setup path is the third start's: four hold
buffers (``hold18084``, ``hold18085``, ``hold18016``, ``hold18017``) on the way into the stage
2 delay line, which global routing's repair had closed on its estimates. A timing session on
sign-off's own FF extraction read that endpoint's hold at +35.2 ps, so the hold buffers have
room to be sized. Every other check passed.

The top started at the same time, in the same clone, and stopped at pin placement::

    [WARNING PPL-0092] Pin scan_out[5] is not placed in its constraint edge.
    ...
    [ERROR PPL-0107] Invalid pin placement.

The control port and the resets, constrained to the whole west edge, had taken slots within
the scan pins' 8 um span. Since ``7496bdc`` they keep to the edge below it. The top was then
built up to global routing on this partition's views (setup +0.30 ps, hold +15.0 ps at the
flow's margin, 8 pins over the slew limit after the last timing repair) and stopped there,
since the partition was to change.

Route repair of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since ``9758ecc`` the routed partition is repaired once more on its own extraction, in place
of the flow's fill step, as the top is (specification, Partition). It ran in a build folder of
its own, on a copy of this partition's results, on 11 threads. The repair itself read, on the
flow's extraction with both corners loaded::

    Route repair before: setup slack 3.2 ps at slow; hold worst 30.8 ps slow, 6.0 ps fast
    [INFO RSZ-0032] Inserted 13 hold buffers.
    [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
    Route repair after repair: setup slack 10.3 ps at slow; hold worst 10.0 ps fast

Its first run reported "0 nets to route again": this OpenROAD's repair removes the wires of
the nets that it changes itself, so the count now takes in those nets (39). Its detailed
routing then read 172 violations after iteration 0, 140 after iteration 1, and 295 at 80% of
iteration 2, where it was stopped. All were M1 and M2 spacing, and 87 of the 140 named a
clock root (``clknet_0_*``) or a gated clock net, most of the rest VDD or VSS beside one.
The database gives 47 nets a non-default rule from clock tree synthesis (``CTS_NDR_*``);
a session that loads their finished wires judges them against it afresh. A trial of
``eco_clear_violations`` on the third start's partition, in a session of its own, had read
191 such violations after iteration 0 and 181 after iterations 1 and 2; it also moved the
five cells of its three made-up violations by one site each, routed their 10 nets again,
left the design routed, passed ``check_placement`` and refused a report with a violation
that has no box. Removing the fill before routing (``4112659``) did not change the count (172
against 191), so the fill was not the cause; the step stays, as the flow also fills after
its routing. Since ``8ea51be`` the nets that keep their wires lose their non-default rule
before routing. The repair then read 32 violations after iteration 0 (shorts and end-of-line
spacing on M2 and M3 at the rerouted nets) and 0 after iteration 1, 35 minutes in all.

Its sign-off (4 threads, in a clone of ``8ea51be``) failed LVS at once::

    FAIL  lvs          6 of 7 items passed
            fail wells: 12533 n-wells reach no tap (fill every row): 48.843,44.55 um, ...

The repair had placed 173 fill cells. The placer still held, in its rows, the fill that it
had seen when it placed the changed cells, so it filled only the sites cleared around them.
Since ``e6e323f`` the placer reads the database again before filling. The repair ran again
from the same extraction on 11 threads: the same 18 cells changed, the router read the same
32 violations after iteration 0 and 0 after iteration 1, and 69,290 fill cells went back in
(69,117 had been removed). The partition's views written from it were byte for byte those
of the first run, which the top had started on at 17:53 in a clone of ``8ea51be``.

Its sign-off (4 threads) passed LVS and every check that the first one had passed, and
failed as the fourth start's partition had: electrical on the pending row alone, and setup
-2.6 ps at SS on the same two endpoints, although the repair had read +10.3 ps at its end.
A timing session with sign-off's libraries, the flow's own extraction and the constraints at
SS read that path at -2.597 ps, as sign-off does, so neither the extraction nor the corners
made the difference. With ``set_clock_uncertainty -hold 15`` on the SRAM's clock pin, as the
flow sets it, the same session read +22.4 ps: an uncertainty set on a pin replaces the
clock's for both checks, so the flow read setup into every SRAM input without the clock's
25 ps, from the clock tree stage (``flow/cts_post.tcl``) through global routing to the route
repair. Since ``041c158`` the route repairs and the ECOs set both figures at the SRAM clock
pins, and the top's repairs give the partition clock pins that get a setup margin the
clock's hold uncertainty again. The clock tree stage still sets the hold figure alone; its
change would have meant laying both levels out again from the clock tree.

The route repair ran a third time, on 4 threads from the same extraction, and now read::

    Route repair before: setup slack -2.6 ps at slow
    [INFO RSZ-0032] Inserted 13 hold buffers.
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [INFO RSZ-0051] Resized 38 instances: 3 up, 0 up match, 0 down, 35 VT
    Route repair after: setup slack 10.3 ps at slow; hold worst 10.0 ps fast

50 cells changed and 123 nets were routed again; detailed routing read 91 violations after
iteration 0 and 0 after iteration 1, and 69,290 fill cells went back in (about 55 minutes).
Its views differ from the first run's in the cell area (9,146.33 against 9,146.39 um2) and
by 0.03 ps in the setup and hold of one sample input, so the top, then in detailed routing
(global route: 0 overflow, setup +0.11 ps, hold +15.0 ps at the flow's margin, 5 pins over
the slew limit after the last timing repair; 242 ``TIEHIx1`` and 570 ``TIELOx1`` from its tie
step), was stopped and started again from synthesis on the new views at 19:47 in a clone of
``f7da93d``. The shared route repair steps of ``f7da93d`` are the third run's, moved into
procedures.

Its sign-off ran by hand in a clone of ``f7da93d`` on 4 threads (``make signoff-subarray
SIGNOFF_CORES=4``, 40 minutes, beside the top's placement)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row dbf_subarray:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row dbf_subarray:slack: remove the row
    FAIL  record       15 of 16 items passed
            fail pending/*: nothing fails under the pending row dbf_subarray:record: remove the row
    figures: bench_block_cycles=256 synth_cells=48901 die_area_um2=16940 core_area_um2=16372
      cell_area_um2=7252.1 wire_length_um=2.3461e+05 power_mw=59.628 period_ns=0.8928
      setup_slack_ns=0.01027 hold_slack_ns=0.012378 timed_endpoints=19508 ...
    SIGNOFF FAIL dbf_subarray (not signed off): 25 passed; failed: slack, electrical, record

Every other check passed, LVS, DRC, equivalence, gate-level simulation and the bench among
them. The three pending rows were removed (``2fb967d``, ``c896d65``) and the partition's
sign-off ran again in the same clone at ``c896d65`` on 8 threads (``make signoff-subarray
SIGNOFF_CORES=8``, 22 minutes)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS dbf_subarray: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top was in global routing, on those views, at the time of writing.

Not run in this start: the top's detailed routing, route repair, views and sign-off, our own
checks on either level, the scan shift on the new layouts and both ECO revisions. The ECO
partition was started twice and stopped each time because its base changed.

Fifth start, the top on the final views
---------------------------------------

The build folder of the fourth start survived, so ``make signoff NUM_CORES=11
SIGNOFF_CORES=11`` was taken up in the clone at ``441642b``, whose changes since ``f7da93d``
are records and pending rows only. make found the partition and its views done and went on
with the top from global routing. Beside it, the partition's ECO, its views and its sign-off
ran on 4 threads (``make eco-subarray eco-views-subarray NUM_CORES=4``, then ``make
signoff-eco-subarray SIGNOFF_CORES=4``). The top's stages on 11 threads, up to the clock tree
in the fourth start:

=================== ========== ============
top stage           time       peak memory
=================== ========== ============
global placement    14 min     1.2 GB
resize              7 min      1.0 GB
detailed placement  10 min     1.3 GB
clock tree          16 min     1.8 GB
global route        28 min     2.8 GB
detailed route      1 h 51 min 23.1 GB
route repair        about 1 h 40 min, two starts
=================== ========== ============

Global routing ended with no overflow, setup +0.14 ps and hold +15.0 ps at the flow's margin,
and 7 pins over the slew limit after the last timing repair. Detailed routing went from
15,736 violations to 2 by its 8th iteration and held those 2 to its 64th and last, both at
``u_sa2``'s west edge (x 290.88 um): an M2 spacing of ``net17911`` and an M6 short of
``net17948`` into the partition's obstruction. Both nets run from the top region (x 277 to
279 um) to buffers in the south channel below ``u_sa2``, through the 4 um between
``u_beam/u_reorder_b``'s macro and the partition.

The route repair stopped in its setup repair::

    Route repair before: setup slack -9.0 ps at slow
    Route repair with the repair's margins: setup slack -55.9 ps at slow
    [INFO RSZ-0032] Inserted 166 hold buffers.
    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    [WARNING FLW-0970] Route repair: setup repair stopped with GRT-0703, again without buffering
    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove CloneMove
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Both tries began by removing buffers, which merges two nets' global routes; the partition's
route repair and the ECOs skip buffer removal and have not met the error. Since ``e1d0386``
the top's repair goes on without buffer removal first and drops buffering only after that.
Started again from the same extraction, it read::

    [WARNING FLW-0970] Route repair: setup repair stopped with GRT-0703, again with fewer moves
    final |  0 |  40 |  1 |  0 |  2 | +0.0% | 10.270 | ... | u_sa3/cfg_init_gain[5]
    [INFO FLW-0965] Route repair: 258 cells added or changed, 1867 fill cells removed around them
    [WARNING FLW-0976] Route repair: 1 new buffers found no row within reach and were taken out again: u_beam/wire23963
    [INFO FLW-0967] Route repair: 477 nets to route again, around 257 touched cells
    violations after each iteration: 991 52 48 3 3 2 2 2 2 2 2
    [INFO FLW-0948] Violation round 1: 2 violations, 0 cells moved, 2 nets to route again
    [INFO FLW-0948] Violation round 2: 4 violations, 0 cells moved, 2 nets to route again
    [WARNING FLW-0971] Route repair: detailed routing left 6 violations after its iteration 10
    [INFO DPL-0001] Placed 62218 filler instances.
    Route repair after, fast: 0 pins over the slew limit (worst 0.0 ps), 1 hold misses (worst slack -0.3 ps)
    Route repair after: setup slack -14.1 ps at slow

The two violations are the base routing's, on the same two nets, and each clearing round
made more of them (4, then 6, all M6 shorts and M2 spacing at x 290.88 um), since no cell
stands within reach to move and the router leads the nets through the same gap again.

The final report reads setup -14.13 ps (TNS -28.3 ps) from ``u_core_reset_sync/sync_n`` to
``stream_enable[1]``: the reset synchronizer stands in the top region and the stream-enable
register in the south channel below ``u_sa1``, and the route repair's side-channel step led
that net (``net23918``, 76.9 ps at its far end) round through the top region, 414 um with 8
repeaters. The path holds 35 buffers and reaches the register at 1,368.6 ps. The detour
step chooses nets by slew alone and does not look at their slack.

The partition's ECO on the route-repaired partition took 63 minutes to its GDS, its views 4
and its sign-off 47, on 4 threads::

    ECO before, slow: 17 pins over the slew limit (worst 94.5 ps), 0 hold misses (worst slack 25.8 ps)
    ECO before: setup slack 10.3 ps at slow
    ECO after, slow: 0 pins over the slew limit (worst 0.0 ps), 0 hold misses (worst slack 25.8 ps)
    ECO after, fast: 0 pins over the slew limit (worst 0.0 ps), 0 hold misses (worst slack 5.0 ps)
    ECO after: setup slack 9.9 ps at slow
    ECO: added 33, resized 4, moved 0 of 55368 instances, 0.07% touched, largest move 0.000 um
    violations after each iteration: 383 10 3 0

    figures: bench_block_cycles=256 synth_cells=55362 die_area_um2=16940 core_area_um2=16372
      cell_area_um2=7256.3 wire_length_um=2.3466e+05 power_mw=59.64 period_ns=0.8928
      setup_slack_ns=0.009939 hold_slack_ns=0.007321 timed_endpoints=19508 ...
    SIGNOFF PASS dbf_subarray_eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

The ECO's figures are at its 80 ps slew limit and 10 ps of hold uncertainty, and its timing
figures rest on the corner-scaled SRAM view (estimates).

The top's sign-off ran in make signoff on 11 threads (46 minutes)::

    FAIL  structure    6 of 7 items passed
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": place15357.A
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.014134 ns (at least 0), u_core_reset_sync/sync_n$_DFF_P_/QN to stream_enable[1]$_DFF_P_/D; 2 of 9975 endpoints miss, by 0.02825 ns in all
            fail hold/func/FF: -0.000255 ns (at least 0), u_csr/ctl_phase$_SDFF_PN0_/QN to u_csr/load_pending$_SDFF_PN0_/D; 1 of 9973 endpoints miss
            fail hold/shift/FF: -0.000255 ns (at least 0), same path
    OPEN  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M2: 1 ... net17911 and obstruction ... at 290.874 34.875 um
            fail rules/Short/M6: 1 ... net17948 and obstruction ... at 290.933 27.856 um
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 3545 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row dbf_top:levels: remove the row
    OPEN  record       15 of 16 items passed
            fail setup_slack_ns: -0.014134, recorded as 0.00939 (within 0.0179)
    figures: bench_block_cycles=256 synth_cells=42164 die_area_um2=87477 core_area_um2=85939
      cell_area_um2=6744.6 wire_length_um=2.8965e+05 power_mw=292.49 period_ns=0.8928
      setup_slack_ns=-0.014134 hold_slack_ns=-0.000255 timed_endpoints=20128 ...
    SIGNOFF FAIL dbf_top (not signed off): 24 passed; failed: structure, levels; open: routing, drc, slack, record

LVS, equivalence, electrical (no pin over the slew limit), power, IR drop, the bench and
gate-level simulation passed. Levels now finds the partition's judged run, so the top's
power counts the partitions again (292.5 mW) and the levels row was removed. ``place15357``
is the buffer that the stopped buffer removal had taken out of its nets without deleting it:
in the routed database its input was on ``net15356`` and its output on ``net15355``, and in
the final one it has no pin connected. Since ``8606764`` the route repair removes such cells
after GRT-0703; the step, run on this top's final database in a session of its own, found
and removed ``place15357`` alone. The drc row stays a tool row (M4.W.3 inside the
partitions only). The setup path and the router violations are listed in ``signoff/pending``.

Not run in this start: the top's route repair with the two fixes above, our own checks to
their end, the scan shift on the new layouts, the top's ECO and the ECO views and sign-off of
the top.
