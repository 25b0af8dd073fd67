# Murun-HDPC partition build

SLICE_BUILD = build/hdpc_slice
SLICE_FLOW = flow/hdpc_slice
SLICE_CONFIG = $(CURDIR)/$(SLICE_FLOW)/config.mk
SLICE_ORFS_RESULTS = $(SLICE_BUILD)/orfs/results/asap7/hdpc_slice/base
SLICE_THREADS = 8

# The platform sets DONT_USE_CELLS itself, so the whole list goes on make's command line. DFFHQx4 has no scan
# twin. ABC takes SLVT for every gate whose LVT twin is no smaller (54% of the cells at the first synthesis),
# so synthesis maps to LVT and RVT only and the later repairs bring SLVT in where paths need it.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

# ORFS runs serially (-j1) whatever -j the project's make has: its synthesis rule names 1_2_yosys.v and
# 1_2_yosys.sdc as two targets of one recipe, so under a job server it ran Yosys twice side by side in one
# results folder, and one such pair failed in CI.
SLICE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(SLICE_BUILD)/orfs NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS="$(SLICE_DONT_USE)"

SLICE_OPENROAD = SLICE_BUILD=$(SLICE_BUILD) FLOW_HOME=$(FLOW_HOME) openroad -threads $(SLICE_THREADS) -no_init -exit

.PHONY: hdpc_slice-synth hdpc_slice-floorplan hdpc_slice-place hdpc_slice-cts hdpc_slice-abstract hdpc_slice-route \
	hdpc_slice-eco hdpc_slice-gds hdpc_slice-handoff hdpc_slice-ci slice-inputs-changed

hdpc_slice-synth: $(SLICE_BUILD)/1_synth.v
hdpc_slice-floorplan: $(SLICE_BUILD)/2_3_scan.odb
hdpc_slice-place: $(SLICE_BUILD)/3_place_report.log
hdpc_slice-cts: $(SLICE_BUILD)/4_2_cts_repair.odb
hdpc_slice-abstract: $(SLICE_BUILD)/abstract/hdpc_slice.lef
hdpc_slice-route: $(SLICE_BUILD)/6_final.odb
hdpc_slice-eco: $(SLICE_BUILD)/7_eco.odb
hdpc_slice-gds: $(SLICE_BUILD)/7_eco.gds

# A stage is redone when the content of its inputs changes, not their times. Each stage depends on a digest
# of its inputs, which is rewritten only when the digest differs.
SLICE_SETUP = $(SLICE_FLOW)/setup.tcl
SLICE_RTL = $(sort $(wildcard rtl/hdpc_pkg.sv rtl/hdpc_slice*.sv rtl/hdpc_gf_mul.sv rtl/hdpc_clock_gate.sv \
	rtl/hdpc_sym_ram.sv rtl/hdpc_coef_ram.sv))
SLICE_SYNTH_INPUTS = $(SLICE_FLOW)/config.mk $(SLICE_RTL)
SLICE_FLOORPLAN_INPUTS = $(SLICE_BUILD)/1_synth.v $(SLICE_FLOW)/floorplan.tcl $(SLICE_SETUP)
SLICE_PDN_INPUTS = $(SLICE_BUILD)/2_1_floorplan.odb $(SLICE_FLOW)/pdn.tcl $(SLICE_SETUP)
SLICE_SCAN_INPUTS = $(SLICE_BUILD)/2_2_pdn.odb $(SLICE_FLOW)/scan_swap.tcl $(SLICE_SETUP)
SLICE_GLOBAL_INPUTS = $(SLICE_BUILD)/2_3_scan.odb $(SLICE_FLOW)/place.tcl $(SLICE_SETUP) \
	constraints/hdpc_slice.func.sdc
SLICE_STITCH_INPUTS = $(SLICE_BUILD)/3_1_place_gp.odb $(SLICE_FLOW)/scan_stitch.tcl $(SLICE_SETUP)
SLICE_DETAIL_INPUTS = $(SLICE_BUILD)/3_2_scan_stitch.odb $(SLICE_FLOW)/place_detail.tcl $(SLICE_SETUP) \
	constraints/hdpc_slice.func.sdc
SLICE_REPORT_INPUTS = $(SLICE_BUILD)/3_3_place.odb $(SLICE_FLOW)/report_place.tcl $(SLICE_SETUP) \
	constraints/hdpc_slice.func.sdc
SLICE_CTS_INPUTS = $(SLICE_BUILD)/3_3_place.odb $(SLICE_FLOW)/cts.tcl $(SLICE_SETUP) \
	constraints/hdpc_slice.func.sdc
SLICE_CTS_REPAIR_INPUTS = $(SLICE_BUILD)/4_1_cts.odb $(SLICE_FLOW)/cts_repair.tcl $(SLICE_SETUP) \
	constraints/hdpc_slice.func.sdc
SLICE_GRT_INPUTS = $(SLICE_BUILD)/4_2_cts_repair.odb $(SLICE_FLOW)/global_route.tcl $(SLICE_SETUP) \
	constraints/hdpc_slice.func.sdc
SLICE_DRT_INPUTS = $(SLICE_BUILD)/5_1_grt.odb $(SLICE_FLOW)/detail_route.tcl $(SLICE_SETUP)
SLICE_HANDOFF_INPUTS = $(SLICE_BUILD)/6_final.odb $(SLICE_FLOW)/handoff.tcl $(SLICE_FLOW)/via_resistance.tcl $(SLICE_SETUP)
SLICE_ECO_INPUTS = $(SLICE_BUILD)/6_final.spef $(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/handoff.tcl \
	$(SLICE_FLOW)/via_resistance.tcl $(SLICE_SETUP) constraints/hdpc_slice.func.sdc
SLICE_ECO_HANDOFF_INPUTS = $(SLICE_BUILD)/7_eco.odb $(SLICE_FLOW)/handoff.tcl $(SLICE_FLOW)/via_resistance.tcl $(SLICE_SETUP)
SLICE_GDS_INPUTS = $(SLICE_BUILD)/7_eco.odb $(SLICE_FLOW)/config.mk
SLICE_HANDOFF_VIEW_INPUTS = $(SLICE_BUILD)/7_eco.spef $(SLICE_FLOW)/abstract.tcl $(SLICE_SETUP) \
	constraints/hdpc_slice.func.sdc
SLICE_ABSTRACT_INPUTS = $(SLICE_BUILD)/4_2_cts_repair.odb $(SLICE_FLOW)/abstract.tcl $(SLICE_SETUP) \
	constraints/hdpc_slice.func.sdc

define slice_digest
$(SLICE_BUILD)/inputs/$(1).md5: slice-inputs-changed $(2)
	@mkdir -p $$(dir $$@)
	@(md5sum $(2); echo "$(3)") > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the make-line settings of synthesis count as its inputs too
$(eval $(call slice_digest,synth,$(SLICE_SYNTH_INPUTS),$(SLICE_DONT_USE) $(SLICE_THREADS)))
$(eval $(call slice_digest,floorplan,$(SLICE_FLOORPLAN_INPUTS)))
$(eval $(call slice_digest,pdn,$(SLICE_PDN_INPUTS)))
$(eval $(call slice_digest,scan,$(SLICE_SCAN_INPUTS)))
$(eval $(call slice_digest,global,$(SLICE_GLOBAL_INPUTS)))
$(eval $(call slice_digest,stitch,$(SLICE_STITCH_INPUTS)))
$(eval $(call slice_digest,detail,$(SLICE_DETAIL_INPUTS)))
$(eval $(call slice_digest,report,$(SLICE_REPORT_INPUTS)))
$(eval $(call slice_digest,cts,$(SLICE_CTS_INPUTS)))
$(eval $(call slice_digest,cts_repair,$(SLICE_CTS_REPAIR_INPUTS)))
$(eval $(call slice_digest,abstract,$(SLICE_ABSTRACT_INPUTS)))
$(eval $(call slice_digest,handoff_views,$(SLICE_HANDOFF_VIEW_INPUTS)))
$(eval $(call slice_digest,grt,$(SLICE_GRT_INPUTS)))
$(eval $(call slice_digest,drt,$(SLICE_DRT_INPUTS)))
$(eval $(call slice_digest,gds,$(SLICE_GDS_INPUTS)))
$(eval $(call slice_digest,handoff,$(SLICE_HANDOFF_INPUTS)))
$(eval $(call slice_digest,eco,$(SLICE_ECO_INPUTS)))
$(eval $(call slice_digest,eco_handoff,$(SLICE_ECO_HANDOFF_INPUTS)))

slice-inputs-changed:

# run one openroad stage, with any settings in the fourth argument, keep its log, and show its end on failure
define slice_stage
	@echo "hdpc_slice: $(1)"
	$(4) $(SLICE_OPENROAD) $(SLICE_FLOW)/$(2) > $(SLICE_BUILD)/$(3).log 2>&1 || (tail -n 30 $(SLICE_BUILD)/$(3).log; exit 1)
endef

# synthesis in ORFS at the slow corner, then the cell count
$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/inputs/synth.md5
	@mkdir -p $(SLICE_BUILD)
	@echo "hdpc_slice: synthesis in $(SLICE_BUILD)/orfs"
	$(SLICE_ORFS) clean_synth > /dev/null
	$(SLICE_ORFS) synth > $(SLICE_BUILD)/1_synth.log 2>&1 || (tail -n 40 $(SLICE_BUILD)/1_synth.log; exit 1)
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	$(SLICE_OPENROAD) $(SLICE_FLOW)/count_cells.tcl > $(SLICE_BUILD)/1_synth_cells.log 2>&1 \
		|| (tail -n 30 $(SLICE_BUILD)/1_synth_cells.log; exit 1)
	@grep -A 11 "^hdpc_slice synthesised" $(SLICE_BUILD)/1_synth_cells.log

# floorplan with macros, taps and pins, then the power grid and the scan flops
$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_BUILD)/inputs/floorplan.md5
	$(call slice_stage,floorplan,floorplan.tcl,2_1_floorplan)
	@grep "^core\|^outline" $(SLICE_BUILD)/2_1_floorplan.log

$(SLICE_BUILD)/2_2_pdn.odb: $(SLICE_BUILD)/inputs/pdn.md5
	$(call slice_stage,power grid,pdn.tcl,2_2_pdn)

$(SLICE_BUILD)/2_3_scan.odb: $(SLICE_BUILD)/inputs/scan.md5
	$(call slice_stage,scan flops,scan_swap.tcl,2_3_scan)
	@grep "^swapped" $(SLICE_BUILD)/2_3_scan.log

# timing-driven global placement, scan chains by location, then repair and detailed placement
$(SLICE_BUILD)/3_1_place_gp.odb: $(SLICE_BUILD)/inputs/global.md5
	$(call slice_stage,global placement,place.tcl,3_1_place_gp)

$(SLICE_BUILD)/3_2_scan_stitch.odb: $(SLICE_BUILD)/inputs/stitch.md5
	$(call slice_stage,scan chains,scan_stitch.tcl,3_2_scan_stitch)
	@grep "chain [0-7]:" $(SLICE_BUILD)/3_2_scan_stitch.log

$(SLICE_BUILD)/3_3_place.odb: $(SLICE_BUILD)/inputs/detail.md5
	$(call slice_stage,repair and detailed placement,place_detail.tcl,3_3_place)

$(SLICE_BUILD)/3_place_report.log: $(SLICE_BUILD)/inputs/report.md5
	$(call slice_stage,placement report,report_place.tcl,3_place_report)
	@grep "^utilisation\|^worst slack\|^tns\|^failing\|^  SL" $@

# clock tree with its gated branches balanced, then timing repair at both corners
$(SLICE_BUILD)/4_1_cts.odb: $(SLICE_BUILD)/inputs/cts.md5
	$(call slice_stage,clock tree,cts.tcl,4_1_cts)
	@grep "^mean clock arrival\|^clock delay buffers" $(SLICE_BUILD)/4_1_cts.log

$(SLICE_BUILD)/4_2_cts_repair.odb: $(SLICE_BUILD)/inputs/cts_repair.md5
	$(call slice_stage,timing repair after the tree,cts_repair.tcl,4_2_cts_repair)
	@grep -A 6 "^after repair" $(SLICE_BUILD)/4_2_cts_repair.log | head -n 7

# Trial views from the repaired tree, for the top's trial and CI, and hand-off views from the routed partition,
# each corner in a session of its own
$(SLICE_BUILD)/abstract/hdpc_slice.lef: $(SLICE_BUILD)/inputs/abstract.md5
	$(call slice_stage,trial abstract and slow view,abstract.tcl,5_abstract_slow,SLICE_VIEW_SOURCE=trial SLICE_ABSTRACT_CORNER=slow)
	$(call slice_stage,trial fast view,abstract.tcl,5_abstract_fast,SLICE_VIEW_SOURCE=trial SLICE_ABSTRACT_CORNER=fast)
	$(call slice_stage,trial typical view,abstract.tcl,5_abstract_typical,SLICE_VIEW_SOURCE=trial SLICE_ABSTRACT_CORNER=typical)

$(SLICE_BUILD)/handoff/hdpc_slice.lef: $(SLICE_BUILD)/inputs/handoff_views.md5
	$(call slice_stage,hand-off abstract and slow view,abstract.tcl,6_views_slow,SLICE_VIEW_SOURCE=routed SLICE_ABSTRACT_CORNER=slow)
	$(call slice_stage,hand-off fast view,abstract.tcl,6_views_fast,SLICE_VIEW_SOURCE=routed SLICE_ABSTRACT_CORNER=fast)
	$(call slice_stage,hand-off typical view,abstract.tcl,6_views_typical,SLICE_VIEW_SOURCE=routed SLICE_ABSTRACT_CORNER=typical)

# global route with repair, then detailed route and fill on M2 to M6
$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/inputs/grt.md5
	$(call slice_stage,global route and repair,global_route.tcl,5_1_grt)
	@grep -A 6 "^after repair" $(SLICE_BUILD)/5_1_grt.log | head -n 7

$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/inputs/drt.md5
	$(call slice_stage,detailed route and fill,detail_route.tcl,5_2_route)
	@grep "DRT-0199\|Number of violations" $(SLICE_BUILD)/5_2_route.log | tail -n 2

# ECO on the routed database with its extracted parasitics, in two passes: slew, setup and hold repair with the
# touched nets routed again (7_eco_1), its extraction, then sizing and hold repair on those extracted wires. The
# second pass's database is the partition's final one.
define slice_eco_pass
	@rm -f $(SLICE_BUILD)/$(2)_reroute.txt
	@for attempt in 1 2 3 4; do \
		SLICE_ECO_PASS=$(1) $(SLICE_OPENROAD) $(SLICE_FLOW)/eco.tcl > $(SLICE_BUILD)/$(2).log 2>&1 && break; \
		grep "^ECO_RETRY" $(SLICE_BUILD)/$(2).log || { tail -n 30 $(SLICE_BUILD)/$(2).log; exit 1; }; \
		if [ $$$$attempt = 4 ]; then exit 1; fi; \
	done
	@grep "^nets rerouted\|Number of violations" $(SLICE_BUILD)/$(2).log | tail -n 2
endef

$(SLICE_BUILD)/7_eco.odb: $(SLICE_BUILD)/inputs/eco.md5
	@echo "hdpc_slice: ECO, first pass"
	$(call slice_eco_pass,1,7_eco_1)
	$(call slice_stage,extraction after the first ECO pass,handoff.tcl,7_eco_1_handoff,SLICE_EXTRACT_DB=7_eco_1)
	@echo "hdpc_slice: ECO, second pass"
	$(call slice_eco_pass,2,7_eco)
	@grep -A 2 "^after the repairs" $(SLICE_BUILD)/7_eco.log

$(SLICE_BUILD)/7_eco.def $(SLICE_BUILD)/7_eco.v: $(SLICE_BUILD)/7_eco.odb

# GDS by the flow's own KLayout merge, from the final DEF; the SRAMs have no layout and stay empty
$(SLICE_BUILD)/7_eco.gds: $(SLICE_BUILD)/inputs/gds.md5
	@echo "hdpc_slice: GDS"
	@mkdir -p $(SLICE_ORFS_RESULTS)
	cp $(SLICE_BUILD)/7_eco.def $(SLICE_ORFS_RESULTS)/6_final.def
	$(SLICE_ORFS) GDS_ALLOW_EMPTY="fake.*" do-gds > $(SLICE_BUILD)/6_gds.log 2>&1 || (tail -n 30 $(SLICE_BUILD)/6_gds.log; exit 1)
	cp $(SLICE_ORFS_RESULTS)/6_final.gds $@

# extracted parasitics of the routed partition for the ECO, and of the final one for its views and flat timing
$(SLICE_BUILD)/6_final.spef: $(SLICE_BUILD)/inputs/handoff.md5
	$(call slice_stage,extraction,handoff.tcl,6_handoff,SLICE_EXTRACT_DB=6_final)

$(SLICE_BUILD)/7_eco.spef: $(SLICE_BUILD)/inputs/eco_handoff.md5
	$(call slice_stage,extraction after the ECO,handoff.tcl,7_handoff,SLICE_EXTRACT_DB=7_eco)

# every file the top needs from the partition
hdpc_slice-handoff: $(SLICE_BUILD)/7_eco.gds $(SLICE_BUILD)/handoff/hdpc_slice.lef $(SLICE_BUILD)/7_eco.spef

# CI: through global placement and the scan chains, then the constraints, macros and supplies in each mode
hdpc_slice-ci: $(SLICE_BUILD)/3_2_scan_stitch.odb
	@for mode in func shift; do \
		echo "hdpc_slice: checks in $$mode mode"; \
		SLICE_MODE=$$mode SLICE_CHECK_DB=3_2_scan_stitch.odb $(SLICE_OPENROAD) $(SLICE_FLOW)/check.tcl \
			> $(SLICE_BUILD)/ci_check_$$mode.log 2>&1; \
		status=$$?; \
		grep "^CHECK" $(SLICE_BUILD)/ci_check_$$mode.log | head -n 40; \
		if [ $$status -ne 0 ]; then exit 1; fi; \
	done
