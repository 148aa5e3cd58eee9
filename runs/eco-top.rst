ECO of the top
==============

The ECO revision's script for the top (``make eco-top``, ``eco/top.tcl``) runs on the
routed base top with the ECO partition's views and the ECO constraints (80 ps max
transition, 10 ps hold uncertainty). It ran five times. Figures below are the script's own
(``eco.rpt``), on the extraction of its routed result, unless a line names ``signoff``.

First trial
-----------

The first trial (``NUM_CORES=8``) ran on the first route repair of the top. It broke two
of its rules and wrote no ECO database.

============================= ========== =========
figure                        base       ECO
============================= ========== =========
data pins over 80 ps, SS      281        87
worst slew, SS                112.4 ps   1261.2 ps
hold misses, FF               5          0
worst hold, FF                -2.1 ps    +1.4 ps
setup at SS                   +10.0 ps   -53.6 ps
router violations             0          254
============================= ========== =========

It added 338 cells, resized 101 and moved 30 of the base's 51,515 instances (0.85%, against
4%). The two rules it broke::

    ECO: FAIL: a cell moved 4.644 um, over 2.0 um
    ECO: FAIL: setup slack -53.6 ps at slow

263 of the 338 new cells went into the 8 um channel north of the partitions, where the
spectrum, error and configuration buses already run, and they were buffers on those buses
for the 80 ps rule. New cells found no gap within 2 um there, so the fill was cleared 6 um
and then 10 um around them and they were legalized up to 10 um away. Resized cells were
legalized with them, and ``place16363`` and ``wire22876`` moved 4.6 and 3.4 um, where the
revision allows an existing cell 2 um.

Detailed routing of the 439 changed nets went from 8,249 violations to 254 in its 11
iterations (0 to 10), in about 1 h 50 min on 8 threads at up to 24.1 GB. Every violation left lies in
one box of 21 by 4 um above the north-east corner of ``u_sa1`` (x 201 to 222 um, y 161.9 to
165.9 um), 117 of them on M2, with 65 of the new cells and 1,620 cells in all within
35 by 11 um of it. That is also where the base flow's routing slowed most and where the
route repair left its M6 short. The slew of over 1 ns and the setup miss come from the
extraction of the nets that this box leaves shorted or open, which was not traced further.

Second trial
------------

``eco/top.tcl`` now sizes up the driver of every pin over 76 ps (80 ps less the 5% repair
margin) before ``repair_design`` runs, and places the resized drivers alone, before any cell
is added, within 1 um along the row and three rows across. A driver that finds no room keeps
its old master. Cells that repair resizes later are placed the same way, ahead of the new
cells. ``make eco-top NUM_CORES=12`` ran it on the second route repair of the top
(``top-route-repair.rst``)::

    ECO: 213 drivers sized up to 76.0 ps before repair
    ECO: 194 resized cells placed within 1 1 um
    [WARNING FLW-0974] ECO: 15 resized drivers found no room and keep their old masters: ...
    [INFO RSZ-0038] Inserted 118 buffers in 83 nets.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    ECO: 562 nets to route again, around 369 touched cells

Of the 139 new cells, 102 went into the north channel (263 in the first trial) and 23 into the
box above ``u_sa1``'s north-east corner (65). Detailed routing went from 5,506 violations
after its first iteration to 0 after its seventh (iteration 6), in 44 minutes on 12 threads
at up to 25.4 GB. The rules on moves and touched cells held (0.72% touched, largest move
1.78 um), but setup and slew did not::

    ECO after, slow: 18 pins over the slew limit (worst 549.3 ps), 0 hold misses (worst slack 24.5 ps)
    ECO after, fast: 8 pins over the slew limit (worst 506.0 ps), 0 hold misses (worst slack 4.9 ps)
    ECO after: setup slack -21.0 ps at slow
    ECO: FAIL: setup slack -21.0 ps at slow

A scratch session on the failed database read the causes. The setup miss is a register
output (``u_frame/overflow_in[0]``, 83 ps in the base), which the script may not resize.
``repair_design`` gave it a chain of four new ``BUFx2`` cells, about 130 ps. The next two
paths (-10.2 and -4.2 ps) are of the same kind. Six output ports (``scan_out[2]``,
``[3]``, ``[4]``, ``[6]``, ``[7]``, ``dly_index[0]``) kept their base slews of 83 to 107 ps,
since ``repair_design`` does not repeat an output port's net. Four nets run 161 um up the
side channel between ``u_sa0`` and ``u_sa1``, where no cell can stand midway. Their base
drivers found no room to grow, and the new buffers at the two ends left them at 85 to 160 ps.
The worst pin, 549 ps at ``u_cma/modulus_value[5]``, is the load of a new ``BUFx3`` that
stands in the channel at x 200 um, 47 um from its load in the top region. That net was not
traced further.


Third trial
-----------

Registers may now be sized at the top (only the masters of clock tree cells are kept), and
output ports over 80 ps get ``BUFx6f`` repeaters 30 um apart, the route repair's own step.
``make eco-top NUM_CORES=12`` ran on the same base in 64 minutes::

    ECO: 8 masters of clock tree cells kept out of repair
    ECO: 221 drivers sized up to 76.0 ps before repair
    ECO: 195 resized cells placed within 1 1 um
    [WARNING FLW-0974] ECO: 14 resized drivers found no room and keep their old masters: ...
    [INFO RSZ-0038] Inserted 67 buffers in 64 nets.
    ECO: scan_out[6] at 107.13 ps gets 4 repeaters over 119 um
    [INFO RSZ-0032] Inserted 22 hold buffers.
    ECO: 494 nets to route again, around 318 touched cells
    ECO: detailed routing left 2 violations after its iteration 10

Six ports took 24 repeaters. Detailed routing went from 5,389 violations to 2 in 50 minutes
(12 threads, up to 25.2 GB) and held at 2 for its last three iterations. The script's rules
held, and it wrote the ECO database and GDS (``results/asap7/dbf_top/eco``).

======================================== ============ ============
figure                                   base         ECO
======================================== ============ ============
data pins over 80 ps, SS                 280          9
worst slew, SS                           112.4 ps     108.6 ps
data pins over 80 ps, FF                 4            1
hold misses at 10 ps uncertainty, FF     2            0
worst hold, FF                           -0.5 ps      +5.3 ps
worst hold, SS                           +19.2 ps     +24.5 ps
setup at SS                              +9.4 ps      +4.4 ps
router violations                        0            2
======================================== ============ ============

It added 113 cells, resized 205 and moved 93 of the base's 51,518 instances (0.62%, against
4%), the largest move 1.78 um. Our own checks of the ECO databases passed: SLVT 1.3% of the
top's cells (``make check-eco-slvt``) and hold buffers 3.40% of its cell area
(``make check-eco-hold-buffers``).

The pins still over 80 ps at SS, read in a scratch session on the ECO database:

- ``wire23179/A`` (108.6 ps) and ``wire23152/A`` (88.5 ps) end nets that run 161 um up the
  side channel between ``u_sa0`` and ``u_sa1``, where no cell can stand midway. Their base
  drivers found no room to grow, and the new ``BUFx12f`` cells at both ends did not help.
- ``m_axis_beam_tready`` and its load ``wire18260/A`` (95.4 ps), an input port. Not traced.
- ``place16089/A`` (82.0 ps) on ``spec_data[37]``, driven by the partition's output.
- Four pins of ``u_csr/init_gain[1]``'s output net (80.9 ps). The register was resized and
  found no room, so it kept its master.

Both router violations are inside ``u_sa1``'s outline, in the 1.08 um strip that its
abstract leaves free of obstruction inside its east edge, at its north-east corner (x 220.3
um, y 162.1 to 162.8 um), against the partition's own shapes::

    Metal Spacing  (220.273, 162.760) - (220.344, 162.816)  inst:u_sa1 net:net16212
    Short          (220.341, 162.112) - (220.344, 162.144)  inst:u_sa1 net:net23154

Every top routing run has slowed at this corner, and this places the cause in the strip.

Sign-off of the third trial
---------------------------

``signoff run signoff/dbf_top_eco.toml -j 14 --record`` (42 minutes) passed 27 checks, among
them slack (setup +4.4 ps at SS, hold +5.3 ps at FF with the ECO's 10 ps of hold
uncertainty), clocks, frozen, equiv, rtl, lvs, ir, power, gatesim and bench, and failed
three::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 9 pins over; worst wire23179/A 0.1086 ns (at most 0.08), wire18260/A 0.09542 ns (at most 0.08)
    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_sa1 and net16212 at 220.308 162.788 um
            fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_sa1 and net23154 at 220.343 162.128 um
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 3459 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF FAIL dbf_top_eco (not signed off): 27 passed; failed: routing, drc, electrical

Every one of the 3,459 M4.W.3 markers lies inside a partition's outline (read from the run's
``drc/violations.txt`` against the four instances' places), which is the command's fault of
``dbf_top:drc`` again. The misses are in ``signoff/pending``: ``dbf_top_eco:drc`` as a tool
row, and ``electrical`` and ``routing`` with their figures.

Flat timing of the third trial
------------------------------

``make check-eco-flat-timing``, new in this round, reads the ECO revision's signoff
exports of both levels with the ECO constraints. On the third trial it failed in two of its
four runs::

    flat timing func slow: setup WNS -24.6 ps over 4 partition instances, limit 0
    flat timing shift fast: hold WHS -14.6 ps over 4 partition instances, limit 0

The setup path runs from ``partition_mu_shift[1]`` into ``u_sa3``'s configuration register.
The ECO added two buffers on it (64 ps), and the partition's view still read +4.4 ps there,
because its setup arc at ``cfg_mu_shift[1]`` is 29.6 ps more optimistic than the flat path
through the partition's five input buffers. The same top with the base partition reads
-25.0 ps, so the top's ECO caused it. The hold path runs from ``m_axis_beam_tready`` into
``u_beam``. It comes from the constraints, which no longer put the beam's 10 fF load on
that input, so its driving cell switches faster. On the base top the same change gives
-8.6 ps in flat hold at FF in shift, while signoff's own timing of the base top stays at
+9.4 ps setup and +4.5 ps hold (``signoff run signoff/dbf_top.toml --only
sdc,slack,clocks,electrical,constrained``). The route repair and the ECO now repair with the
boundary margins that the route repair already used for the sample inputs, the ready inputs
included.

Fourth trial
------------

The fourth trial repaired with those margins (55 ps of setup uncertainty at the partitions'
clock pins, -35 ps of minimum input delay on the sample and ready inputs), aimed 10% under
the slew limit, let a resized cell without room step down one drive before it reverts, ran
detailed routing up to its 25th iteration, and routed the eight signal nets whose pins lie
more than 120 um apart from south to north under a non-default rule of 0.16 um on M7, the
next width in M7's width table. ``make eco-top NUM_CORES=8``::

    ECO: 413 drivers sized up to 72.0 ps before repair
    [INFO RSZ-0038] Inserted 116 buffers in 102 nets.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    ECO: 8 nets over 120 um from south to north get 0.16 um on M7: ...
    ECO: 956 nets to route again, around 586 touched cells
    ECO after, slow: 5 pins over the slew limit (worst 628.6 ps), 0 hold misses (worst slack 22.6 ps)
    ECO after, fast: 2 pins over the slew limit (worst 586.0 ps), 0 hold misses (worst slack 3.2 ps)
    ECO after: setup slack -22.3 ps at slow
    ECO: FAIL: setup slack -22.3 ps at slow

Detailed routing went from 7,524 violations to 0 after holding one M6 short at ``u_sa1``'s
east edge through several late iterations (1 h 19 min on 8 threads, up to 24.0 GB). It added 174 cells, resized 412 and moved 183
(1.14% touched, largest move 1.78 um). Three causes, read in a scratch session on the failed
database:

- The setup miss is the path from ``dly_ready`` into ``u_delay/ev_delay_step``, whose 400 ps
  port budget leaves it little room. Hold repair put a ``BUFx2`` at the port and another in
  ``u_delay`` for the 35 ps ready margin, 72 ps in all, and left it at -20.9 ps.
- The wide rule did not cut the wires' resistance. The router jogged each wide wire
  between two M7 tracks through short M6 pieces some 30 times on the way, and
  ``net23159`` reads 3,420 ohm against 2,988 ohm for the narrow wire of the third trial.
  Its load reads 119.3 ps, and the other two over the limit 82.9 and 80.4 ps.
- The worst pin, 628.6 ps at ``wire23186/A``, ends a net that the router took about 500 um
  round ``u_sa1``: from the north channel at x 199 um west to the side channel, down to the
  south channel, east along it and up ``u_sa1``'s east edge strip on M3 to the new buffer at
  (222.6, 142.6) um, 31 um from its driver. The second trial's 549 ps pin was a net of the
  same kind, from the north channel above ``u_sa1`` into the top region's west edge.

The wide rule was taken out again. The ready inputs now get a 20 ps hold margin (their flat
hold missed by 14.6 ps at most in the third trial), and the top's repair aims 8% under the
limit, which covers the 6 ps that the third trial read above its aim.

Fifth and sixth trials
----------------------

The fifth trial (the margins above, 8%) stopped in placement. Repair had put a new buffer,
``wire23176``, where no row lies within the 10 um reach even after the fill was cleared,
and the script stopped on ``DPL-0036``. A new buffer that finds no row within reach is now
taken out again, and its loads go back onto its input net. The sixth trial ran with that,
``make eco-top NUM_CORES=8``::

    ECO: 332 drivers sized up to 73.60000000000001 ps before repair
    [INFO RSZ-0038] Inserted 103 buffers in 95 nets.
    [INFO RSZ-0032] Inserted 29 hold buffers.
    [WARNING FLW-0976] ECO: 1 new buffers found no row within reach and were taken out again: wire23176
    ECO: 756 nets to route again, around 481 touched cells
    ECO: detailed routing left 1 violations after its iteration 25
    ECO after, slow: 7 pins over the slew limit (worst 728.3 ps), 0 hold misses (worst slack 24.0 ps)
    ECO after, fast: 4 pins over the slew limit (worst 662.9 ps), 0 hold misses (worst slack 4.2 ps)
    ECO after: setup slack 2.1 ps at slow
    ECO: added 155, resized 326, moved 141 of 51518 instances, 0.93% touched, largest move 1.782 um

It met its own rules and wrote the ECO database and GDS. The one router violation is again
an M6 short at ``u_sa1``'s east edge (220.34, 161.6 um), 3 nm into the partition's
obstruction. Of the seven pins over 80 ps, read in a scratch session on the ECO database:

- ``wire23177/A`` (728.3 ps) and its driver ``wire18059/Y`` (237.4 ps) are the fourth
  trial's detour again. Repair gives ``net18057`` (from the north channel at x 200 um to the
  top region's west edge) a buffer that is legalized at (223, 143) um, in the top region
  beside ``u_sa1``, and the router takes the new net round ``u_sa1`` with 75 fF of wire.
- ``wire23151/A`` (157.5 ps), ``wire23139/A`` (150.4 ps), ``wire22879/A`` (140.6 ps),
  ``wire23164/A`` (83.8 ps) and ``wire23157/A`` (82.3 ps) end the side channel's 161 um
  nets. Routed again, three of them now carry 32 fF of wire where the third trial's carried
  about 22 fF.

Sign-off of the sixth trial
---------------------------

``signoff run signoff/dbf_top_eco.toml -j 10 --record`` on the sixth trial (55 minutes
beside the clean build's detailed routing) passed 27 checks, among them slack, clocks,
frozen, equiv, rtl, lvs, ir, power, gatesim, bench, coverage and mutants. It failed three,
each on a pending row::

    fail slew/func/SS: 7 pins over; worst wire23177/A 0.7283 ns (at most 0.08), wire18059/Y 0.2374 ns (at most 0.08)
    fail slew/func/FF: 4 pins over; worst wire23177/A 0.6629 ns (at most 0.08), wire23151/A 0.1451 ns (at most 0.08)
    fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_sa1 and net14793 at 220.343 161.616 um
    fail rule/M4.W.3: 3459 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN dbf_top_eco (not signed off): 27 passed; open: routing, drc, electrical

All 3,459 M4.W.3 markers lie inside a partition's outline, as on the third trial, which is
the command's fault of the tool row. The run read the pending rows as they stood before
this record, so its bracketed notes quote the third trial's figures.

Our own checks on the sixth trial's databases and signoff export, with the ECO
constraints:

================================ ===================================================== =======
check                            figure                                                verdict
================================ ===================================================== =======
``check-eco-flat-timing``        func SS setup +2.6 ps, hold +24.0 ps                  pass
                                 shift SS setup +831.9 ps, hold +24.0 ps               pass
                                 func FF hold +3.6 ps                                  pass
                                 shift FF hold -3.6 ps, from ``scan_in[8]``            fail
``check-eco-clock-slew``         worst 71.7 ps at SS, 63.3 ps at FF at the top         pass
``check-eco-slvt``               top 1.4%, partition 6.3%                              pass
``check-eco-hold-buffers``       top 3.40%, partition 2.99%                            pass
``scan-eco``                     every chain of both levels                            pass
``check-eco-clock-skew``         core_clk insertion 472.1 to 661.7 ps at SS in func    reported
================================ ===================================================== =======

The flat hold miss is on a scan input, which the functional mode, the only one the ECO
repairs in, does not time. The clock figures stay close to the base's with its frozen tree
(core_clk insertion 471.4 to 661.6 ps, setup skew 235.1 ps against 233.3 ps on the ECO top).

Not run
-------

The fourth and fifth trials wrote no database and had no sign-off run. The sixth trial's
layout is pictured in ``pictures/dbf_top_eco_route.png`` (``make picture-route-eco-top``). The pending rows written from the sixth trial were not checked by
a second signoff run.

Seventh trial: the side channel's nets go round
-----------------------------------------------

The ECO may add cells, so the side channel's nets need no change of the base: a net from
the north channel to the south one outside the top region can be led round through the top
region, where rows stand. The seventh trial does that before ``repair_design`` for every
such net whose far end reads over 40 ps (alone on M7 these nets read 70 to 84 ps, beside
their neighbours up to 157 ps). A chain of ``BUFx6f`` repeaters 50 um apart runs along the
net's own channel, down or up the top region at x 235.9 um (the first column clear of its
SRAMs), and along the far channel to the loads. The scan inputs of ``core_clk``'s chains
also took the sample inputs' 35 ps hold margin, for the sixth trial's flat hold miss on
``scan_in[8]``. ``make eco-top NUM_CORES=10``::

    ECO: 332 drivers sized up to 73.60000000000001 ps before repair
    ECO: net22881 at 95.65 ps goes round through the top region at x 235.9 um: 411 um, 8 repeaters
    ECO: net22872 at 88.29 ps goes round through the top region at x 235.9 um: 410 um, 8 repeaters
    ... five more, from 79.05 down to 64.36 ps
    [INFO RSZ-0038] Inserted 90 buffers in 90 nets.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    [WARNING FLW-0976] ECO: 1 new buffers found no row within reach and were taken out again: wire23222
    ECO: 766 nets to route again, around 528 touched cells

Seven nets went round, four scan links, the scan enable's branch, ``scan_out[8]``'s link
and the stream enables' data input. A scratch session on the same base, stopped after
placement, read the stream enables' setup at +157.5 ps on placement estimates (+67.9 ps on
the sixth trial), worst setup +10.1 ps and worst hold +5.2 ps.

Detailed routing did not settle as the sixth trial's had::

    iteration   0      1     2     3     4     5     6     7
    trial 6     6,147  488   314   30    28    28    4     4
    trial 7     9,409  768   484   109   95    95    25    25

Every violation after the fourth iteration lay in the north channel just west of
``u_sa1``'s north-east corner (x 216 to 221 um, y 162.7 to 166 um), where the channel's
wires turn into the top region, among them the new chains' and the partition's own edge.
The fifth iteration alone took 30 minutes on one thread. In its ninth iteration, 1 h 32 min
into routing, the trial's router (25.3 GB) was ended by the kernel for want of memory. The
clean build's router, which was to wait meanwhile, had run beside it all along (the stop
signal reached its parent process only), and a CI run was then started beside both. The trial wrote no database. Its figures above are all it gave.

Next
----

The way round is now also a step of the route repair (``flow/top/route_repair.tcl``), so
a base top built since leads its own nets across the partition row through the top region,
and the ECO finds none left. The clean ``make signoff`` build is the first top to be
repaired so (runs/make-signoff.rst). The ECO's router then still has to clear the north
channel at ``u_sa1``'s north-east corner, where every routing run of the top has slowed and
where the seventh trial's new wires made it slower. The strips that the partition's
abstract leaves open inside its east and west edges take part in that corner's violations.
Closing them to the ECO's global routing (a region adjustment on M1 to M6) has not been
tried. The detour of ``net18057`` (sixth trial) has not been read in the
global route's guides.
