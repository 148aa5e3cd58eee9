Slew after the top's route repair
=================================

A clean ``make signoff`` of ``d600878`` on two other machines failed the top's electrical
item at SS in both modes on one pin, which no pending row covers::

    dbf_top:electrical:slew/func/SS: 1 pins over; worst u_sa3/cfg_init_gain[13] 0.1372 ns (at most 0.12)
    dbf_top:electrical:slew/shift/SS: 1 pins over; worst u_sa3/cfg_init_gain[13] 0.1372 ns (at most 0.12)

That run's database and logs were not read here, so the stage that left the pin over the
limit is not known from them. What the flow did: the top's route repair judges the nets
that it changes by placement estimates, routes them, and then only reports the slew on
its extraction; the threshold swaps after it read slew before and after but did not stop
on more pins over the limit; and nothing after them changes a net. The sixth start of our
own ``make signoff``, a top built over several starts at several commits, had no pin over
the limit, so that run did not show the gap.

Change (``fb4e268`` and the commit after it)
--------------------------------------------

The top's route repair now ends with rounds of slew repair on its own extraction
(``route_repair_routed_slew`` and ``repair_routed_slew`` in the ECO's common steps;
specification, Floorplan, Top). A signal net with a pin over its limit at SS or FF gets
the smallest larger drive of its driver's family under which every pin reads at most the
limit less the 10% margin on the same wire, or, where none does, ``BUFx6f`` repeaters
from its loads over the limit toward the driver, at most 50 um apart. The changed cells
are placed, their nets routed, and the top filled and extracted again, in up to three
rounds; a pin still over the limit is named in the log (``FLW-0984``). The threshold
swaps undo a swap on a load of a net that then reads over the limit, and fail if the
count of pins over the limit grew.

A probe on the route-repaired partition read ``u_weight/net14257`` at 83.7 ps on its
extraction with its ``BUFx6f``, 68.6 ps right after ``replace_cell`` to ``BUFx12f``,
83.7 ps again after sizing back, and 68.6 ps with the larger cell once the extraction was
read again, so the slew that the sizing step reads after a resize is that of the routed
wire. Placement estimates read 63.9 and 46.6 ps for the same net.

Trial on the partition
----------------------

Every layout we have routed meets 120 ps, so the rounds were tried on the route-repaired
partition with the design's limit lowered to the ECO's 80 ps (``make trial-routed-slew
NUM_CORES=8``, ``flow/subarray/slew_trial.tcl``, two rounds, at ``fb4e268``). The
partition was built from an empty folder by ``make signoff``, started at ``d600878`` on 6
threads and taken up again on 13 after its placement at ``fb4e268``, which changes none of
the partition's steps; its route repair read setup
-0.2 ps before and +10.5 ps after, and no pin over 120 ps at either corner. The trial
read and wrote copies in a variant of their own, about 65 minutes on 8 threads (a first
start on 2 threads was stopped in its first detailed routing and started again)::

    Slew trial before, at 80 ps, slow: 39 pins over the slew limit (worst 94.5 ps), 0 hold misses (worst slack 30.3 ps)
    Slew trial before, at 80 ps, fast: 0 pins over the slew limit (worst 0.0 ps), 0 hold misses (worst slack 10.1 ps)
    Slew trial before, at 80 ps: setup slack 10.5 ps at slow
    [INFO FLW-0983] Route repair, slew round 1: u_update/net14473 at 94.5 ps: u_update/place14474 sized from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, 70.2 ps on its routed wire
    ... 9 more nets sized, among them u_weight/net14257 at 83.7 ps: BUFx6f to BUFx12f, 68.6 ps
    [INFO FLW-0983] Route repair, slew round 1: gradient_operand\[16\] at 85.5 ps: no drive meets 72.0 ps, 1 repeaters BUFx6f_ASAP7_75t_L for 1 loads
    [INFO FLW-0983] Route repair, slew round 1: u_weight/net12243 at 82.4 ps: no drive meets 72.0 ps, 1 repeaters BUFx6f_ASAP7_75t_L for 6 loads
    Route repair: 1 resized cells without room step down one drive
    Route repair: 10 resized cells placed within 10 um
    [INFO FLW-0967] Route repair: 25 nets to route again, around 12 touched cells
    detailed routing: 103, 4, 0 violations
    [INFO FLW-0983] Route repair, slew round 2: u_weight/net14257 at 88.1 ps: no drive meets 72.0 ps, 1 repeaters BUFx6f_ASAP7_75t_L for 14 loads
    [INFO FLW-0967] Route repair: 2 nets to route again, around 1 touched cells
    detailed routing: 13, 3, 0 violations
    Slew trial after, at 80 ps, slow: 0 pins over the slew limit (worst 0.0 ps), 0 hold misses (worst slack 30.3 ps)
    Slew trial after, at 80 ps, fast: 0 pins over the slew limit (worst 0.0 ps), 0 hold misses (worst slack 10.1 ps)
    Slew trial after, at 80 ps: setup slack 10.5 ps at slow

The 39 pins sat on 12 nets; 10 drivers were sized and 3 repeaters added over the two
rounds. The cell that stepped down was ``u_overlap/place12332`` (sized from ``BUFx5`` to
``BUFx24``), and its net still read under 80 ps after routing. ``u_weight/net14257``,
which read 68.6 ps with its larger driver on its old wire, read 88.1 ps once its net had
been routed again, and took a repeater in the second round; since one round is not
always enough, the top has three. The trial's closing count of changed cells (37)
counted fill cells that were placed anew; the script now leaves fill and decap cells out
of it. Not read in this trial: the GDS, the sign-off of the trial's layout (it is no
deliverable), and the ECO's 80 ps rule as such, which the ECO's own scripts keep.

Global placement at several thread counts
-----------------------------------------

The partition's global placement (``3_3_place_gp``) ran three times from the same
database: on 6 and on 8 threads, and once more on 6. Every cell got the same master and
place in all three, and the logs' iteration lines match, but the order in which the
database holds the tie cells differed in each run, at the same thread count as well, so
the three databases differ byte for byte. Whether that order changes later stages has not
been read; it is one reason why a rebuild from an empty folder need not give the same
top as another.

Top
---

The top is being built in the same clone from an empty folder, on the partition above, at
``fb4e268`` and later (``make signoff NUM_CORES=13``). It reached detailed routing; its
route repair with the slew rounds, its sign-off and the electrical item have not run yet,
so no top figure stands here, and whether that top has a pin over the limit before the
rounds is not known yet.

A probe on this top's global route (``5_1_grt.odb``, global route parasitics, SS) read
``u_sa3/cfg_init_gain[13]`` at 53.0 ps, driven alone by ``place15345``, a ``BUFx3`` 45 um
to its west in the north channel (9.4 fF of wire); the other bits of the bus read 53 to
68 ps at ``u_sa3``. If this top takes the same course as the one that read 137.2 ps, that
net changes in the route repair or later, which the route repair's log will show. At that
stage the pins over the limit were output ports and two repeater inputs, which the route
repair's ``repair_design`` and port repeaters work on (``scan_out[6]`` 253.0 ps, ``scan_out[7]`` 214.9 ps,
``wire18113/A`` 207.1 ps, ``u_beam/place16627/A`` 154.8 ps, ``scan_out[5]`` 154.4 ps).
