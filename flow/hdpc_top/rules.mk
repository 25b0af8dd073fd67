# Murun-HDPC top level build

TOP_BUILD ?= build/hdpc_top
TOP_CONFIG = $(CURDIR)/flow/hdpc_top/config.mk
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/hdpc_top/base
TOP_THREADS = 8
# The top reads the views of the final partition. CI's trial of the top names the trial views instead.
SLICE_VIEWS ?= build/hdpc_slice/handoff

# The platform sets DONT_USE_CELLS itself, so the whole list goes on make's command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS runs serially (-j1) whatever -j the project's make has: its synthesis rule names 1_2_yosys.v and
# 1_2_yosys.sdc as two targets of one recipe, so under a job server it ran Yosys twice side by side in one
# results folder, and one such pair failed in CI.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

# TOP_LEG_BUDGETS=1, the default, holds the partitions' input legs to their budgets in the repair stages
# (leg_budgets.tcl); TOP_LEG_BUDGETS=0 leaves them to the views' own checks.
TOP_LEG_BUDGETS ?= 1
TOP_LEG_FILES = flow/hdpc_top/leg_budgets.tcl constraints/hdpc_slice.func.sdc constraints/hdpc_slice.shift.sdc \
	constraints/hdpc_top.shift.sdc

TOP_OPENROAD = SLICE_ABSTRACT=$(abspath $(SLICE_VIEWS)) TOP_BUILD=$(TOP_BUILD) TOP_LEG_BUDGETS=$(TOP_LEG_BUDGETS) \
	openroad -threads $(TOP_THREADS) -no_init -exit

.PHONY: hdpc_top-synth hdpc_top-floorplan hdpc_top-pdn hdpc_top-place hdpc_top-scan hdpc_top-cts hdpc_top-route \
	hdpc_top-eco hdpc_top-path-eco hdpc_top-gds hdpc_top-spef hdpc_top-early top-inputs-changed

hdpc_top-synth: $(TOP_BUILD)/1_synth.v
hdpc_top-floorplan: $(TOP_BUILD)/2_floorplan.odb
hdpc_top-pdn: $(TOP_BUILD)/3_pdn.odb
hdpc_top-place: $(TOP_BUILD)/4_place.odb
hdpc_top-scan: $(TOP_BUILD)/4_1_scan.odb
hdpc_top-cts: $(TOP_BUILD)/4_3_cts_repair.odb
hdpc_top-route: $(TOP_BUILD)/6_final.odb
hdpc_top-eco: $(TOP_BUILD)/7_eco.odb
hdpc_top-path-eco: $(TOP_BUILD)/8_eco.odb
hdpc_top-gds: $(TOP_BUILD)/8_eco.gds
hdpc_top-spef: $(TOP_BUILD)/8_eco.spef

# A stage is redone when the content of its inputs changes, not their times: each depends on a digest of its
# inputs, rewritten only when the digest differs. The partition's views count as inputs of every stage.
TOP_SPINE_RTL = $(filter-out $(SLICE_RTL),$(sort $(wildcard rtl/*.sv))) rtl/hdpc_pkg.sv rtl/hdpc_gf_mul.sv
TOP_VIEWS = $(SLICE_VIEWS)/hdpc_slice.lef
TOP_VIEW_FILES = $(addprefix $(SLICE_VIEWS)/,hdpc_slice.lef hdpc_slice_slow.lib hdpc_slice_fast.lib \
	hdpc_slice_slow.latency hdpc_slice_fast.latency)
TOP_SYNTH_INPUTS = flow/hdpc_top/config.mk flow/hdpc_top/keep_copies.tcl constraints/hdpc_top.func.sdc \
	$(sort $(wildcard rtl/*.sv)) $(TOP_VIEW_FILES)
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/1_synth.v flow/hdpc_top/floorplan.tcl flow/hdpc_top/setup.tcl
TOP_PDN_INPUTS = $(TOP_BUILD)/2_floorplan.odb flow/hdpc_top/pdn.tcl flow/hdpc_top/bumps.tcl flow/hdpc_top/setup.tcl
TOP_PLACE_INPUTS = $(TOP_BUILD)/3_pdn.odb flow/hdpc_top/place.tcl flow/hdpc_top/pins.tcl \
	flow/hdpc_top/report_timing.tcl flow/hdpc_top/partition_latency.tcl flow/hdpc_top/setup.tcl \
	constraints/hdpc_top.func.sdc $(TOP_VIEW_FILES)
TOP_SCAN_INPUTS = $(TOP_BUILD)/4_place.odb flow/hdpc_top/scan.tcl flow/hdpc_top/setup.tcl
TOP_CTS_INPUTS = $(TOP_BUILD)/4_1_scan.odb flow/hdpc_top/cts.tcl flow/hdpc_top/clock_report.tcl \
	flow/hdpc_top/setup.tcl constraints/hdpc_top.func.sdc $(TOP_VIEW_FILES)
TOP_CTS_REPAIR_INPUTS = $(TOP_BUILD)/4_2_cts.odb flow/hdpc_top/cts_repair.tcl flow/hdpc_top/clock_report.tcl \
	flow/hdpc_top/setup.tcl constraints/hdpc_top.func.sdc $(TOP_VIEW_FILES)
TOP_GRT_INPUTS = $(TOP_BUILD)/4_3_cts_repair.odb flow/hdpc_top/global_route.tcl flow/hdpc_top/clock_report.tcl \
	flow/hdpc_top/setup.tcl constraints/hdpc_top.func.sdc $(TOP_VIEW_FILES)
TOP_DRT_INPUTS = $(TOP_BUILD)/5_1_grt.odb flow/hdpc_top/detail_route.tcl flow/hdpc_top/setup.tcl $(TOP_VIEW_FILES)
TOP_SPEF_INPUTS = $(TOP_BUILD)/6_final.odb flow/hdpc_top/extract.tcl flow/hdpc_slice/via_resistance.tcl \
	flow/hdpc_top/setup.tcl
TOP_ECO_INPUTS = $(TOP_BUILD)/6_final.spef flow/hdpc_top/eco.tcl flow/hdpc_top/setup.tcl \
	constraints/hdpc_top.func.sdc $(TOP_VIEW_FILES)
TOP_ECO_SPEF_INPUTS = $(TOP_BUILD)/7_eco.odb flow/hdpc_top/extract.tcl flow/hdpc_slice/via_resistance.tcl \
	flow/hdpc_top/setup.tcl
TOP_PATH_ECO_INPUTS = $(TOP_BUILD)/7_eco.spef flow/hdpc_top/eco_paths.tcl flow/hdpc_top/setup.tcl \
	flow/hdpc_top/extract.tcl flow/hdpc_slice/via_resistance.tcl constraints/hdpc_top.func.sdc $(TOP_VIEW_FILES)
TOP_PATH_ECO_SPEF_INPUTS = $(TOP_BUILD)/8_eco.odb flow/hdpc_top/extract.tcl flow/hdpc_slice/via_resistance.tcl \
	flow/hdpc_top/setup.tcl
TOP_GDS_INPUTS = $(TOP_BUILD)/8_eco.def flow/hdpc_top/config.mk $(SLICE_BUILD)/7_eco.gds

define top_digest
$(TOP_BUILD)/inputs/$(1).md5: top-inputs-changed $(2)
	@mkdir -p $$(dir $$@)
	@(md5sum $(2); echo "$(3)") > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_digest,synth,$(TOP_SYNTH_INPUTS),$(TOP_DONT_USE) $(TOP_THREADS)))
$(eval $(call top_digest,floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top_digest,pdn,$(TOP_PDN_INPUTS)))
$(eval $(call top_digest,place,$(TOP_PLACE_INPUTS)))
$(eval $(call top_digest,scan,$(TOP_SCAN_INPUTS)))
$(eval $(call top_digest,cts,$(TOP_CTS_INPUTS)))
$(eval $(call top_digest,cts_repair,$(TOP_CTS_REPAIR_INPUTS) $(if $(filter 1,$(TOP_LEG_BUDGETS)),$(TOP_LEG_FILES)),$(if $(filter 1,$(TOP_LEG_BUDGETS)),legs 1)))
$(eval $(call top_digest,grt,$(TOP_GRT_INPUTS) $(if $(filter 1,$(TOP_LEG_BUDGETS)),$(TOP_LEG_FILES)),$(if $(filter 1,$(TOP_LEG_BUDGETS)),legs 1)))
$(eval $(call top_digest,drt,$(TOP_DRT_INPUTS)))
$(eval $(call top_digest,spef,$(TOP_SPEF_INPUTS)))
$(eval $(call top_digest,eco,$(TOP_ECO_INPUTS) $(if $(filter 1,$(TOP_LEG_BUDGETS)),$(TOP_LEG_FILES)),$(if $(filter 1,$(TOP_LEG_BUDGETS)),legs 1)))
$(eval $(call top_digest,eco_spef,$(TOP_ECO_SPEF_INPUTS)))
$(eval $(call top_digest,path_eco,$(TOP_PATH_ECO_INPUTS) $(if $(filter 1,$(TOP_LEG_BUDGETS)),$(TOP_LEG_FILES)),$(if $(filter 1,$(TOP_LEG_BUDGETS)),legs 1)))
$(eval $(call top_digest,path_eco_spef,$(TOP_PATH_ECO_SPEF_INPUTS)))
$(eval $(call top_digest,gds,$(TOP_GDS_INPUTS)))

top-inputs-changed:

# the partition's views come first
$(filter-out $(TOP_VIEWS),$(TOP_VIEW_FILES)): $(TOP_VIEWS)

# synthesis in ORFS, with the partition as a black box
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/inputs/synth.md5
	@mkdir -p $(TOP_BUILD)
	@echo "hdpc_top: synthesis in $(TOP_BUILD)/orfs"
	$(TOP_ORFS) clean_synth > /dev/null
	$(TOP_ORFS) SLICE_ABSTRACT=$(abspath $(SLICE_VIEWS)) synth > $(TOP_BUILD)/1_synth.log 2>&1 || (tail -n 40 $(TOP_BUILD)/1_synth.log; exit 1)
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_RESULTS)/1_synth.odb $(TOP_BUILD)/1_synth.odb
	$(TOP_OPENROAD) flow/hdpc_top/count_cells.tcl > $(TOP_BUILD)/1_synth_cells.rpt 2>&1 \
		|| (tail -n 30 $(TOP_BUILD)/1_synth_cells.rpt; exit 1)
	@grep -A 7 "^spine cells" $(TOP_BUILD)/1_synth_cells.rpt

# floorplan, power grid and placement, each from the database that the stage before saved
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/inputs/floorplan.md5
	@echo "hdpc_top: floorplan"
	$(TOP_OPENROAD) flow/hdpc_top/floorplan.tcl > $(TOP_BUILD)/2_floorplan.log 2>&1 \
		|| (tail -n 30 $(TOP_BUILD)/2_floorplan.log; exit 1)
	@test -f $@

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/inputs/pdn.md5
	@echo "hdpc_top: power grid"
	$(TOP_OPENROAD) flow/hdpc_top/pdn.tcl > $(TOP_BUILD)/3_pdn.log 2>&1 || (tail -n 30 $(TOP_BUILD)/3_pdn.log; exit 1)
	@test -f $@

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/inputs/place.md5
	@echo "hdpc_top: placement"
	$(TOP_OPENROAD) flow/hdpc_top/place.tcl > $(TOP_BUILD)/4_place.log 2>&1 || (tail -n 30 $(TOP_BUILD)/4_place.log; exit 1)
	@test -f $@
	@grep "^worst slack\|^tns" $(TOP_BUILD)/4_place.log

# run one openroad stage, keep its log, and show its end on failure
define top_stage
	@echo "hdpc_top: $(1)"
	$(TOP_OPENROAD) flow/hdpc_top/$(2) > $(TOP_BUILD)/$(3).log 2>&1 || (tail -n 30 $(TOP_BUILD)/$(3).log; exit 1)
	@test -f $(TOP_BUILD)/$(3).odb
endef

# scan flops and the spine's two chains, then the clock tree and timing repair at both corners
$(TOP_BUILD)/4_1_scan.odb: $(TOP_BUILD)/inputs/scan.md5
	$(call top_stage,scan chains,scan.tcl,4_1_scan)
	@grep "^swapped\|^chain\|^chains" $(TOP_BUILD)/4_1_scan.log

$(TOP_BUILD)/4_2_cts.odb: $(TOP_BUILD)/inputs/cts.md5
	$(call top_stage,clock tree,cts.tcl,4_2_cts)
	@grep -A 4 "^after the tree: clock arrivals" $(TOP_BUILD)/4_2_cts.log

$(TOP_BUILD)/4_3_cts_repair.odb: $(TOP_BUILD)/inputs/cts_repair.md5
	$(call top_stage,timing repair after the tree,cts_repair.tcl,4_3_cts_repair)
	@grep -A 8 "^after repair" $(TOP_BUILD)/4_3_cts_repair.log | head -n 9

# global route with repair, then detailed route, fill and the final files
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/inputs/grt.md5
	$(call top_stage,global route and repair,global_route.tcl,5_1_grt)
	@grep -A 8 "^after repair" $(TOP_BUILD)/5_1_grt.log | head -n 9

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/inputs/drt.md5
	@echo "hdpc_top: detailed route and fill"
	$(TOP_OPENROAD) flow/hdpc_top/detail_route.tcl > $(TOP_BUILD)/5_2_route.log 2>&1 \
		|| (tail -n 30 $(TOP_BUILD)/5_2_route.log; exit 1)
	@test -f $@
	@grep "DRT-0199\|Number of violations" $(TOP_BUILD)/5_2_route.log | tail -n 2

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb

# extracted parasitics of the routed top, for the ECO
$(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/inputs/spef.md5
	@echo "hdpc_top: extraction"
	$(TOP_OPENROAD) flow/hdpc_top/extract.tcl > $(TOP_BUILD)/6_extract.log 2>&1 || (tail -n 30 $(TOP_BUILD)/6_extract.log; exit 1)

# ECO on the routed database with its extracted parasitics: clock leaves, slew, setup and hold repair, then the
# touched nets routed again. A detailed route that stops on DRT-1231 records its pin and the stage runs again.
$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/inputs/eco.md5
	@echo "hdpc_top: ECO"
	@rm -f $(TOP_BUILD)/7_eco_reroute.txt
	@for attempt in 1 2 3 4; do \
		$(TOP_OPENROAD) flow/hdpc_top/eco.tcl > $(TOP_BUILD)/7_eco.log 2>&1 && break; \
		grep "^ECO_RETRY" $(TOP_BUILD)/7_eco.log || { tail -n 30 $(TOP_BUILD)/7_eco.log; exit 1; }; \
		if [ $$attempt = 4 ]; then exit 1; fi; \
	done
	@grep "^nets rerouted\|Number of violations" $(TOP_BUILD)/7_eco.log | tail -n 2

$(TOP_BUILD)/7_eco.def $(TOP_BUILD)/7_eco.v: $(TOP_BUILD)/7_eco.odb

# extracted parasitics after the first ECO, for the second
$(TOP_BUILD)/7_eco.spef: $(TOP_BUILD)/inputs/eco_spef.md5
	@echo "hdpc_top: extraction after the ECO"
	TOP_EXTRACT_DB=7_eco $(TOP_OPENROAD) flow/hdpc_top/extract.tcl > $(TOP_BUILD)/7_extract.log 2>&1 \
		|| (tail -n 30 $(TOP_BUILD)/7_extract.log; exit 1)

# Second ECO on the first one's extracted wires, for the paths that still miss setup (eco_paths.tcl), in passes:
# pass N writes 8_eco_N, which is extracted for the next, until a pass finds every check met on the previous
# pass's wires (PATH_ECO_CLEAN). That pass's source is the top's final database. After the last pass allowed, its
# result stands as the final one, for the sign-off to judge.
TOP_PATH_ECO_PASSES = 5

$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/inputs/path_eco.md5
	@source=7_eco; \
	for pass in $$(seq 1 $(TOP_PATH_ECO_PASSES)); do \
		echo "hdpc_top: second ECO, pass $$pass"; \
		rm -f $(TOP_BUILD)/8_eco_$${pass}_reroute.txt; \
		for attempt in 1 2 3 4; do \
			TOP_PATH_ECO_PASS=$$pass $(TOP_OPENROAD) flow/hdpc_top/eco_paths.tcl > $(TOP_BUILD)/8_eco_$$pass.log 2>&1 && break; \
			grep "^ECO_RETRY" $(TOP_BUILD)/8_eco_$$pass.log || { tail -n 30 $(TOP_BUILD)/8_eco_$$pass.log; exit 1; }; \
			if [ $$attempt = 4 ]; then exit 1; fi; \
		done; \
		if grep -q "^PATH_ECO_CLEAN" $(TOP_BUILD)/8_eco_$$pass.log; then \
			grep "^PATH_ECO_CLEAN" $(TOP_BUILD)/8_eco_$$pass.log; \
			for kind in odb def v; do cp $(TOP_BUILD)/$$source.$$kind $(TOP_BUILD)/8_eco.$$kind; done; \
			exit 0; \
		fi; \
		grep "^nets rerouted\|Number of violations" $(TOP_BUILD)/8_eco_$$pass.log | tail -n 2; \
		echo "hdpc_top: extraction after the second ECO's pass $$pass"; \
		TOP_EXTRACT_DB=8_eco_$$pass $(TOP_OPENROAD) flow/hdpc_top/extract.tcl > $(TOP_BUILD)/8_$${pass}_extract.log 2>&1 \
			|| { tail -n 30 $(TOP_BUILD)/8_$${pass}_extract.log; exit 1; }; \
		source=8_eco_$$pass; \
	done; \
	echo "hdpc_top: the second ECO still repairs after $(TOP_PATH_ECO_PASSES) passes; $$source stands as 8_eco"; \
	for kind in odb def v; do cp $(TOP_BUILD)/$$source.$$kind $(TOP_BUILD)/8_eco.$$kind; done

$(TOP_BUILD)/8_eco.def $(TOP_BUILD)/8_eco.v: $(TOP_BUILD)/8_eco.odb

# extracted parasitics of the final top, for flat timing
$(TOP_BUILD)/8_eco.spef: $(TOP_BUILD)/inputs/path_eco_spef.md5
	@echo "hdpc_top: extraction after the second ECO"
	TOP_EXTRACT_DB=8_eco $(TOP_OPENROAD) flow/hdpc_top/extract.tcl > $(TOP_BUILD)/8_extract.log 2>&1 \
		|| (tail -n 30 $(TOP_BUILD)/8_extract.log; exit 1)

# GDS by the flow's own KLayout merge, from the final DEF (the second ECO's), with the partition's own GDS for its eight copies.
# The SRAMs inside the partition have no layout and stay empty.
$(TOP_BUILD)/8_eco.gds: $(TOP_BUILD)/inputs/gds.md5
	@echo "hdpc_top: GDS"
	@mkdir -p $(TOP_ORFS_RESULTS) $(TOP_BUILD)/orfs/logs/asap7/hdpc_top/base
	cp $(TOP_BUILD)/8_eco.def $(TOP_ORFS_RESULTS)/6_final.def
	$(TOP_ORFS) SLICE_ABSTRACT=$(abspath $(SLICE_VIEWS)) GDS_ALLOW_EMPTY="fake.*" ADDITIONAL_GDS=$(CURDIR)/$(SLICE_BUILD)/7_eco.gds do-gds \
		> $(TOP_BUILD)/6_gds.log 2>&1 || (tail -n 30 $(TOP_BUILD)/6_gds.log; exit 1)
	cp $(TOP_ORFS_RESULTS)/6_final.gds $@

# constraints of both modes on the synthesised netlist, as CI runs it
hdpc_top-early: $(TOP_BUILD)/1_synth.v
	signoff run signoff/hdpc_top.toml -D slice=$(SLICE_VIEWS) -D slice_typical=$(SLICE_VIEWS)/hdpc_slice_typical.lib --early $(TOP_BUILD)/1_synth.v --out build/signoff/early_top
