Own sign-off checks
===================

The ``signoff`` command judges function, logic, layout and timing of each level. A few
targets of the specification and the requirements lie outside what it measures, and short
scripts of our own cover them. ``make signoff`` builds both levels to GDS, runs ``signoff``
on the partition and on the top, and then runs every script below. Each script prints its
figure and its limit, and fails with a message when an input, a report section or a tool is
missing.

Checks
------

================================ ======================= ======================================== ==================
make target                      script                  what is measured                         limit
================================ ======================= ======================================== ==================
``check-floorplan-top``          ``check_floorplan.tcl`` the top's placement: die, partitions,    as the plan
                                                         macros, pin edges (scan pins beside the
                                                         north channel) and chains
``check-xstate``                 ``tests/xstate``        control outputs of ``dbf_top`` in a       no X or Z
                                                         four-state Icarus run after reset
``check-clock-slew``             ``clock_slew.tcl``      slew at every pin of the clock tree,      80 ps
                                                         each level, corner and mode
``check-clock-skew``             ``clock_skew.tcl``      setup and hold skew and the insertion     reported only
                                                         delay to the registers, for each clock
``check-slvt``                   ``slvt_share.tcl``      SLVT share of the standard cells          28%
``check-hold-buffers``           ``hold_area.tcl``       area of the hold buffers against the      under 8%
                                                         standard-cell area
``check-utilization``            ``utilization.tcl``     partition utilization and outline         56 ± 3.5%, 1.5:1
``check-channels``               ``channels.tcl``        channels around the partitions at the     8 um
                                                         top
``check-ir``                     ``ir_sum.py``           worst static drop of the partition plus   2% per rail
                                                         that of the top, for each rail
``check-flat-timing``            ``flat_timing.tcl``     setup and hold of the top with all four   no negative slack
                                                         partition netlists, in ``sta``
``scan-subarray``, ``scan-top``  ``tests/scan``          a pattern shifted through every chain     every bit
                                                         at 100 MHz, on the gate netlists
``check-bumps``                  ``bumps.tcl``           the committed bump file against one       equal
                                                         written from the rebuilt floorplan
================================ ======================= ======================================== ==================

The ECO revision gets the same database and timing checks on its own databases, signoff
exports and constraints (``check-eco-slvt``, ``check-eco-hold-buffers``,
``check-eco-clock-slew``, ``check-eco-clock-skew``, ``check-eco-flat-timing`` and
``scan-eco``), which ``make signoff`` runs after the ECO's sign-off runs. Hold buffers of
the ECO take the base's flow logs, from which the ECO inherits its clock tree.

The scripts other than the bench live in ``flow/signoff``. The Tcl scripts run in OpenROAD
through the flow's ``run`` target, so that they read the level's own Liberty and settings,
except for flat timing, which runs in OpenSTA alone.

Inputs
------

Database checks (SLVT, hold buffers, utilization, channels) read the flow's
``6_final.odb`` of each level. Timing checks read the layout that ``signoff`` exported for
each level (``layout/final.odb`` and ``layout/final.v`` in its output folder) with the
parasitics that it extracted there for each corner (``parasitics/SS.spef`` and
``parasitics/FF.spef``). The export renames some nets, so only that pair of files agrees
name for name. Each session loads one corner and one mode, because a generated or divided
clock mixes the latencies of several loaded corners. The IR check reads the ``report.json``
of each level's run.

The SPEF that ``signoff`` extracts names ``|`` as its divider, and its flat names keep the
slashes of the module path, to which the tree builder's names add a prefix
(``clknet_0_u_grad/_1666_``). OpenROAD reads the SPEF with that divider. With its own ``/``
it looks for a module instance ``clknet_0_u_grad``, which does not exist, and leaves those
nets without parasitics. In ``sta``, which reads the netlists from Verilog, such a name is
one escaped identifier and the usual divider serves.

Before timing, each script requires parasitics on every driver that has a load, and on
every one of its loads. The tree builder's dummy loads and unconnected ports drive nothing
and are left out.

Definitions
-----------

Control outputs
   The four ``s_axis_sa*_tready``, ``m_axis_beam_tvalid``, ``m_axis_beam_tlast``,
   ``dly_valid``, and the AXI4-Lite ``awready``, ``wready``, ``bvalid``, ``bresp``,
   ``arready``, ``rvalid`` and ``rresp``. The data buses that a valid qualifies
   (``m_axis_beam_tdata``, ``dly_index``, ``dly_samples`` and ``s_axil_rdata``) are left out,
   and so is ``scan_out``, which shows flop contents while ``scan_en`` is low. Both resets
   are held for 16 ``core_clk`` cycles, the minimum of the interface specification, and the
   outputs are sampled in each of the 2,500 cycles after release. Meanwhile the four streams
   send a beat every fourth cycle, the beam is read with some stalls, and registers are
   written and read, including an unlisted address. The run fails unless the beam and both
   AXI4-Lite responses were reached.

Standard cells
   Row cells with signal pins. Fill, decap (both CORE SPACER in ASAP7) and taps are physical
   only and are not counted. Macros and the partitions are not standard cells. At the top,
   only the top's own cells count.

Hold buffers
   ``repair_timing`` names each hold buffer ``hold<N>`` under the instance path of its load
   and logs the count as RSZ-0032. The script also reads the level's flow logs and fails
   when they count hold buffers but the database has none by that name, so that a change of
   naming cannot pass unseen. Our own scripts log to the same folder, so the script also
   requires the clock tree stage's log, in which the flow first repairs hold.

Utilization
   Cells, taps and macros over the core area, as the outline was sized. The outline assumed
   15% growth of the standard cells from the scan netlist through repair and routing, and that
   growth ranges over about 8 to 24% on ASAP7. The figure is therefore known only to 8% of the
   standard-cell area, which is 3.5 points of the partition's core, and a miss beyond that
   means the outline must be sized again. The die must be 1.5 times as tall as it is wide
   within 1%, which covers the 1.08 um margin and the row and site grid.

Channels
   From each side of a partition to the nearest block in that direction, or to the die edge
   when there is none. A side whose nearest block is one of the top's macros faces the top's
   own region between ``u_sa1`` and ``u_sa2``, which is not a channel.

Clock tree
   Every pin met on the way from a clock's source port through cells that pass the clock
   by a combinational arc (buffers, inverters, clock gates, muxes), up to the clock pins of
   registers, macros and partitions, together with every pin that STA counts in the clock
   network. A pin is judged at its worst rise or fall slew. STA still reports a slew where a
   case constant stops the clock, so a pin of the tree that no clock reaches in the mode
   fails, as does a pin without a slew. At the top, a partition's clock pin is a sink, and
   the tree inside is judged in the partition's own run.

Skew and insertion delay
   The specification gives no limit, so the figures are reported. At the top, the
   insertion of each partition from its clock pin to its registers comes from the min and
   max clock tree path arcs of its Liberty view and is added to the latency at the pin, for
   skew and for insertion alike. The script also prints the latency at each partition's
   clock pin. It fails where a clock has no skew or sink latency to report, and where a
   partition's view lacks those arcs.

IR drop
   A partition's rails hang from the top's grid, so the drops add. The check takes the worst
   drop of each rail from the ``ir`` items of both runs and fails when the sum exceeds 2%.

Flat timing
   The top's and the partition's netlists are linked with the Liberty of the partition's
   configuration, which has every threshold and all the memories. The top's parasitics are
   read first and the partition's then once for each instance with ``read_spef -path``. The
   slow corner is judged for setup and hold and the fast one for hold, in both modes.
   In shift mode the constraints hold ``scan_en`` at 1, which opens every clock gate through
   its test enable, but OpenSTA passes no clock edge through an ICG whose SE is held at 1,
   so the registers behind the gates would go untimed: a probe on the partition's placed
   database left 996 of its 4,597 scan inputs without a hold check. The script therefore
   moves the constant from the port to every leaf pin that the port reaches through its
   buffers, inverters and the partitions' ports, but the gates' test enables, which stay free
   and pass the clock. It then fails unless every scan flop's scan input has a hold check
   (a scan input tied off by a tie cell is counted apart).

Limits
------

The partition's own clock tree is judged in the partition's run, where the SDC drives
``core_clk`` with a BUFx2. At the top, the top's tree drives it, and no check judges the
partition's first tree nets with that driver, not even flat timing, which judges slack only.

Clock slew and skew keep the constraints as they are, so in shift mode they see no clock
past a clock gate (see Flat timing); the functional mode judges the same clock wires and
pins.

Skew is reported within each clock. The skew between the ``core_clk`` and ``ctl_clk`` trees
at the registers that cross between them is not reported, and the slack of those paths is
left to ``signoff``.

The partitions' insertion at the top is taken from the views in the flow's views folder.
Nothing checks that they were written from the routed database that ``signoff`` judged,
and not from placement or the built tree, whose wires are only estimated.

Bad inputs
----------

``make check-bad-inputs`` gives each script an input that it must reject and fails if one
passes. The four-state run gets no reset. Clock slew gets the other level's parasitics, and
then the partition's own with one register clock pin cut out of its net, and skew a missing
file. SLVT gets the synthesized partition, which is 31% SLVT before repair.
The hold check gets flow logs that count hold buffers which the database lacks, utilization
the top's database, and channels a partition's. The IR sum gets drops of 0.5% and 1.6% and
then a report without the ``ir`` check, flat timing a missing netlist and then shift
constraints that give the scan inputs no budget (so the chains' first scan inputs have no
hold check; this input has so far run only on a two-module netlist and the partition's
placed database, while the shift-mode steps have also run on the sign-off exports of make
signoff's second run, with all 23,049 scan inputs checked), the top's scan simulation a
netlist with one chain cut, and the bump check a file with one feed point moved. A run
whose other inputs are missing would fail for that reason alone, so the target fails
instead and names the missing files.

The floorplan check has no case in that target. Its rule on the top's scan pins was seen
to fail on the placement of make signoff's second run, where 12 scan pins lay below the
north channel (``scan_out[8]`` to ``[10]`` at the south end of the west edge), and it
passes on the top placed with the pins' constraint.
