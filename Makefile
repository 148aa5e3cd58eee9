# Mistley-DBF implementation flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
WORK_HOME ?= $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS with "=", so ours goes on the command line.
# DFFHQx4 has no scan twin, and the xp cells crowd the pins.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

SUBARRAY_VERILOG_FILES ?= $(filter-out $(CURDIR)/rtl/dbf_top.sv $(CURDIR)/rtl/top_%,$(wildcard $(CURDIR)/rtl/*.sv))
TOP_VERILOG_FILES ?= $(wildcard $(CURDIR)/rtl/*.sv)

# ORFS runs its stages one at a time, even under make ci's parallel groups,
# because its stage files are not all targets of their own.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_SUBARRAY = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/subarray/config.mk \
	SUBARRAY_VERILOG_FILES="$(SUBARRAY_VERILOG_FILES)"
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" SUBARRAY_VIEWS=$(SUBARRAY_VIEWS)

SUBARRAY_RESULTS = $(WORK_HOME)/results/asap7/dbf_subarray/base
SUBARRAY_VIEWS ?= $(WORK_HOME)/views/dbf_subarray
TOP_RESULTS = $(WORK_HOME)/results/asap7/dbf_top/base

.PHONY: synth-subarray floorplan-subarray place-subarray views-subarray clean-subarray
.PHONY: cts-subarray grt-subarray route-subarray finish-subarray routed-views-subarray tree-views-subarray write-views-subarray scan-subarray picture-route-subarray
.PHONY: netlist-top synth-top floorplan-top place-top cts-top grt-top route-top finish-top views-top bumps-top check-bumps clean-top
.PHONY: size-subarray check-floorplan check-floorplan-top report-subarray report-top stitch-top scan-top trial-routed-slew

# Partition
synth-subarray:
	$(ORFS_SUBARRAY) synth

size-subarray: synth-subarray
	$(ORFS_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/flow/size_outline.tcl RUN_LOG_NAME_STEM=size_outline

floorplan-subarray:
	$(ORFS_SUBARRAY) floorplan

place-subarray:
	$(ORFS_SUBARRAY) place

# The back end runs each stage from the database before it, so that a stage
# can be repeated without rebuilding what comes earlier.
cts-subarray:
	$(ORFS_SUBARRAY) do-cts

grt-subarray:
	$(ORFS_SUBARRAY) do-grt

route-subarray:
	$(ORFS_SUBARRAY) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish-subarray:
	$(ORFS_SUBARRAY) do-finish do-gds

# The whole partition to GDS, each stage only when its inputs are newer.
# The flow's GDS merge depends on a phony tool check, so it ran on every make
# and left a GDS that the partition's sign-off had not judged, which the top's
# levels item then failed. The GDS is merged again only when the final
# database is newer.
# The routed partition is repaired once more on its own extraction, in place
# of the flow's fill step, as the top is.
final-subarray:
	$(ORFS_SUBARRAY) $(SUBARRAY_RESULTS)/5_route.odb $(SUBARRAY_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory $(SUBARRAY_RESULTS)/6_1_fill.odb
	$(ORFS_SUBARRAY) $(SUBARRAY_LOGS)/6_report.log $(SUBARRAY_RESULTS)/6_final.v $(SUBARRAY_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory $(SUBARRAY_RESULTS)/6_final.gds

$(SUBARRAY_RESULTS)/5_route.spef: $(SUBARRAY_RESULTS)/5_route.odb
	$(ORFS_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=6_0_route_extract

$(SUBARRAY_RESULTS)/6_1_fill.odb: $(SUBARRAY_RESULTS)/5_route.spef
	$(ORFS_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/flow/subarray/route_repair.tcl RUN_LOG_NAME_STEM=6_0_route_repair

$(SUBARRAY_RESULTS)/6_final.gds: $(SUBARRAY_RESULTS)/6_final.odb
	$(ORFS_SUBARRAY) do-gds

# One session for each corner of the views
# Placed views let the top start early (SUBARRAY_VIEWS set to their folder);
# routed views come from the extracted parasitics of the final database.
views-subarray: place-subarray
	$(MAKE) write-views-subarray VIEW_SOURCE=3_place SUBARRAY_VIEWS=$(WORK_HOME)/views/dbf_subarray_place

# The top's database stages read the partition's LEF, so its views are written
# again only when the routed partition is newer, or the top starts over.
routed-views-subarray: $(SUBARRAY_VIEWS)/dbf_subarray_fast.lib

$(SUBARRAY_VIEWS)/dbf_subarray_fast.lib: $(SUBARRAY_RESULTS)/6_final.odb $(SUBARRAY_RESULTS)/6_final.spef
	$(MAKE) write-views-subarray VIEW_SOURCE=6_final

tree-views-subarray:
	$(MAKE) write-views-subarray VIEW_SOURCE=4_cts SUBARRAY_VIEWS=$(WORK_HOME)/views/dbf_subarray_tree

write-views-subarray:
	for corner in slow typical fast; do \
	  $(ORFS_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) VIEWS_DIR=$(SUBARRAY_VIEWS) || exit 1; \
	done

# Scan shift simulation of the stitched netlist
SCAN_ODB ?= $(SUBARRAY_RESULTS)/6_final.odb

scan-subarray:
	NUM_CORES=$(NUM_CORES) bash tests/scan/run.sh $(SCAN_ODB)

# Trial of the top route repair's slew rounds on the route-repaired partition,
# with the slew limit lowered to the ECO's 80 ps so that some pins read over
# it (flow/subarray/slew_trial.tcl): limit (ps), margin (%), repeater cell,
# spacing (um), rounds. It reads copies in a variant of its own.
SLEW_TRIAL ?= 80 10 BUFx6f_ASAP7_75t_L 50 2
SLEW_TRIAL_RESULTS = $(WORK_HOME)/results/asap7/dbf_subarray/slew_trial

trial-routed-slew:
	rm -rf $(SLEW_TRIAL_RESULTS) && mkdir -p $(SLEW_TRIAL_RESULTS)
	cp $(SUBARRAY_RESULTS)/6_1_fill.odb $(SLEW_TRIAL_RESULTS)/5_route.odb
	cp $(SUBARRAY_RESULTS)/6_1_fill.spef $(SLEW_TRIAL_RESULTS)/5_route.spef
	cp $(SUBARRAY_RESULTS)/6_1_fill.spef $(SLEW_TRIAL_RESULTS)/6_1_fill.spef
	$(ORFS_SUBARRAY) FLOW_VARIANT=slew_trial SLEW_TRIAL="$(SLEW_TRIAL)" \
	  run RUN_SCRIPT=$(CURDIR)/flow/subarray/slew_trial.tcl RUN_LOG_NAME_STEM=slew_trial

report-subarray:
	$(ORFS_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place CORNERS=slow

check-floorplan:
	$(ORFS_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

clean-subarray:
	$(ORFS_SUBARRAY) clean_all

# Top
# Its netlist needs only the partition's RTL. Its database takes the abstract
# of the partition's views as they stand, so the routed views must be written
# first (routed-views-subarray); the placed views, in a folder of their own,
# only let the top start early.
netlist-top:
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v

synth-top:
	$(ORFS_TOP) synth

floorplan-top:
	$(ORFS_TOP) floorplan

place-top:
	$(ORFS_TOP) place

cts-top:
	$(ORFS_TOP) do-cts

grt-top:
	$(ORFS_TOP) do-grt

route-top:
	$(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed top is repaired once more on its own extraction, in place of the
# flow's fill step, which has no metal fill to add in this kit.
# Each step runs only when its input is newer, so that a resumed make signoff
# does not repeat the route repair's hour of detailed routing.
finish-top: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/5_route.spef: $(TOP_RESULTS)/5_route.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=6_0_route_extract

# Setup that routing leaves under the margin is then met by threshold swaps,
# which change no wire (flow/top/setup_swap.tcl).
$(TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/5_route.spef
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/route_repair.tcl RUN_LOG_NAME_STEM=6_0_route_repair
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/setup_swap.tcl RUN_LOG_NAME_STEM=6_0_setup_swap

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_1_fill.odb
	$(ORFS_TOP) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds elapsed

# Hand-off views of the top: its abstract, its Liberty at each corner of the
# sign-off, and the constraints of each mode with their reference registers
# written out. Arguments: flow command, views folder, constraints folder.
TOP_VIEWS ?= $(WORK_HOME)/views/dbf_top
write_top_views = for corner in slow fast; do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEWS_DIR=$(2) SDC_FILE=$(3)/dbf_top_func.sdc || exit 1; \
	done; \
	for mode in func shift; do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/top/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    SDC_MODE=$$mode SDC_DIR=$(3) VIEWS_DIR=$(2) || exit 1; \
	done

views-top:
	$(call write_top_views,$(ORFS_TOP),$(TOP_VIEWS),$(CURDIR)/flow/constraints)

# Supply bumps for the top's drop analysis, from its floorplan. The check
# writes them again from the rebuilt floorplan and fails if they differ from
# the committed file that signoff reads.
bumps-top:
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/bumps.tcl RUN_LOG_NAME_STEM=bumps BUMPS_TOML=$(CURDIR)/signoff/dbf_top_bumps.toml

BUMPS_REFERENCE ?= signoff/dbf_top_bumps.toml

check-bumps:
	mkdir -p $(CURDIR)/build/bumps
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/bumps.tcl RUN_LOG_NAME_STEM=bumps_check BUMPS_TOML=$(CURDIR)/build/bumps/dbf_top_bumps.toml
	cmp $(BUMPS_REFERENCE) $(CURDIR)/build/bumps/dbf_top_bumps.toml

check-floorplan-top:
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

report-top:
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place CORNERS=slow

# The top's scan stitching on a copy of a global placement made before the flow
# stitched the top, without placing again
STITCH_RESULT ?= $(CURDIR)/build/scan/dbf_top_stitched.odb

stitch-top:
	$(if $(STITCH_SOURCE),,$(error STITCH_SOURCE names the unstitched global placement))
	mkdir -p $(dir $(STITCH_RESULT))
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/tests/scan/stitch.tcl RUN_LOG_NAME_STEM=scan_stitch \
	  STITCH_SOURCE=$(STITCH_SOURCE) STITCH_RESULT=$(STITCH_RESULT)

# Scan shift simulation of the top, with the partition's stitched netlist in
# each of its four places. SCAN_BREAK cuts the top's chain of that bit.
SCAN_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
SCAN_WORK ?= $(CURDIR)/build/scan

scan-top:
	NUM_CORES=$(NUM_CORES) SCAN_WORK=$(SCAN_WORK) SCAN_BREAK=$(SCAN_BREAK) \
	  bash tests/scan/run.sh $(SCAN_ODB) $(SCAN_TOP_ODB)

clean-top:
	$(ORFS_TOP) clean_all

# Checks of the landing: model, unit benches, RTL sign-off items, the partition
# through global placement, the early constraint checks and the floorplan check.
# The groups run side by side. The partition is placed in a flow variant of its
# own, without timing-driven global placement, and only legalized after it,
# since none of its checks depend on the timing or the repair that take most
# of placement's time.
SIGNOFF_CORES ?= 4
CI_CORES ?= 4
CI_VARIANT = ci
CI_RESULTS = $(WORK_HOME)/results/asap7/dbf_subarray/$(CI_VARIANT)
CI_PLACED = $(CI_RESULTS)/3_ci_legal.odb
ORFS_CI = $(ORFS_SUBARRAY) FLOW_VARIANT=$(CI_VARIANT) NUM_CORES=$(CI_CORES) GPL_TIMING_DRIVEN=0 \
	PRE_DETAIL_PLACE_TCL=

.PHONY: ci ci-all ci-model ci-units ci-rtl-subarray ci-rtl-top ci-early ci-place

ci:
	$(MAKE) --no-print-directory -j 5 --output-sync=target ci-all

ci-all: ci-model ci-units ci-rtl-subarray ci-rtl-top ci-early

ci-model:
	python3 model/xform.py
	python3 model/dbf_model.py
	python3 model/schedule.py
	@# the schedule check must fail when the constraint reads move into the accumulate reads
	! python3 model/schedule.py --shift "constraint read" -2 > /dev/null

ci-units:
	bash tests/xform/run.sh
	bash tests/control/run.sh
	bash tests/subarray/run.sh
	bash tests/top/run.sh
	bash tests/weight/run.sh

# From RTL freeze on, both levels' benches also run for coverage.
ci-rtl-subarray:
	signoff run signoff/dbf_subarray.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-subarray

ci-rtl-top:
	signoff run signoff/dbf_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-top

ci-place:
	$(ORFS_CI) $(CI_RESULTS)/3_3_place_gp.odb
	$(ORFS_CI) run RUN_SCRIPT=$(CURDIR)/flow/ci_legalize.tcl RUN_LOG_NAME_STEM=ci_legalize
	$(ORFS_CI) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks CHECK_ODB=$(CI_PLACED)
	$(ORFS_CI) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CI_PLACED)

ci-early: ci-place netlist-top
	signoff run signoff/dbf_subarray.toml --early $(CI_PLACED) --out build/signoff/ci-early-subarray
	signoff run signoff/dbf_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci-early-top

# Placement picture of the partition for runs/pictures
picture-subarray:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(SUBARRAY_RESULTS)/3_place.odb PICTURE_WIDTH=480 \
	  PICTURE_PNG=$(CURDIR)/runs/pictures/dbf_subarray_place.png \
	  openroad -no_splash -gui -exit $(CURDIR)/flow/save_picture.tcl

# Sign-off
# Both levels to GDS, the signoff command on each, then our own checks of the
# targets that it does not measure. The ECO revision follows, built from the
# base databases, the partition first, and judged alike. Every check runs even
# when an earlier one fails, and the target fails at the end if any did. The
# partition's targets to GDS and to its views belong to its own section.
SUBARRAY_GDS_TARGET ?= final-subarray
SUBARRAY_VIEWS_TARGET ?= routed-views-subarray
SIGNOFF_OUT = $(CURDIR)/build/signoff
SIGNOFF_CORNERS = slow fast
SIGNOFF_MODES = func shift
SUBARRAY_FINAL = $(SUBARRAY_RESULTS)/6_final.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.odb
SUBARRAY_LOGS = $(WORK_HOME)/logs/asap7/dbf_subarray/base
TOP_LOGS = $(WORK_HOME)/logs/asap7/dbf_top/base
OWN_CHECKS = check-floorplan-top check-xstate check-clock-slew check-clock-skew check-slvt check-hold-buffers \
	check-utilization check-channels check-ir check-flat-timing scan-subarray scan-top

ECO_STEPS = eco-subarray eco-views-subarray eco-top eco-views-top signoff-eco-subarray signoff-eco-top check-eco-slvt check-eco-hold-buffers \
	check-eco-clock-slew check-eco-clock-skew check-eco-flat-timing scan-eco

.PHONY: picture-route-top picture-route-eco-top signoff gds-top signoff-subarray signoff-top $(OWN_CHECKS) check-bad-inputs

signoff:
	$(MAKE) --no-print-directory $(SUBARRAY_GDS_TARGET)
	$(MAKE) --no-print-directory $(SUBARRAY_VIEWS_TARGET)
	$(MAKE) --no-print-directory gds-top
	@failed=""; \
	for check in check-bumps signoff-subarray signoff-top $(OWN_CHECKS) $(ECO_STEPS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: all checks passed"

gds-top:
	$(ORFS_TOP) route
	$(MAKE) --no-print-directory finish-top
	$(MAKE) --no-print-directory views-top

# A level's sign-off that passed is run again only when its database, its GDS or a
# committed file that the command reads is newer; signoff empties its folder
# when it starts, so a run that fails leaves no mark and runs again.
SIGNOFF_READS = $(shell find rtl macros tb tests model designs signoff flow/constraints -type f -not -path '*/__pycache__/*')
signoff_passed = signoff run $(1) -j $(SIGNOFF_CORES) --out $(2) && touch $(2)/.passed

signoff-subarray: $(SIGNOFF_OUT)/dbf_subarray/.passed

$(SIGNOFF_OUT)/dbf_subarray/.passed: $(SUBARRAY_FINAL) $(SUBARRAY_RESULTS)/6_final.gds $(SUBARRAY_RESULTS)/1_2_yosys.v $(SIGNOFF_READS)
	$(call signoff_passed,signoff/dbf_subarray.toml,$(SIGNOFF_OUT)/dbf_subarray)

signoff-top:
	signoff run signoff/dbf_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/dbf_top

# Our scripts in the flow's environment, showing only their own lines; the
# whole session is in the level's flow logs. Arguments: level, log name,
# script, settings.
OWN_LINES = ^(clock|SLVT share|hold buffers|utilization|outline|channel|flat timing)|^Error
own_script = rm -f $($(1)_LOGS)/$(2).log; \
	$(ORFS_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/signoff/$(3).tcl RUN_LOG_NAME_STEM=$(2) $(4) > /dev/null 2>&1; \
	status=$$?; grep -h -E "$(OWN_LINES)" $($(1)_LOGS)/$(2).log; [ $$status -eq 0 ]

# Timing scripts read signoff's export of each level with the parasitics that
# it extracted, one corner and mode a session. signoff names its corners SS and
# FF after the kit. Arguments: level, design, script, corner, mode, settings,
# log suffix, revision (empty for the base, _eco for the ECO revision, which
# has its own export and constraints).
SPEF_slow = SS
SPEF_fast = FF
constraints_of = $(if $(1),$(ECO_CONSTRAINTS),$(CURDIR)/flow/constraints)
timing_script = $(call own_script,$(1),$(3)_$(5)_$(4)$(7)$(8),$(3),CORNERS=$(4) SIGNOFF_CORNER=$(4) SIGNOFF_MODE=$(5) \
	SIGNOFF_ODB=$(SIGNOFF_OUT)/$(2)$(8)/layout/final.odb SIGNOFF_SPEF=$(SIGNOFF_OUT)/$(2)$(8)/parasitics/$(SPEF_$(4)).spef \
	SIGNOFF_SDC=$(call constraints_of,$(8))/$(2)_$(5).sdc $(6))
# Arguments: script, revision
every_level_corner_mode = $(foreach corner,$(SIGNOFF_CORNERS),$(foreach mode,$(SIGNOFF_MODES), \
	($(call timing_script,SUBARRAY,dbf_subarray,$(1),$(corner),$(mode),,,$(2))) || failed=1; \
	($(call timing_script,TOP,dbf_top,$(1),$(corner),$(mode),,,$(2))) || failed=1;))

check-xstate:
	bash tests/xstate/run.sh

check-clock-slew:
	@failed=0; $(call every_level_corner_mode,clock_slew) exit $$failed

check-clock-skew:
	@failed=0; $(call every_level_corner_mode,clock_skew) exit $$failed

check-slvt:
	@failed=0; \
	($(call own_script,SUBARRAY,slvt_share,slvt_share,SIGNOFF_ODB=$(SUBARRAY_FINAL))) || failed=1; \
	($(call own_script,TOP,slvt_share,slvt_share,SIGNOFF_ODB=$(TOP_FINAL))) || failed=1; \
	exit $$failed

check-hold-buffers:
	@failed=0; \
	($(call own_script,SUBARRAY,hold_area,hold_area,SIGNOFF_ODB=$(SUBARRAY_FINAL))) || failed=1; \
	($(call own_script,TOP,hold_area,hold_area,SIGNOFF_ODB=$(TOP_FINAL))) || failed=1; \
	exit $$failed

check-utilization:
	@$(call own_script,SUBARRAY,utilization,utilization,SIGNOFF_ODB=$(SUBARRAY_FINAL))

check-channels:
	@$(call own_script,TOP,channels,channels,SIGNOFF_ODB=$(TOP_FINAL))

check-ir:
	python3 flow/signoff/ir_sum.py $(SIGNOFF_OUT)/dbf_subarray/report.json $(SIGNOFF_OUT)/dbf_top/report.json

# Flat timing in sta takes the Liberty of the partition's configuration, which
# has every threshold and all the memories of both levels. The slow corner is
# judged for setup and hold, the fast one for hold. Arguments: corner, mode,
# settings, log suffix, revision.
FLAT_LIBS_slow = $(shell $(ORFS_SUBARRAY) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
FLAT_LIBS_fast = $(shell $(ORFS_SUBARRAY) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
flat_timing = mkdir -p $(SIGNOFF_OUT); \
	env SIGNOFF_CORNER=$(1) SIGNOFF_MODE=$(2) FLAT_LIBS="$(FLAT_LIBS_$(1))" \
	  TOP_NETLIST=$(SIGNOFF_OUT)/dbf_top$(5)/layout/final.v PARTITION_NETLIST=$(SIGNOFF_OUT)/dbf_subarray$(5)/layout/final.v \
	  TOP_SPEF=$(SIGNOFF_OUT)/dbf_top$(5)/parasitics/$(SPEF_$(1)).spef \
	  PARTITION_SPEF=$(SIGNOFF_OUT)/dbf_subarray$(5)/parasitics/$(SPEF_$(1)).spef \
	  SIGNOFF_SDC=$(call constraints_of,$(5))/dbf_top_$(2).sdc $(3) \
	  sta -threads $(NUM_CORES) -exit $(CURDIR)/flow/signoff/flat_timing.tcl > $(SIGNOFF_OUT)/flat_timing_$(2)_$(1)$(4)$(5).log 2>&1; \
	status=$$?; grep -h -E "$(OWN_LINES)" $(SIGNOFF_OUT)/flat_timing_$(2)_$(1)$(4)$(5).log; [ $$status -eq 0 ]

check-flat-timing:
	@failed=0; \
	$(foreach corner,$(SIGNOFF_CORNERS),$(foreach mode,$(SIGNOFF_MODES),($(call flat_timing,$(corner),$(mode))) || failed=1;)) \
	exit $$failed

# Each own check must fail on a bad input. These runs give every script an
# input that it must reject, and fail if one passes: no reset in the four-state
# run, another level's parasitics, parasitics that miss one clock pin, missing
# parasitics, a synthesized partition with too much SLVT, flow logs that count
# hold buffers the database lacks, the top's outline taken as a partition's, a
# partition taken as the top, IR drops that add up to 2.1%, a report without
# the ir check, a missing netlist, shift constraints that give the scan inputs
# no budget (so the chains' first scan inputs have no hold check), a top
# netlist with one scan chain cut in the middle, and a bump file with one feed
# point moved. A run whose other
# inputs are missing would fail for that alone and prove nothing, so it counts
# as a failure of this target.
BAD_INPUTS = $(CURDIR)/build/bad_inputs
BAD_SUBARRAY_ODB ?= $(SUBARRAY_FINAL)
BAD_TOP_ODB ?= $(TOP_FINAL)
BAD_SLVT_ODB ?= $(SUBARRAY_RESULTS)/1_synth.odb
ir_report = printf '{"name": "%s", "checks": {"ir": {"status": "pass", "items": [{"name": "drop/VDD", "status": "pass", \
	"text": "%s %% (at most 2)"}, {"name": "drop/VSS", "status": "pass", "text": "0.2 %% (at most 2)"}]}}}\n' $(1) $(2) > $(3);
# The first register clock pin in the parasitics loses its entry in its net's
# connections and becomes an inner node of the net.
cut_clock_pin = [ -f $(1) ] && awk '/^\*D_NET/ { net = $$2 } \
	!cut && /^\*I [^ ]*:CLK I / { cut = $$2; cut_net = net; next } \
	cut && net == cut_net { line = $$0 " "; while ((i = index(line, cut " ")) > 0) \
	  line = substr(line, 1, i - 1) cut_net ":99999 " substr(line, i + length(cut) + 1); $$0 = substr(line, 1, length(line) - 1) } \
	{ print }' $(1) > $(2);
expect_failure = missing=""; for file in $(3); do [ -e $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$(1): cannot run without$$missing"; failed=1; \
	elif ($(2)) > $(BAD_INPUTS)/$(1).log 2>&1; then echo "$(1): passed a bad input"; failed=1; \
	else echo "$(1): failed as it must: `grep -h -E "FAIL|Error|^ir sum:" $(BAD_INPUTS)/$(1).log | head -1`"; fi;

check-bad-inputs:
	@mkdir -p $(BAD_INPUTS)/hold_logs; failed=0; \
	printf '[INFO RSZ-0032] Inserted 10 hold buffers.\n' > $(BAD_INPUTS)/hold_logs/4_1_cts.log; \
	$(call ir_report,dbf_subarray,0.5,$(BAD_INPUTS)/subarray.json) \
	$(call ir_report,dbf_top,1.6,$(BAD_INPUTS)/top.json) \
	printf '{"name": "dbf_top", "checks": {}}\n' > $(BAD_INPUTS)/no_ir.json; \
	rm -f $(BAD_INPUTS)/cut_clock_pin.spef; \
	$(call cut_clock_pin,$(SIGNOFF_OUT)/dbf_subarray/parasitics/SS.spef,$(BAD_INPUTS)/cut_clock_pin.spef) \
	$(call expect_failure,xstate,bash tests/xstate/run.sh +reset_cycles=0) \
	$(call expect_failure,clock_slew,$(call timing_script,SUBARRAY,dbf_subarray,clock_slew,slow,func, \
	  SIGNOFF_SPEF=$(SIGNOFF_OUT)/dbf_top/parasitics/SS.spef,_bad), \
	  $(SIGNOFF_OUT)/dbf_subarray/layout/final.odb $(SIGNOFF_OUT)/dbf_top/parasitics/SS.spef) \
	$(call expect_failure,clock_pin,$(call timing_script,SUBARRAY,dbf_subarray,clock_slew,slow,func, \
	  SIGNOFF_SPEF=$(BAD_INPUTS)/cut_clock_pin.spef,_cut), \
	  $(SIGNOFF_OUT)/dbf_subarray/layout/final.odb $(BAD_INPUTS)/cut_clock_pin.spef) \
	$(call expect_failure,clock_skew,$(call timing_script,TOP,dbf_top,clock_skew,fast,func, \
	  SIGNOFF_SPEF=$(BAD_INPUTS)/missing.spef,_bad),$(SIGNOFF_OUT)/dbf_top/layout/final.odb) \
	$(call expect_failure,slvt,$(call own_script,SUBARRAY,bad_slvt,slvt_share,SIGNOFF_ODB=$(BAD_SLVT_ODB)),$(BAD_SLVT_ODB)) \
	$(call expect_failure,hold_buffers,$(call own_script,SUBARRAY,bad_hold,hold_area, \
	  SIGNOFF_ODB=$(BAD_SLVT_ODB) FLOW_LOG_DIR=$(BAD_INPUTS)/hold_logs),$(BAD_SLVT_ODB)) \
	$(call expect_failure,utilization,$(call own_script,TOP,bad_utilization,utilization,SIGNOFF_ODB=$(BAD_TOP_ODB)),$(BAD_TOP_ODB)) \
	$(call expect_failure,channels,$(call own_script,SUBARRAY,bad_channels,channels,SIGNOFF_ODB=$(BAD_SUBARRAY_ODB)),$(BAD_SUBARRAY_ODB)) \
	$(call expect_failure,ir_sum,python3 flow/signoff/ir_sum.py $(BAD_INPUTS)/subarray.json $(BAD_INPUTS)/top.json) \
	$(call expect_failure,ir_report,python3 flow/signoff/ir_sum.py $(BAD_INPUTS)/subarray.json $(BAD_INPUTS)/no_ir.json) \
	$(call expect_failure,flat_timing,$(call flat_timing,slow,func,PARTITION_NETLIST=$(BAD_INPUTS)/missing.v,_bad), \
	  $(SIGNOFF_OUT)/dbf_top/layout/final.v $(SIGNOFF_OUT)/dbf_top/parasitics/SS.spef $(SIGNOFF_OUT)/dbf_subarray/parasitics/SS.spef) \
	sed 's/ scan_in\[[0-9]*\]//g' flow/constraints/dbf_top_shift.sdc > $(BAD_INPUTS)/no_scan_in_budget.sdc; \
	$(call expect_failure,flat_timing_scan,$(call flat_timing,fast,shift,SIGNOFF_SDC=$(BAD_INPUTS)/no_scan_in_budget.sdc,_bad), \
	  $(SIGNOFF_OUT)/dbf_top/layout/final.v $(SIGNOFF_OUT)/dbf_top/parasitics/FF.spef $(SIGNOFF_OUT)/dbf_subarray/parasitics/FF.spef) \
	$(call expect_failure,scan_top,$(MAKE) --no-print-directory scan-top SCAN_BREAK=9 SCAN_WORK=$(BAD_INPUTS)/scan, \
	  $(SCAN_ODB) $(SCAN_TOP_ODB)) \
	sed '5s/, [0-9.]*\]/, 0.000]/' signoff/dbf_top_bumps.toml > $(BAD_INPUTS)/bumps.toml; \
	$(call expect_failure,bumps,$(MAKE) --no-print-directory check-bumps BUMPS_REFERENCE=$(BAD_INPUTS)/bumps.toml, \
	  $(TOP_RESULTS)/2_floorplan.odb) \
	exit $$failed

# Layout picture of the routed partition
picture-route-subarray:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(SUBARRAY_RESULTS)/6_final.odb PICTURE_WIDTH=480 PICTURE_ROUTING=1 \
	  PICTURE_PNG=$(CURDIR)/runs/pictures/dbf_subarray_route.png \
	  openroad -no_splash -gui -exit $(CURDIR)/flow/save_picture.tcl

# Layout picture of the routed top
picture-route-top:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_WIDTH=960 PICTURE_ROUTING=1 \
	  PICTURE_PNG=$(CURDIR)/runs/pictures/dbf_top_route.png \
	  openroad -no_splash -gui -exit $(CURDIR)/flow/save_picture.tcl

# Layout picture of the top's ECO revision
picture-route-eco-top:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(WORK_HOME)/results/asap7/dbf_top/eco/6_final.odb PICTURE_WIDTH=960 PICTURE_ROUTING=1 \
	  PICTURE_PNG=$(CURDIR)/runs/pictures/dbf_top_eco_route.png \
	  openroad -no_splash -gui -exit $(CURDIR)/flow/save_picture.tcl

# ECO revision
# The tapeout rules raise the hold uncertainty and tighten the max transition.
# Each level's ECO script repairs its routed base database into a flow variant
# of its own, whose final report and GDS merge are the flow's. The ECO's
# constraints are the base ones with those two figures changed.
ECO_VARIANT = eco
ECO_HOLD_UNCERTAINTY = 10
ECO_MAX_TRANSITION = 80
ECO_CONSTRAINTS = $(CURDIR)/build/eco/constraints
ECO_SDCS = $(patsubst flow/constraints/%,$(ECO_CONSTRAINTS)/%,$(wildcard flow/constraints/*.sdc))
ECO_SUBARRAY_RESULTS = $(WORK_HOME)/results/asap7/dbf_subarray/$(ECO_VARIANT)
ECO_SUBARRAY_VIEWS = $(WORK_HOME)/views/dbf_subarray_$(ECO_VARIANT)
ECO_TOP_RESULTS = $(WORK_HOME)/results/asap7/dbf_top/$(ECO_VARIANT)
# Repair aims 5% under the slew limit in the partition and 8% at the top,
# since the new nets are timed by estimate until they are routed, and the
# top's third trial read up to 6 ps more on its extraction than it aimed at.
# The hold margin covers flat timing, which reads hold inside a partition 4 to
# 6 ps worse than the partition alone, and the SRAM clock pins keep their
# 10 ps over the clock's uncertainty. Setup keeps 10 ps for the rerouting of
# the changed nets. Fill is cleared 2 um around each new or resized cell to
# make room for it. A resized cell placed alone may move 1 um along its row
# and 1 um across, which the placer rounds down to three rows (0.81 um), so it
# stays within the revision's 2 um. Detailed routing stops after its 10th
# iteration in the partition and its 25th at the top, whose third trial held
# 2 violations from its 7th to its 10th, none of which took over 3 minutes.
# What it leaves gets two rounds of cell moves and rerouting of 4 iterations
# each, in which a cell moves at most 8 sites (0.43 um).
ECO_SETTINGS = FLOW_VARIANT=$(ECO_VARIANT) ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=10 \
	ECO_MACRO_HOLD_MARGIN=$(shell echo $$(($(ECO_HOLD_UNCERTAINTY) + 10))) ECO_ROOM=2 ECO_MAX_DISPLACEMENT=10 \
	ECO_MAX_TRANSITION=$(ECO_MAX_TRANSITION) ECO_RESIZED_DISPLACEMENT="1 1" \
	ECO_CLEAR_ROUNDS=2 ECO_CLEAR_END_ITER=4 ECO_CLEAR_REACH=1
ORFS_ECO_SUBARRAY = $(ORFS_SUBARRAY) $(ECO_SETTINGS) ECO_SLEW_MARGIN=5 ECO_DRT_END_ITER=10
ORFS_ECO_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" \
	SUBARRAY_VIEWS=$(ECO_SUBARRAY_VIEWS) SUBARRAY_GDS=$(ECO_SUBARRAY_RESULTS)/6_final.gds $(ECO_SETTINGS) \
	ECO_SLEW_MARGIN=8 ECO_DRT_END_ITER=25

.PHONY: eco-constraints eco-subarray eco-views-subarray eco-top eco-views-top signoff-eco-subarray signoff-eco-top

eco-constraints: $(ECO_SDCS)

$(ECO_CONSTRAINTS)/%.sdc: flow/constraints/%.sdc
	mkdir -p $(@D)
	sed -e 's/^\(set_clock_uncertainty -hold\) [0-9.]* /\1 $(ECO_HOLD_UNCERTAINTY) /' \
	  -e 's/^\(set_max_transition\) [0-9.]* \(\[current_design\]\)$$/\1 $(ECO_MAX_TRANSITION) \2/' $< > $@.new
	@if ! grep -q '^set_clock_uncertainty -hold ' $@.new || ! grep -q '^set_max_transition [0-9.]* \[current_design\]$$' $@.new \
	  || grep '^set_clock_uncertainty -hold ' $@.new | grep -v -- '-hold $(ECO_HOLD_UNCERTAINTY) ' \
	  || grep '^set_max_transition [0-9.]* \[' $@.new | grep -v '^set_max_transition $(ECO_MAX_TRANSITION) '; then \
	  echo "$<: not every hold uncertainty and design max transition was tightened"; exit 1; fi
	mv $@.new $@

# The ECO steps, like the base's, run again only when an input is newer.
ECO_SCRIPTS = eco/common.tcl eco/repair.tcl

eco-subarray: $(ECO_SUBARRAY_RESULTS)/6_final.gds

$(ECO_SUBARRAY_RESULTS)/6_final.gds: $(SUBARRAY_RESULTS)/6_final.odb $(SUBARRAY_RESULTS)/6_final.spef $(ECO_SDCS) \
	  eco/subarray.tcl $(ECO_SCRIPTS)
	$(ORFS_ECO_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/eco/subarray.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE_ODB=$(SUBARRAY_RESULTS)/6_final.odb ECO_BASE_SPEF=$(SUBARRAY_RESULTS)/6_final.spef \
	  ECO_SDC=$(ECO_CONSTRAINTS)/dbf_subarray_func.sdc
	$(ORFS_ECO_SUBARRAY) do-6_report do-gds

# Timing views of the ECO partition for the top's ECO. Its outline and pins are
# frozen, so its abstract must equal the base's, around which the top was built.
eco-views-subarray: $(ECO_SUBARRAY_VIEWS)/dbf_subarray_fast.lib

$(ECO_SUBARRAY_VIEWS)/dbf_subarray_fast.lib: $(ECO_SUBARRAY_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory write-views-subarray VIEW_SOURCE=6_final SUBARRAY_VIEWS=$(ECO_SUBARRAY_VIEWS) \
	  FLOW_VARIANT=$(ECO_VARIANT) SDC_FILE=$(ECO_CONSTRAINTS)/dbf_subarray_func.sdc
	@cmp $(SUBARRAY_VIEWS)/dbf_subarray.lef $(ECO_SUBARRAY_VIEWS)/dbf_subarray.lef \
	  || { echo "the ECO partition's abstract differs from the base's"; exit 1; }

# The top's ECO runs on the base top with the ECO partition's views and GDS,
# since all four instances are one macro and the revision holds the ECO
# partition in each.
eco-top: $(ECO_TOP_RESULTS)/6_final.gds

$(ECO_TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(ECO_SUBARRAY_VIEWS)/dbf_subarray_fast.lib $(ECO_SDCS) \
	  eco/top.tcl $(ECO_SCRIPTS)
	$(ORFS_ECO_TOP) run RUN_SCRIPT=$(CURDIR)/eco/top.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_BASE_ODB=$(TOP_RESULTS)/6_final.odb ECO_BASE_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ECO_SDC=$(ECO_CONSTRAINTS)/dbf_top_func.sdc
	$(ORFS_ECO_TOP) do-6_report do-gds

ECO_TOP_VIEWS = $(WORK_HOME)/views/dbf_top_$(ECO_VARIANT)

eco-views-top: $(ECO_SDCS)
	$(call write_top_views,$(ORFS_ECO_TOP),$(ECO_TOP_VIEWS),$(ECO_CONSTRAINTS))

signoff-eco-subarray: $(SIGNOFF_OUT)/dbf_subarray_eco/.passed

$(SIGNOFF_OUT)/dbf_subarray_eco/.passed: $(ECO_SUBARRAY_RESULTS)/6_final.gds $(ECO_SDCS) $(SIGNOFF_READS)
	$(call signoff_passed,signoff/dbf_subarray_eco.toml,$(SIGNOFF_OUT)/dbf_subarray_eco)

signoff-eco-top: $(ECO_SDCS)
	signoff run signoff/dbf_top_eco.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/dbf_top_eco

# Own checks of the ECO databases. Hold buffers take the base's flow logs, from
# which the ECO inherits its clock tree. The timing scripts read the ECO
# revision's signoff export with its own constraints.
ECO_OWN_CHECKS = check-eco-slvt check-eco-hold-buffers check-eco-clock-slew check-eco-clock-skew check-eco-flat-timing scan-eco
.PHONY: $(ECO_OWN_CHECKS)

check-eco-slvt:
	@failed=0; \
	($(call own_script,SUBARRAY,eco_slvt_share,slvt_share,SIGNOFF_ODB=$(ECO_SUBARRAY_RESULTS)/6_final.odb)) || failed=1; \
	($(call own_script,TOP,eco_slvt_share,slvt_share,SIGNOFF_ODB=$(ECO_TOP_RESULTS)/6_final.odb)) || failed=1; \
	exit $$failed

check-eco-hold-buffers:
	@failed=0; \
	($(call own_script,SUBARRAY,eco_hold_area,hold_area,SIGNOFF_ODB=$(ECO_SUBARRAY_RESULTS)/6_final.odb FLOW_LOG_DIR=$(SUBARRAY_LOGS))) || failed=1; \
	($(call own_script,TOP,eco_hold_area,hold_area,SIGNOFF_ODB=$(ECO_TOP_RESULTS)/6_final.odb FLOW_LOG_DIR=$(TOP_LOGS))) || failed=1; \
	exit $$failed

check-eco-clock-slew: $(ECO_SDCS)
	@failed=0; $(call every_level_corner_mode,clock_slew,_eco) exit $$failed

check-eco-clock-skew: $(ECO_SDCS)
	@failed=0; $(call every_level_corner_mode,clock_skew,_eco) exit $$failed

check-eco-flat-timing: $(ECO_SDCS)
	@failed=0; \
	$(foreach corner,$(SIGNOFF_CORNERS),$(foreach mode,$(SIGNOFF_MODES),($(call flat_timing,$(corner),$(mode),,,_eco)) || failed=1;)) \
	exit $$failed

scan-eco:
	$(MAKE) --no-print-directory scan-top SCAN_ODB=$(ECO_SUBARRAY_RESULTS)/6_final.odb \
	  SCAN_TOP_ODB=$(ECO_TOP_RESULTS)/6_final.odb SCAN_WORK=$(CURDIR)/build/scan/eco
