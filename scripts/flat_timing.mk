# Flat timing of the top and its partitions

FLAT_BUILD = build/flat_timing
FLAT_TOP_NETLIST ?= build/hdpc_top/8_eco.v
FLAT_SLICE_NETLIST ?= build/hdpc_slice/7_eco.v
FLAT_TOP_SPEF ?= build/hdpc_top/8_eco.spef
FLAT_SLICE_SPEF ?= build/hdpc_slice/7_eco.spef
FLAT_STA ?= /usr/local/bin/sta
FLAT_RUNS = func_ss func_ff shift_ss shift_ff

# Each run holds the whole design with its parasitics, about 8 GB; lower FLAT_JOBS when the machine is busy.
FLAT_JOBS ?= 4

.PHONY: flat-timing flat-summary budget-legs $(addprefix flat-run-,$(FLAT_RUNS))

# both modes at both corners, one corner and one mode to an sta process
flat-timing: $(FLAT_TOP_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).status $(FLAT_BUILD)/$(run).tsv $(FLAT_BUILD)/$(run).annotation.tsv)
	@echo "flat timing: $(FLAT_TOP_NETLIST) with $(FLAT_SLICE_NETLIST) in u_slice_0 to u_slice_7, $(FLAT_JOBS) runs at a time"
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAT_JOBS) $(addprefix flat-run-,$(FLAT_RUNS))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-summary

# Merge the four runs' tables and give the verdict. On a busy machine the runs can also be started one at a time
# (make flat-run-func_ss and so on) and merged with this target.
flat-summary:
	@printf 'mode\tcorner\tcheck\tscope\tworst\tcoef\tcand\tcmd\tmul\tld\tul\n' > $(FLAT_BUILD)/flat_timing.tsv
	@printf 'mode\tcorner\tloaded_unannotated\tdangling_unannotated\treported_unannotated\tpartially_unannotated\n' \
		> $(FLAT_BUILD)/flat_annotation.tsv
	@for run in $(FLAT_RUNS); do \
		if [ -f $(FLAT_BUILD)/$$run.tsv ]; then cat $(FLAT_BUILD)/$$run.tsv >> $(FLAT_BUILD)/flat_timing.tsv; fi; \
		if [ -f $(FLAT_BUILD)/$$run.annotation.tsv ]; then \
			cat $(FLAT_BUILD)/$$run.annotation.tsv >> $(FLAT_BUILD)/flat_annotation.tsv; fi; \
	done
	@echo "worst slack in ps, setup at SS, hold at SS and FF ($(FLAT_BUILD)/flat_timing.tsv):"
	@column -t -s "$$(printf '\t')" $(FLAT_BUILD)/flat_timing.tsv
	@echo "drivers without parasitics ($(FLAT_BUILD)/flat_annotation.tsv):"
	@column -t -s "$$(printf '\t')" $(FLAT_BUILD)/flat_annotation.tsv
	@failed=0; \
	for run in $(FLAT_RUNS); do \
		status=$(FLAT_BUILD)/$$run.status; \
		if [ ! -s $$status ]; then \
			echo "  $$run: no result, see $(FLAT_BUILD)/$$run.log"; failed=1; \
		elif [ "$$(cat $$status)" != pass ]; then \
			sed "s/^/  $$run: /" $$status; failed=1; \
		fi; \
	done; \
	if [ $$failed = 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; exit 1; fi

$(addprefix flat-run-,$(FLAT_RUNS)): flat-run-%:
	@mkdir -p $(FLAT_BUILD)
	@echo "flat timing: $* started, log $(FLAT_BUILD)/$*.log"
	@start=$$(date +%s); \
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_BUILD=$(FLAT_BUILD) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
		$(FLAT_STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1; \
	status=$$?; \
	echo "flat timing: $* finished in $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# Compare the worst setup leg of each port group and instance, at SS in both modes, with the partition's maxima in
# its constraint set of that mode (Specification, Port budgets). It reads the flat runs' legs tables, and fails on a
# leg over its maximum or on a table or budget that it cannot read. Within 'make signoff' it waits for flat timing.
budget-legs: $(if $(filter signoff,$(MAKECMDGOALS)),flat-timing)
	@$(PYTHON) scripts/budget_table.py --budgets constraints $(FLAT_BUILD)/func_ss.legs.tsv $(FLAT_BUILD)/shift_ss.legs.tsv \
		> $(FLAT_BUILD)/budget_legs.txt 2>&1; status=$$?; \
	sed -n '/^budget legs:/,$$p;/^budget_table:/p' $(FLAT_BUILD)/budget_legs.txt; \
	if [ $$status = 0 ]; then echo "BUDGET LEGS PASS"; else echo "BUDGET LEGS FAIL (table in $(FLAT_BUILD)/budget_legs.txt)"; fi; \
	exit $$status
