Top rebuilt on the routed views
===============================

The top of ``top-reroute.rst`` had the partition's placed abstract in its database and gated
port registers moved off their gates, so it was built again from its floorplan. Its
synthesized netlist was kept, since no input of synthesis had changed. The run used
``make floorplan-top place-top``, then ``make cts-top``, ``make grt-top`` and ``make
route-top`` on 8 threads, each stage started from the database of the one before. The
tree and global routing were each run more than once, as below; the flow's files at the
routed database are those of commit ``7e15341``, and its GDS was written again at
``468b41f``, which renames the top's vias.

Stages
------

============== ========== ==================================================================
stage          time       figures from the flow's own log
============== ========== ==================================================================
floorplan      2 min      the partition's abstract blocks from 0.997 um, as in its routed
                          views
placement      24 min     24 partition pins got a tie of their own; -40.3 ps at SS with
                          ideal clocks; 14,303 of 14,440 SLVT cells back to LVT
clock tree     17 min     third run: port registers within +20.8 ps at SS (ctl_clk
                          +14.5 ps), hold +15.0 ps, setup +1.4 ps, clock-path slew 71.6 ps
global route   42 min     second run: no overflow, 3 pins over the slew limit, setup
                          +0.59 ps, hold +15.0 ps, clock-path slew 83.3 ps
detailed route 164 min    0 violations; 8 threads, 20.9 GB
finish         8 min      setup -1.24 ps in the flow's final report
============== ========== ==================================================================

Clock tree
----------

``flow/cts_post.tcl`` balances the registers on port paths by moving each one, or the gate
above it, to a nearby tree net. Since ``top-reroute.rst`` a unit below a gate stays there,
and the beam and delay port registers, which hang below their gates through a subtree of
two BUFx12 levels, ended 44 to 82 ps late. A port register now finds the gate above its
gate's subtree (``gate_above`` in ``flow/clock_latency.tcl``), and that gate moves with all
of its registers, within ``CTS_GATE_RADIUS`` (100 um). A run of the tree stage on the last
top's placement (flow variant ``gatefix``) brought core_clk's port registers from +82.4 ps
to +14.6 ps at SS.

On the new placement the first tree still left them at +83.0 ps, and hold at -80.2 ps::

    [INFO FLW-0937] Clock tree: core_clk port registers 83, worst +83.1 ps from the mean before, +83.0 after
    [INFO FLW-0943] Clock tree: clock-path slew worst 155.9 ps at wire18353/A, 2 pins over 80 ps

The two registers of ``stream_enable[0]`` and ``[1]`` had been placed 135 um out along the
south channel, under ``u_sa0``. The builder clocked them from a north channel leaf through
five repeaters, the last of which drives 160 um of wire straight over the partition, and
the late-branch step could only hang that chain higher, not move its last stretch.
``flow/cts_pre.tcl`` now moves registers that stand in the south channel more than
``CTS_CHANNEL_REGISTER_REACH`` (50 um) from the top region along the channel to that
distance, before the tree is built. Their data wires run along the channel's rows, where
repair can buffer them. Only those two moved.

That run had ``SETUP_SLACK_MARGIN`` at 20 ps, to cover the 23 ps by which sign-off read the
last top worse than the flow. The second tree, with the registers moved and the margin
taken out again, still missed hold by 73.7 ps, so the margin was not the cause. Two faults
of the hold mending in ``cts_post.tcl`` were:

* ``u_csr/write_ready`` from ``s_axil_wvalid`` lacked 93 ps at FF and had 319 ps of setup
  slack, under the four times the shortfall that mending asked for. A BUFx2 gives about
  11.6 ps at FF and costs about 29 ps at SS, so three times is enough.
* ``u_sum/spec[1][11]`` got three mending buffers and still read 23.7 ps short after the
  legalization that followed them. Each round is now legalized before the next measures,
  and there are four rounds.

One chain-end register of a scan chain, ``u_bcast/err_data_3[17]``, was 50 ps late with no
earlier tree net within 30 um; a late unit with no candidate now looks twice as far once.
The third tree met its targets at the stage::

    [INFO FLW-0946] Clock tree: 2 registers moved along the south channel towards the top region
    [INFO FLW-0942] Clock tree: core_clk port registers 83, worst +20.8 ps from the mean at SS, +13.4 at FF
    [INFO FLW-0942] Clock tree: ctl_clk port registers 78, worst +14.5 ps from the mean at SS, +9.0 at FF
    [INFO FLW-0943] Clock tree: clock-path slew worst 71.6 ps at clkbuf_leaf_41_core_clk_regs/A, 0 pins over 80 ps

``u_sa0``'s registers are clocked 18 ps after the top's (618.1 against 600.1 ps at SS),
because the legalization after the partitions were balanced moved their delay buffers;
the other three are within 4 ps.

Global routing
--------------

``flow/top/side_channels.tcl`` now puts routing obstructions in the two channels between
partitions, on M3 and on M5 between the grid's straps, in place of a global routing
adjustment that the incremental routing of the slew repair did not keep. The channels at
the die's edges keep the adjustment, since the west pins' wires run along the west one.

The first global route held back 10% of each layer, as the last top did. Its first routing
had no overflow, but the incremental routing after the stage's slew repair stopped the
stage after 31 minutes on one overflow where the north channel meets the top region::

    violation type: Horizontal congestion
        comment: capacity:25 usage:26 overflow:1
        bbox = (218.3100, 164.1600) - (218.8800, 164.7300) on Layer -
    [ERROR GRT-0116] Global routing finished with congestion.

The second held back 8% and passed. Repair found 1,042 slew violations after the first
routing (26 minutes of ``repair_design``), and after legalization only 4 pins were left
over the limit, against 17 on the last top, and 3 after the rounds of ``grt_post.tcl``::

    [INFO FLW-0951] Global route: 3 pins over the slew limit after 3 repair rounds
    [INFO FLW-0941] Global route: u_sa0/core_clk clocks its registers at 634.4 ps, the top's registers at 618.2 ps
    [INFO FLW-0942] Global route: core_clk port registers 83, worst +22.3 ps from the mean at SS, +16.3 at FF
    [INFO FLW-0942] Global route: ctl_clk port registers 78, worst +14.7 ps from the mean at SS, +9.0 at FF
    [INFO FLW-0943] Global route: clock-path slew worst 83.3 ps at u_bcast/err_data_3[17]$_DFF_P_/CLK, 7 pins over 80 ps

Clock-path slew rose from 71.6 ps on the placement estimate to 83.3 ps. Six of the seven
pins are the inputs of the 17 leaf buffers that ``clkbuf_5_31_0_core_clk_regs`` drives in
the top region, at 79 to 83 ps. The seventh is ``u_bcast/err_data_3[17]``, which the wider
search hung 58 um from its new driver. Detailed routing was started on this global route
all the same, since a new tree would have cost another hour before routing. The fix for
the next tree is to split a tree net that drives that many leaves, and to keep the wider
search within the clock wire length at which repeaters go in (``CTS_MAX_WIRE_LENGTH``).

DRC of the last top
-------------------

While this top was built, ``signoff run --only drc`` ran on the GDS of ``top-reroute.rst``
(4 threads, 76 minutes, from a scratch configuration under ``build/`` that points at that
run's files)::

    FAIL  drc          3 of 4 items passed, 4539 s
            fail rule/M4.W.3: 3537 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...; stock blocks have none
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_32x46, fakeregfile_64x64
            note: 393237 markers lie in 18 rules that stock blocks break too, and are not judged

Every one of the 3,537 markers lies inside a partition, over its SRAM columns, as on the
first top (``top-power-grid.rst``). signoff draws the LEF pins of the SRAMs that the top
itself places, and not those inside the partition's GDS, so the plates of the partition's
grid vias on the SRAM supply bars stand alone there. A second run that also gave the two
partition-only SRAMs their kit LEF under ``[[macro]]`` failed with the same 3,537 markers.
No other rule failed. The item stays in ``signoff/pending`` as a fault of the command,
with the partition's own drc (which passes on the same partition GDS) standing in.

Split tree nets (tried through global route)
--------------------------------------------

A flow variant (``treefix``) built the tree again on this placement with two changes to
``flow/cts_post.tcl``: a tree net that drives more than ``CTS_NET_LOAD_LIMIT`` (10)
buffers gets a second driver beside the first, which takes the eastern half of its loads,
and a late unit's wider search stops at ``CTS_MAX_WIRE_LENGTH`` (50 um). A first version
counted registers as loads as well and split 1,391 leaf nets, which put core_clk's port
registers at +33.4 ps; counting buffers only, 15 nets were split. Run with ``make
cts-top grt-top FLOW_VARIANT=treefix`` on 3 and 4 threads beside the detailed routing:

==================================== ================== ==================
figure at global route               this top           split tree nets
==================================== ================== ==================
clock-path slew, worst               83.3 ps (7 over)   70.4 ps (0 over)
core_clk port registers, SS and FF   +22.3, +16.3 ps    +17.6, +12.4 ps
ctl_clk port registers, SS and FF    +14.7, +9.0 ps     +17.8, +10.7 ps
setup, hold (flow's estimate)        +0.59, +15.0 ps    +0.20, +15.0 ps
pins over 120 ps after the rounds    3                  4
overflow                             0                  0
==================================== ================== ==================

The change is in the flow from the commit after this run's routing; it was not routed here.

Detailed routing and finish
---------------------------

``make route-top NUM_CORES=8`` took 2 h 44 min (20.9 GB at its peak). The router came down
to 4 violations after its fifth pass, all again at the north-east corner of ``u_sa1``
where the north channel meets the top region, and cleared them in a later pass::

    Metal Spacing  inst:u_sa1 net:net21758  M4 (220.261, 162.760)
    Short          inst:u_sa1 net:u_sum/_0215_  M6 (220.341, 161.664)
    [INFO DRT-0199]   Number of violations = 0.

``make finish-top`` wrote the GDS. The flow's own final report read setup at -1.24 ps.

Sign-off
--------

``signoff run signoff/dbf_top.toml -j 12 --record`` ran every check (38 minutes of drc on
188 of the die's 936 windows)::

    SIGNOFF FAIL dbf_top (not signed off): 20 passed; failed: gatesim, equiv, rtl, macros, lvs; open: drc, slack, clocks, electrical
    OPEN  slack        setup/func/SS: -0.001238 ns, u_xform/u_twiddle0/sin_digits[13]$_DFF_P_/QN to u_xform/u_rotate0/im_carry[14]$_DFF_P_/D; 1 of 9987 endpoints miss
                       hold/func/FF: -0.000774 ns, s_axis_sa0_tdata[14] to u_sa0/s_axis_tdata[14]; 5 of 9985 endpoints miss
    OPEN  electrical   slew/func/SS: 1 pins over; worst scan_out[5] 0.1625 ns (at most 0.12)
    OPEN  clocks       port_skew/func/SS/core_clk: 0.051974 ns (at most 0.04464), u_core_reset_sync/sync_stage1_n$_DFF_P_/CLK at 0.591, mean 0.539
                       slew/func/TT: 74.891 ps (at most 60), u_bcast/err_data_3[17]$_DFF_P_/CLK; 1 of 4661 pins over
    FAIL  lvs          gds/cells: 1 cells differ between the GDS and the database: dbf_subarray is not drawn as in its library
    OPEN  drc          gds/cells: (the same); rule/M4.W.3: 3459 markers, all inside the partitions
    PASS  ir           (drop 0.80% on VDD and 0.80% on VSS, at most 1.5%)

equiv, rtl, gatesim and macros fail only because their pending rows no longer match a
fault: the gated port registers keep their gates, the gate-level runs pass, and the
database holds the routed views' abstract. Those rows are removed.

============================== ======================= =======================
figure                         last top                this top
============================== ======================= =======================
setup at SS                    -23.0 ps, 3 endpoints   -1.2 ps, 1 endpoint
hold at FF                     +2.5 ps                 -0.8 ps, 5 endpoints
port skew at SS, core_clk      46.9 ps (limit 44.6)    52.0 ps
clock-pin slew at TT           passed                  74.9 ps (limit 60)
pins over 120 ps at SS         4, worst 449.3 ps       1, 162.5 ps (a port)
registers against the RTL      66 differ              all match
static drop VDD, VSS           1.03%, 0.80%            0.80%, 0.80%
router violations              0                       0
============================== ======================= =======================

The slew misses along the side channels are gone; the one pin left is the port
``scan_out[5]``, whose last driver stands far from the west edge. The port skew is the
first stage of the core reset synchronizer, a register on the path from ``core_rst_n``,
52 ps after the mean; the tree stage had it at +21.5 ps, as the partitions' late leaf in
the north channel above ``u_sa0``. The clock-pin slew is the chain-end register that the
wider search hung 58 um from its new driver. The hold misses are the sample inputs into
``u_sa0``, 0.8 ps short, with 0 ps of hold budget at the port.

LVS and the drc item ``gds/cells`` found the partition's cell changed inside the top's
GDS. The router and pdngen name a generated via by its parameters, and
``VIA56_1_2_66_58`` has an M6 enclosure of 48 nm in the top's DEF and 34 nm in the
partition's. The GDS merge joins cells of one name, so four vias inside each partition
took the larger shape, which a comparison of the two GDS files shows (four extra M6 boxes
in ``dbf_subarray``, none on any other layer). ``flow/top/unique_vias.tcl`` now gives the
top's own vias the design's name in front, in the final DEF that the merge reads (18 vias
on this top). ``make finish-top`` wrote the GDS again with it, and the shapes of
``dbf_subarray`` on M4, M5 and M6 in the top's GDS then equal those of the partition's GDS.
``signoff run --only lvs,drc`` on that GDS (``build/signoff/top_D_lvs``)::

    PASS  lvs          7 of 7 items passed, 818 s
            note: traced to their pins, and not checked inside: dbf_subarray
    OPEN  drc          3 of 4 items passed, 1690 s
            fail rule/M4.W.3: 3459 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...; stock blocks have none

The drc item ``gds/cells`` passes there too. All 3,459 M4.W.3 markers lie inside the
partitions, as on the last top.

The M4.W.3 markers are those of the last top's drc above, all inside the partitions.

Own checks
----------

``make check-slvt check-hold-buffers check-channels check-clock-slew check-utilization
check-clock-skew check-flat-timing check-ir`` on this top and the signed-off partition::

    SLVT share dbf_top: 1.3% of 51269 standard cells (LVT 28565, RVT 22063, SLVT 641), limit 28%
    hold buffers dbf_top: 3.14% of 6752 um2 of standard cells (2901 buffers, 211.8 um2; ...), limit 8%
    channels dbf_top: widest 8.00 um, 0 of 14 channels over the limit of 8 um
    clock slew dbf_top func slow: worst 79.2 ps at u_bcast/err_data_3[17]$_DFF_P_/CLK, 0 of 6703 pins over the limit of 80 ps
    clock slew dbf_top func fast: worst 74.1 ps at u_bcast/err_data_3[17]$_DFF_P_/CLK, 0 of 6703 pins over the limit of 80 ps
    ir sum VDD: dbf_subarray 0.245% + dbf_top 0.801% = 1.046% of the supply, limit 2%: pass
    ir sum VSS: dbf_subarray 0.309% + dbf_top 0.804% = 1.113% of the supply, limit 2%: pass
    flat timing func slow: setup WNS -24.0 ps over 4 partition instances, limit 0
    flat timing func slow: hold WHS 16.8 ps over 4 partition instances, limit 0

    flat timing shift slow: setup WNS 828.3 ps, hold WHS 3.7 ps: pass
    flat timing func fast: hold WHS -5.7 ps over 4 partition instances, limit 0
    flat timing shift fast: hold WHS -25.4 ps over 4 partition instances, limit 0

Flat timing's worst setup path is ``scan_in[6]`` into the first scan register of
``u_sa3``, in the functional mode, where the scan ports have an 89 ps budget: the path
crosses the die from the west edge through 14 buffers. Signoff's run on the partition's
views did not flag it. The hold misses at FF are the sample inputs into ``u_sa0``
(``s_axis_sa0_tdata[14]`` to ``u_sa0/tdata_q[14]`` and its neighbours), the endpoints of
signoff's own 0.8 ps miss, 5.7 ps short in the functional mode and 25.4 ps in shift. Their
capture clock is late: ``u_sa0`` clocks its registers 16 ps after the top's at global route
(634.4 against 618.2 ps), because the legalization that followed the partitions' balance
moved its delay buffers, and the tree stage balances the partitions only before that
legalization. Why shift reads 20 ps worse than the functional mode was not looked into.

``make scan-top`` on the routed top shifted a pattern through all 11 chains with 0 wrong
bits (8 chains through the partitions, 2 on core_clk and 1 on ctl_clk at the top).

``make check-bad-inputs`` ran again on this top: each of our twelve checks failed on its bad
input, the utilization and scan checks among them, which could not run while the top had no
routed database.
