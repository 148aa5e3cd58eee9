# dbf_top, with the four dbf_subarray partitions as one hardened block

export DESIGN_NAME     = dbf_top
export DESIGN_NICKNAME = dbf_top
export PLATFORM        = asap7

FLOW_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/..)
MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
# The partition-only SRAMs are loaded too, because their wrappers are among
# the RTL that read_slang reads.
MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x32
SUBARRAY_VIEWS ?= $(FLOW_DIR)/../build/flow/views/dbf_subarray

# Synthesis
export VERILOG_FILES            ?= $(TOP_VERILOG_FILES)
export SDC_FILE                  = $(FLOW_DIR)/constraints/dbf_top_func.sdc
export SYNTH_HDL_FRONTEND        = slang
export SYNTH_SCRIPT              = $(FLOW_DIR)/synth.tcl
export CLOCK_GATE_MIN_FLOPS      = 8
export CORNER                    = WC
export SYNTH_HIERARCHICAL        = 1
export SYNTH_MINIMUM_KEEP_SIZE   = 0
# The quarter-wave tables take constant angle bits from a twiddle unit with a
# step, which fold only once the table is part of its user.
export SYNTH_DISSOLVE_MODULES    = sa_quarter_wave
export ADDER_MAP_FILE            =
# ABC as at the partition. With SLVT offered, ABC made 36.7% of the top's
# cells SLVT, over the 28% limit, and without it the shared transform missed
# by 64 ps. So SLVT is offered, and placement gives back every SLVT cell that
# has slack to spare (flow/vt_recover.tcl).
export SYNTH_ARGS               ?=
export ASAP7_USE_VT             ?= LVT RVT SLVT

# Macros and the partition
# Synthesis keeps dbf_subarray as a black box from its RTL ports, so that the
# top synthesizes before the partition's views exist. OpenROAD takes the views.
export SYNTH_BLACKBOXES = dbf_subarray
MACRO_LIBS = $(foreach m,$(MACROS),$(MACRO_LIB_DIR)/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(MACRO_LEF_DIR)/$(m).lef) $(SUBARRAY_VIEWS)/dbf_subarray.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*
SUBARRAY_GDS ?= $(FLOW_DIR)/../build/flow/results/asap7/dbf_subarray/base/6_final.gds
export ADDITIONAL_GDS = $(SUBARRAY_GDS)

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SUBARRAY_VIEWS)/dbf_subarray_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SUBARRAY_VIEWS)/dbf_subarray_fast.lib

# Floorplan
# A 3:1 die of height H = partition height + 4 um south channel + 8 um north
# channel. The partitions sit in a row on the south edge with 4 um channels,
# and the top region between u_sa1 and u_sa2 is 3H - 4w - 16 wide.
include $(FLOW_DIR)/subarray/outline.mk
TOP_HEIGHT = $(shell awk 'BEGIN { printf "%.3f", $(SUBARRAY_HEIGHT) + 12 }')
TOP_WIDTH  = $(shell awk 'BEGIN { printf "%.3f", 3 * ($(SUBARRAY_HEIGHT) + 12) }')
TOP_MARGIN = 1.080
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(TOP_WIDTH) - $(TOP_MARGIN), $(TOP_HEIGHT) - $(TOP_MARGIN) }')
export PARTITION_SIZE = $(SUBARRAY_WIDTH) $(SUBARRAY_HEIGHT)
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/top/place_blocks.tcl
# The macro placer finds every macro fixed and only checks that each fits
# the core with this halo.
export MACRO_PLACE_HALO     = 1.08 0.54
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 0.54
export POST_TAPCELL_TCL     = $(FLOW_DIR)/short_rows.tcl
export PDN_TCL              = $(FLOW_DIR)/top/pdn.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/top/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# Placement
export SCAN_EN_FREE          = 1
export PLACE_DENSITY        ?= 0.60
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# Each clock has chains of its own, named by their scan pin bits. Bits 0 to 7
# pass to the partitions.
export SCAN_CHAINS           = core_clk 8 core_clk 9 ctl_clk 10
export PRE_RESIZE_TCL        = $(FLOW_DIR)/top/block_ties.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/vt_recover.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl

# Routability mode stretched global placement past ten minutes; congestion is
# judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Timing repair
# As in the partition: setup repair capped, 40% off the slew limit, and hold
# margins for the flat timing across the boundary and for the macros.
export SKIP_LAST_GASP          = 1
export SETUP_REPAIR_ITERATIONS = 300
export SLEW_MARGIN             = 40
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/top/grt_pre.tcl
# Vertical layers closed in the side channels, which are at most this wide
export GRT_SIDE_CHANNEL_CLOSED = M3 M5
export GRT_SIDE_CHANNEL_MAX    = 8
export HOLD_SLACK_MARGIN       = 15
export MACRO_HOLD_MARGIN       = 15

# Clock tree
# The partitions stay on the tree as sinks. After the tree is built, cts_post
# balances each one's internal latency, from the clock tree arcs of its timing
# view, against the top's registers. The SRAMs go on the register tree after
# it is built, as in the partition.
export CONSTRAINTS_SDC        = $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_TREE_BLOCKS        = dbf_subarray
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# The builder put the four partitions' clock pins, 400 um apart, in one macro
# cluster under one leaf buffer, 117 ps of wire from the farthest. Each gets a
# leaf of its own: clusters span at most 60 um, and the pins are 110 um apart.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -macro_clustering_max_diameter 60
export MIN_CLK_ROUTING_LAYER  = M4
# ctl_clk's tree is delayed to core_clk's register latency after the tree is
# built (cts_post.tcl).
export CTS_MATCHED_CLOCKS     = ctl_clk core_clk
export CTS_DELAY_BUFFER       = BUFx4_ASAP7_75t_L
# Registers in the south channel further than this (um) from the top region move
# towards it before the tree is built (cts_pre.tcl).
export CTS_CHANNEL_REGISTER_REACH = 50
# Each clock port drives a tree buffer beside it, not the wire to the root.
export CTS_PORT_BUFFERS       = 1
# Clock wires past 50 um get repeaters: a 135 um wire from a leaf to a
# partition pin read 88 ps of slew in the stage's estimate and 150 ps routed.
export CTS_MAX_WIRE_LENGTH    = 50
# Register branches late by more than this as a whole hang from an earlier
# level of their path through repeaters of their own (cts_post.tcl).
export CTS_BRANCH_TOLERANCE   = 30
# Registers on port paths move to tree nets within 30 um until they are within
# 15 ps of their clock's mean arrival at SS, a third of the 44.6 ps limit of
# the port budgets' skew. Inputs with more registers than this, like scan_en,
# are networks and are left out.
export CTS_PORT_TOLERANCE     = 15
export CTS_PORT_RADIUS        = 30
# A gate moves with all of its registers, and the tree levels that are early
# enough for it stand further apart.
export CTS_GATE_RADIUS        = 100
export CTS_PORT_FANOUT_LIMIT  = 64
# Endpoints that repair_timing leaves short of the hold margin get buffers
# of about 11 ps each at FF.
export HOLD_MEND_CELL         = BUFx2_ASAP7_75t_R
export HOLD_MEND_STEP         = 10

# Routing
# With the platform's 25% of every layer held back, global routing of a trial
# top ended with two overflows at the north edge's pins while using 15% of the
# tracks. At 20% the real top still ended with 11, all where the north channel
# above u_sa1 meets the top region, and at 10% the rebuilt top's incremental
# routing after the slew repair stopped on one there (usage 26 of 25), so the
# top holds back 8%. grt_pre.tcl applies it. A few overflows left after the
# first routing go on to the detailed router, which works on a finer grid,
# rather than stop the flow.
export GRT_LAYER_ADJUSTMENT         = 0.08
# After the stage's repair, slew is repaired again where legalization moved
# repair buffers far (grt_post.tcl), at most this many rounds. Then the tree's
# figures again on the global route's parasitics: block latencies, port
# registers and clock-path slew against our 80 ps limit.
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/top/grt_post.tcl
export GRT_SLEW_ROUNDS              = 3
export CLOCK_SLEW_LIMIT             = 80
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Repair after routing
# Routing moves clock arrivals and slews away from the global route's
# estimate, so the routed top is repaired once more on its own extraction
# (route_repair.tcl). Clock pins over 60 ps at SS get a tree buffer beside
# them, since sign-off holds them to 60 ps at TT and a wire's slew changes
# little between the corners. Port registers more than 25 ps from the mean
# move to a tree net within 30 um. The partitions' clock pins get 30 ps more
# setup uncertainty, the sample inputs 35 ps and the beam and delay ready
# inputs 20 ps less minimum input delay while timing is repaired, for the flat
# timing's reading of the partition boundary (the ECO's common steps give the
# cases).
export ROUTE_REPAIR_CLOCK_SLEW               = 60
export ROUTE_REPAIR_PORT_TOLERANCE           = 25
export ROUTE_REPAIR_PORT_RADIUS              = 30
export ROUTE_REPAIR_PORT_FANOUT              = 20
export ROUTE_REPAIR_PARTITION_SETUP_UNCERTAINTY = 55
export ROUTE_REPAIR_STREAM_HOLD_MARGIN       = 35
export ROUTE_REPAIR_READY_HOLD_MARGIN        = 20
export ROUTE_REPAIR_SLEW_MARGIN              = 10
# Output ports over the slew limit get repeaters along the line from their
# driver, at most this far apart (um).
export ROUTE_REPAIR_PORT_REPEATER            = BUFx6f_ASAP7_75t_L
export ROUTE_REPAIR_PORT_REPEATER_SPACING    = 50
# Nets with a pin over the slew limit on the routed top's extraction are
# repaired on it to the limit less the slew margin, by a larger driver or by
# repeaters at most this far apart (um), and placed and routed again, in up to
# this many rounds: repeater cell, spacing, rounds. A sized driver's net is
# routed again and can read more on its new wire: in the partition's trial at
# 80 ps, a net that read 68.6 ps with the larger driver on its old wire read
# 88.1 ps once routed again, and the second round gave it a repeater.
export ROUTE_REPAIR_ROUTED_SLEW              = BUFx6f_ASAP7_75t_L 50 3
# Nets between the north and south channels outside the top region whose far
# end reads over 40 ps go round through the top region: repeater cell, spacing
# (um) and slew (ps). Alone on M7, such a net reads 70 to 84 ps, over the ECO's
# 80 ps with its margin, so the ECO revision keeps the same ways. Where a
# net's setup slack is less than 0.75 ps for each um of the detour (the fifth
# start's 8 BUFx6f 50 um apart took 295 ps over 414 um at SS), a net that
# reads at most 78 ps, under the ECO's limit, stays straight, and a slower one
# gets SLVT repeaters.
export ROUTE_REPAIR_DETOUR                   = BUFx6f_ASAP7_75t_L 50 40 78 0.75 BUFx6f_ASAP7_75t_SL
# Routing obstructions over violations that detailed routing left at a
# partition's edge: half width across the edge, one guide cell and a little
# more, and the height added above and below the violation (um).
export ROUTE_REPAIR_EDGE_GUARD               = 0.6 1.2
# The repair judges hold on placement estimates for the nets that it changes.
# With a 5 ps margin the fifth start's repair ended at -0.3 ps of hold after
# routing, at u_csr/load_pending, whose data path it had not changed.
export ROUTE_REPAIR_HOLD_MARGIN              = 10
export ROUTE_REPAIR_SETUP_MARGIN             = 10
export ROUTE_REPAIR_ROOM                     = 2
export ROUTE_REPAIR_MAX_DISPLACEMENT         = 10
export ROUTE_REPAIR_DRT_END_ITER             = 10
# Paths under 5 ps of setup at SS on the route-repaired top's extraction take
# SLVT masters of their cells, in up to 4 rounds, unless a pin's hold slack at
# FF would fall under 5 ps (setup_swap.tcl): margin, hold floor (ps), rounds.
export SETUP_SWAP                            = 5 5 4
# Violations still left get up to two rounds of cell moves and rerouting
# (eco_clear_violations), each stopping after its 4th iteration.
export ROUTE_REPAIR_CLEAR_ROUNDS             = 2
export ROUTE_REPAIR_CLEAR_END_ITER           = 4
export ROUTE_REPAIR_CLEAR_REACH              = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/top/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/top/unique_vias.tcl
