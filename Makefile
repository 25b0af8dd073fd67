# Murun-HDPC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test model-test signoff-function signoff-early floorplan-check picture picture-top clean signoff signoff-slice \
	signoff-top

all: test

include flow/hdpc_slice/rules.mk
include flow/hdpc_top/rules.mk
include tb/rules.mk
include scripts/scan_shift.mk
include scripts/flat_timing.mk
include scripts/handoff.mk
include scripts/cell_count.mk
include scripts/pictures.mk

# the test command of the README, which CI runs
test: model-test sim sim40 powerup reset-windows reset-four-state signoff-function hdpc_slice-ci floorplan-check signoff-early
	@echo "make test: all checks passed"

# check the reference model and that the committed cases are its output
model-test:
	$(PYTHON) model/test_model.py

# bench, design, mutants and coverage at both levels
signoff-function:
	signoff run signoff/hdpc_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/ci_top
	signoff run signoff/hdpc_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/ci_slice

# floorplan, scan and budget targets on the placed partition
floorplan-check: build/hdpc_slice/3_place_report.log
	CHECK_DB=build/hdpc_slice/3_3_place.odb CHECK_SDC=constraints/hdpc_slice.func.sdc CHECK_FLOW=flow/hdpc_slice \
		CHECK_SPEC=doc/specification.rst openroad -no_init -exit scripts/check_floorplan.tcl \
		> build/hdpc_slice/check_floorplan.log 2>&1; status=$$?; \
		grep -E "^  (pass|FAIL)|FLOORPLAN" build/hdpc_slice/check_floorplan.log; exit $$status

# Check the constraints and taps of each level before routing. The top's trial reads the partition's trial views
# in a build folder of its own, so that CI needs no routed partition.
signoff-early: build/hdpc_slice/3_3_place.odb
	signoff run signoff/hdpc_slice.toml --early build/hdpc_slice/3_3_place.odb --out build/signoff/early_slice
	$(MAKE) --no-print-directory hdpc_top-early SLICE_VIEWS=build/hdpc_slice/abstract TOP_BUILD=build/hdpc_top_trial

# Rebuild both levels to GDS, then run the whole sign-off of each and the project's own checks. It takes hours; run
# it with -k to see every miss. 'make -k -j2 signoff FLAT_JOBS=2' overlaps the partition's sign-off and scan shift
# with the top's flow, and holds at most about 35 GB at once (a top sign-off beside two flat runs or the top's scan).
signoff: signoff-slice signoff-top scan-shift flat-timing budget-legs reset-four-state floorplan-check

signoff-slice: hdpc_slice-handoff
	signoff run signoff/hdpc_slice.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/hdpc_slice

signoff-top: hdpc_top-gds hdpc_top-spef signoff-slice
	signoff run signoff/hdpc_top.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/hdpc_top

# layout picture of the placed partition for the README
picture: build/hdpc_slice/3_3_place.odb
	mkdir -p build/picture
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef" \
		PICTURE_DB=$< PICTURE_DEF=build/picture/hdpc_slice.def openroad -no_init -exit scripts/write_def.tcl > build/picture/def.log
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/picture/hdpc_slice.def doc/images/hdpc_slice_placed.png \
		$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
		asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeregfile_128x64.lef)

# layout picture of the routed top for the README
picture-top: build/hdpc_top/8_eco.def
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $< doc/images/hdpc_top_routed.png \
		$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
		asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeregfile_128x64.lef) \
		$(CURDIR)/build/hdpc_slice/handoff/hdpc_slice.lef

clean:
	rm -rf build/*
