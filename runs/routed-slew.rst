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

The top was built in the same clone from an empty folder, on the partition above (``make
signoff NUM_CORES=13``, taken up at ``fb4e268`` and again at ``d0d72f9``, which change
none of the top's steps before its route repair; its detailed routing started over at the
last start). Global routing had no overflow (setup +0.37 ps), and detailed routing ended
with 1 M2 spacing violation at ``u_beam/net16621``, which the route repair's routing
cleared.

A probe on this top's global route (``5_1_grt.odb``, global route parasitics, SS) read
``u_sa3/cfg_init_gain[13]`` at 53.0 ps, driven alone by ``place15345``, a ``BUFx3`` 45 um
to its west in the north channel (9.4 fF of wire); the other bits of the bus read 53 to
68 ps at ``u_sa3``. At that stage the pins over the limit were output ports and two
repeater inputs, which the route repair's port repeaters and detours took in.

The route repair found 7 pins over the limit on the routed top, all of them on nets that
its own steps repair, and none after its first routing except one bit of the same bus::

    Route repair before, slow: 7 pins over the slew limit (worst 226.8 ps), 0 hold misses (worst slack 10.4 ps)
    [INFO FLW-0983] Route repair, slew round 1: net15375 at 138.5 ps: place15377 sized from BUFx3_ASAP7_75t_L to BUFx8_ASAP7_75t_L, 108.0 ps on its routed wire
    [INFO FLW-0967] Route repair: 2 nets to route again, around 1 touched cells
    Route repair after, slow: 0 pins over the slew limit (worst 0.0 ps), 0 hold misses (worst slack 29.0 ps)
    Route repair after, fast: 0 pins over the slew limit (worst 0.0 ps), 3 hold misses (worst slack -0.5 ps)

``net15375`` is ``u_sa3/cfg_init_gain[0]``. In the routed database before the repair,
``place15377`` (``BUFx3``, at x 349 um) drove ``place15376`` 48 um east of it, which
drove the partition pin a further 58 um on. Setup repair took ``place15376`` out (its log
reports one buffer removed), so the ``BUFx3`` drove the whole 105 um on its placement
estimate, and routed it read 138.5 ps, the same fault, on the same bus, as the 137.2 ps of
the run on the other machines. The first slew round sized the driver to ``BUFx8``, its
net was routed again with no violation left, and the second round found nothing over
the limit. The threshold swaps then took setup from -42.2 to +9.3 ps with 55 cells and
undid none.

Sign-off of this top (``signoff run signoff/dbf_top.toml``, 13 jobs) passes the
electrical item, 13 of 13 items, in both modes at every corner. The worst pins::

    SS  u_sa3/cfg_mu_shift[0]   0.120000    0.102570    0.017430 (MET)
    TT  u_sum/_1253_/A          0.120000    0.083913    0.036087 (MET)
    FF  u_sum/_1253_/A          0.120000    0.082591    0.037409 (MET)

===================================== ============ ==================
u_sa3 configuration pin               before       after
===================================== ============ ==================
``cfg_init_gain[13]``, d600878        137.2 ps     not rebuilt there
``cfg_init_gain[0]``, this top        138.5 ps     under 102.6 ps
pins over 120 ps at sign-off, SS      1            0
===================================== ============ ==================

The same sign-off run failed on four other items::

    fail hold/func/FF: -0.000294 ns (at least 0), u_csr/load_command$_SDFF_PN0_/QN to u_csr/load_pending$_SDFF_PN0_/D; 1 of 9973 endpoints miss, by 0.000294 ns in all
    fail slew/func/TT: 74.951 ps (at most 60), u_bcast/err_data_0[12]$_DFF_P_/CLK; 2 of 4655 pins over
    fail dbf_subarray: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 54.021, recorded as 293.21 (within 5.86)

The hold miss (the same in shift) is the route repair's own figure: its hold repair met
its margin on estimates, and the routed, extracted top read 3 misses at FF down to
-0.5 ps, which nothing after the route repair repairs; after the threshold swaps one
remains at -0.3 ps. The worst clock pin, ``u_bcast/err_data_0[12]``, is one of the two
port registers that the route repair moved from ``clknet_leaf_0_core_clk_regs`` to
``net19288``, the net that feeds eight of the tree's leaf buffers, to bring them from
+41.7 ps to a predicted -9.2 ps of the core_clk mean. Its clock-pin slew step read them
under 60 ps on estimates, and routed the pin read 78.3 ps at SS (``FLW-0943``, under the
flow's own 80 ps clock-net limit) and 75.0 ps at TT. The report names only the worst of
the 2 pins; the other register on that net is ``u_core_reset_sync/sync_stage1_n``, whose
slew at TT was not read. Both misses stand in ``signoff/pending`` with these
figures. Neither is repaired here.

The levels and record items failed because the partition's own sign-off had been
stopped to let the top's run go first, so no run had judged the partition's GDS and the
top counted no partition power. The partition's run then says SIGNOFF PASS, 27 passed
(setup +10.5 ps at SS, hold +12.0 ps, power 59.6 mW), and the top's run after it, with the
two new pending rows::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=6747.3 wire_length_um=2.9166e+05 power_mw=292.54 period_ns=0.8928 setup_slack_ns=0.009293 hold_slack_ns=-0.000294 ...
    SIGNOFF OPEN dbf_top (not signed off): 26 passed; open: drc, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults

Not run on this top: our own checks that ``make signoff`` runs after the sign-off (among
them flat timing, clock-net slew, clock skew and the scan shift) and both ECOs.
