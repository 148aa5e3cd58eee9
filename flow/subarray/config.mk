# dbf_subarray partition

export DESIGN_NAME     = dbf_subarray
export DESIGN_NICKNAME = dbf_subarray
export PLATFORM        = asap7

FLOW_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/..)
MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x32

# Synthesis
export VERILOG_FILES            ?= $(SUBARRAY_VERILOG_FILES)
export SDC_FILE                  = $(FLOW_DIR)/constraints/dbf_subarray_func.sdc
export SYNTH_HDL_FRONTEND        = slang
export SYNTH_SCRIPT              = $(FLOW_DIR)/synth.tcl
export CLOCK_GATE_MIN_FLOPS      = 8
export CORNER                    = WC
export SYNTH_HIERARCHICAL        = 1
export SYNTH_MINIMUM_KEEP_SIZE   = 0
export SYNTH_DISSOLVE_MODULES    = sa_weight_cmul sa_quarter_wave
export ADDER_MAP_FILE            =
# ABC against -noabc on the first synthesis of the partition: 65,700 cells
# and 22.5% SLVT against 68,500 and 29.3%, and -331 ps against -432 ps after
# placement. Only ABC keeps SLVT under 28% of the cells.
export SYNTH_ARGS               ?=
export ASAP7_USE_VT             ?= LVT RVT SLVT

# Macros
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(MACRO_LEF_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(MACRO_LIB_DIR)/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical is loaded only to write the partition's typical view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
include $(FLOW_DIR)/subarray/outline.mk
export DIE_AREA = 0 0 $(SUBARRAY_WIDTH) $(SUBARRAY_HEIGHT)
export CORE_AREA = $(SUBARRAY_MARGIN) $(SUBARRAY_MARGIN) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(SUBARRAY_WIDTH) - $(SUBARRAY_MARGIN), $(SUBARRAY_HEIGHT) - $(SUBARRAY_MARGIN) }')
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/subarray/place_macros.tcl
# The macro placer finds every macro fixed and only checks that each fits
# the core with this halo.
export MACRO_PLACE_HALO     = 1.08 0.54
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 0.54
export POST_TAPCELL_TCL     = $(FLOW_DIR)/short_rows.tcl
export PDN_TCL              = $(FLOW_DIR)/subarray/pdn.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/subarray/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# Placement
export SCAN_EN_FREE          = 1
export PLACE_DENSITY        ?= 0.62
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export SCAN_CHAINS           = core_clk 0 core_clk 1
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/vt_recover.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl

# Routability mode stretched global placement past ten minutes; congestion is
# judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Timing repair
# Setup repair after the tree ran 600 iterations in 5 minutes for 50 ps, when
# the multipliers still missed by 300 ps, so it is capped there and at global
# routing. With 20% kept off the 120 ps limit, routed wires still left 45 pins
# at up to 136 ps, and the ECO's limit is 80 ps, so repair_design aims at 72 ps.
export SKIP_LAST_GASP    = 1
export SETUP_REPAIR_ITERATIONS = 300
export SLEW_MARGIN       = 40
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_pre.tcl
# Flat timing at the top reads hold inside a block 4 to 6 ps worse than the
# block alone, and the first routed run kept only 3.7 ps at FF.
export HOLD_SLACK_MARGIN = 15
# Hold uncertainty at the macro clock pins, in the flow alone: the clock's
# 5 ps and 10 ps more
export MACRO_HOLD_MARGIN = 15

# Route repair (flow/subarray/route_repair.tcl), in place of the fill step
# Hold keeps 10 ps, which covers flat timing's reading inside the block, and
# setup 10 ps for the nets that the repair changes, which are timed by
# estimate until they are routed. Changed cells may move 10 um; fill is
# cleared 2 um around each first. The router stops after its iteration 10,
# and what it leaves gets two rounds of cell moves and rerouting.
export ROUTE_REPAIR_HOLD_MARGIN      = 10
export ROUTE_REPAIR_SETUP_MARGIN     = 10
export ROUTE_REPAIR_ROOM             = 2
export ROUTE_REPAIR_MAX_DISPLACEMENT = 10
export ROUTE_REPAIR_DRT_END_ITER     = 10
export ROUTE_REPAIR_CLEAR_ROUNDS     = 2
export ROUTE_REPAIR_CLEAR_END_ITER   = 4
export ROUTE_REPAIR_CLEAR_REACH      = 1

# Clock tree
# The SDC is read again once the tree is built, so that the port budgets
# count from the registers' mean arrival.
export CONSTRAINTS_SDC        = $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# BUFx12 in the flops' Vt keeps clock slew under 80 ps at SS with few levels.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# The tree stage's report counts registers on port paths as the top does, and
# leaves out inputs with more registers than this, such as scan_en. It also
# counts clock-path pins over our 80 ps limit.
export CTS_PORT_FANOUT_LIMIT  = 64
export CLOCK_SLEW_LIMIT       = 80
export MIN_CLK_ROUTING_LAYER  = M4

# Routing
# The stage's timing repair left one 22-load net 0.5 ps over the slew limit,
# and routing took it to 124.7 ps at SS, so slew is repaired once more after
# it (grt_slew.tcl), at least one round and at most three.
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/grt_slew.tcl
export GRT_SLEW_ROUNDS              = 3
export GRT_SLEW_ALWAYS              = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
