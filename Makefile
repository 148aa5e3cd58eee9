# Mistley-DBF implementation flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
WORK_HOME ?= $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS with "=", so ours goes on the command line.
# DFFHQx4 has no scan twin, and the xp cells crowd the pins.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

SUBARRAY_VERILOG_FILES ?= $(filter-out $(CURDIR)/rtl/dbf_top.sv $(CURDIR)/rtl/top_%,$(wildcard $(CURDIR)/rtl/*.sv))
TOP_VERILOG_FILES ?= $(wildcard $(CURDIR)/rtl/*.sv)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_SUBARRAY = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/subarray/config.mk \
	SUBARRAY_VERILOG_FILES="$(SUBARRAY_VERILOG_FILES)"
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" SUBARRAY_VIEWS=$(SUBARRAY_VIEWS)

SUBARRAY_RESULTS = $(WORK_HOME)/results/asap7/dbf_subarray/base
SUBARRAY_VIEWS ?= $(WORK_HOME)/views/dbf_subarray
TOP_RESULTS = $(WORK_HOME)/results/asap7/dbf_top/base

.PHONY: synth-subarray floorplan-subarray place-subarray views-subarray clean-subarray
.PHONY: cts-subarray grt-subarray route-subarray finish-subarray routed-views-subarray write-views-subarray scan-subarray picture-route-subarray
.PHONY: netlist-top synth-top floorplan-top place-top clean-top
.PHONY: size-subarray ci-place check-floorplan check-floorplan-top report-subarray report-top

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

# One session for each corner of the views
# Placed views let the top start early; routed views come from the extracted
# parasitics of the final database.
views-subarray: place-subarray
	$(MAKE) write-views-subarray VIEW_SOURCE=3_place

routed-views-subarray:
	$(MAKE) write-views-subarray VIEW_SOURCE=6_final

write-views-subarray:
	for corner in slow typical fast; do \
	  $(ORFS_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) VIEWS_DIR=$(SUBARRAY_VIEWS) || exit 1; \
	done

# Scan shift simulation of the stitched netlist
SCAN_ODB ?= $(SUBARRAY_RESULTS)/6_final.odb

scan-subarray:
	NUM_CORES=$(NUM_CORES) bash tests/scan/run.sh $(SCAN_ODB)

ci-place: place-subarray
	$(ORFS_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	$(ORFS_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

report-subarray:
	$(ORFS_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place CORNERS=slow

check-floorplan:
	$(ORFS_SUBARRAY) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

clean-subarray:
	$(ORFS_SUBARRAY) clean_all

# Top
# Its netlist needs only the partition's RTL; the rest of the flow needs the
# partition's views.
netlist-top:
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v

synth-top: views-subarray
	$(ORFS_TOP) synth

floorplan-top:
	$(ORFS_TOP) floorplan

place-top:
	$(ORFS_TOP) place

check-floorplan-top:
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

report-top:
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place CORNERS=slow

clean-top:
	$(ORFS_TOP) clean_all

# Checks of the landing: model, unit benches, RTL sign-off items, the partition
# through global placement, the early constraint checks and the floorplan check
SIGNOFF_CORES ?= 8

.PHONY: ci ci-model ci-units ci-rtl ci-early signoff-rtl

ci: ci-model ci-units ci-rtl ci-place ci-early

ci-model:
	python3 model/xform.py
	python3 model/dbf_model.py
	python3 model/schedule.py
	@# the schedule check must fail when the constraint reads move into the accumulate reads
	! python3 model/schedule.py --shift "constraint read" -2 > /dev/null

ci-units:
	bash tests/xform/run.sh
	bash tests/control/run.sh

ci-rtl:
	signoff run signoff/dbf_subarray.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci-subarray
	signoff run signoff/dbf_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-top

ci-early: ci-place netlist-top
	signoff run signoff/dbf_subarray.toml --early $(SUBARRAY_RESULTS)/3_place.odb --out build/signoff/ci-early-subarray
	signoff run signoff/dbf_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci-early-top

# Placement picture of the partition for runs/pictures
picture-subarray:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(SUBARRAY_RESULTS)/3_place.odb PICTURE_WIDTH=480 \
	  PICTURE_PNG=$(CURDIR)/runs/pictures/dbf_subarray_place.png \
	  openroad -no_splash -gui -exit $(CURDIR)/flow/save_picture.tcl

# Layout picture of the routed partition
picture-route-subarray:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(SUBARRAY_RESULTS)/6_final.odb PICTURE_WIDTH=480 PICTURE_ROUTING=1 \
	  PICTURE_PNG=$(CURDIR)/runs/pictures/dbf_subarray_route.png \
	  openroad -no_splash -gui -exit $(CURDIR)/flow/save_picture.tcl
