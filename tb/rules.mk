# Testbench build and runs

VERILATOR ?= verilator

TB_PERIOD_NS ?= 1.0
TB_RTL = rtl/hdpc_pkg.sv $(filter-out rtl/hdpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODELS = $(sort $(wildcard models/*.sv)) $(sort $(wildcard tb/cells/*.sv))
TB_BENCH = tb/hdpc_tb_pkg.sv tb/hdpc_tb.sv
TB_FLAGS = --binary --timing -j 4 -Wno-fatal --top-module hdpc_tb --timescale 1ns/1ps \
	--x-assign unique --x-initial unique

# Runs are named as the sign-off names them: plusargs without the plus, joined by commas.
TB_RUNS ?= test=workload test=cases test=small,seed=1 test=small,seed=2 test=stalls test=regport test=resets \
	test=review test=regreset test=powerup
TB40_RUNS ?= test=workload test=cases

# Start every run from random register contents, with a fixed seed so that runs repeat.
TB_RUN_FLAGS ?= +verilator+rand+reset+2 +verilator+seed+11

build/tb/Vhdpc_tb: $(TB_RTL) $(TB_MODELS) $(TB_BENCH) tb/rules.mk
	@mkdir -p build/tb
	@echo "building the testbench in build/tb"
	$(VERILATOR) $(TB_FLAGS) --Mdir build/tb -o Vhdpc_tb $(TB_RTL) $(TB_MODELS) $(TB_BENCH) > build/tb/build.log 2>&1 \
		|| (tail -n 30 build/tb/build.log; exit 1)

build/tb40/Vhdpc_tb: $(TB_RTL) $(TB_MODELS) $(TB_BENCH) tb/rules.mk
	@mkdir -p build/tb40
	@echo "building the testbench with MUL_OCTETS = 40 in build/tb40"
	$(VERILATOR) $(TB_FLAGS) -DHDPC_MUL_OCTETS=40 --Mdir build/tb40 -o Vhdpc_tb $(TB_RTL) $(TB_MODELS) $(TB_BENCH) \
		> build/tb40/build.log 2>&1 || (tail -n 30 build/tb40/build.log; exit 1)

# Run every listed run of one build and print its time and last line. Verilator's own closing lines begin with
# "- " and are skipped, and a run fails unless its last line is BENCH PASS.
define tb_run_all
	@failed=0; \
	for run in $(2); do \
		log=$(1)/$$run.log; \
		start=$$(date +%s.%N); \
		timeout 600 ./$(1)/Vhdpc_tb $$(echo "+$$run" | sed 's/,/ +/g') $(TB_RUN_FLAGS) +period_ns=$(TB_PERIOD_NS) \
			> $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		printf '%-22s %6.1f s  %s\n' "$$run" "$$seconds" "$$last"; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			failed=$$((failed + 1)); \
			grep -m 5 -e ' ERROR ' -e '%Error' $$log; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed (logs in $(1))"; exit 1; fi; \
	echo "all runs passed (logs in $(1))"
endef

sim: build/tb/Vhdpc_tb
	$(call tb_run_all,build/tb,$(TB_RUNS))

sim40: build/tb40/Vhdpc_tb
	$(call tb_run_all,build/tb40,$(TB40_RUNS))

.PHONY: sim sim40

# four-state reset simulation of the whole hdpc_top in Icarus Verilog
RESET_DIR ?= build/reset_four_state

reset-four-state:
	RESET_DIR=$(RESET_DIR) scripts/reset_four_state.sh

.PHONY: reset-four-state

# power-up runs, with a power-on state deposited in the register port before both resets
POWERUP_BENCH = tb/hdpc_tb_pkg.sv tb/powerup_tb.sv
POWERUP_FLAGS = --binary --timing -j 4 -Wno-fatal --top-module powerup_tb --timescale 1ns/1ps \
	--x-assign unique --x-initial unique
POWERUP_RUNS ?= seed=1 seed=2 seed=3,reg_phase_ns=1.1 seed=4,reg_phase_ns=2.85

build/powerup/Vpowerup_tb: $(TB_RTL) $(TB_MODELS) $(POWERUP_BENCH) tb/rules.mk
	@mkdir -p build/powerup
	@echo "building the power-up bench in build/powerup"
	$(VERILATOR) $(POWERUP_FLAGS) --Mdir build/powerup -o Vpowerup_tb $(TB_RTL) $(TB_MODELS) $(POWERUP_BENCH) \
		> build/powerup/build.log 2>&1 || (tail -n 30 build/powerup/build.log; exit 1)

build/powerup40/Vpowerup_tb: $(TB_RTL) $(TB_MODELS) $(POWERUP_BENCH) tb/rules.mk
	@mkdir -p build/powerup40
	@echo "building the power-up bench with MUL_OCTETS = 40 in build/powerup40"
	$(VERILATOR) $(POWERUP_FLAGS) -DHDPC_MUL_OCTETS=40 --Mdir build/powerup40 -o Vpowerup_tb $(TB_RTL) $(TB_MODELS) \
		$(POWERUP_BENCH) > build/powerup40/build.log 2>&1 || (tail -n 30 build/powerup40/build.log; exit 1)

# Run every power-up run on both builds, each from the simulator's random power-on state of its own seed, and print
# its time, verdict and summary. A run fails unless it exits cleanly with POWER-UP PASS.
powerup: build/powerup/Vpowerup_tb build/powerup40/Vpowerup_tb
	@failed=0; \
	for build in build/powerup build/powerup40; do \
		echo "power-up runs in $$build"; \
		for run in $(POWERUP_RUNS); do \
			log=$$build/$$run.log; \
			seed=$$(echo "$$run" | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
			start=$$(date +%s.%N); \
			timeout 300 ./$$build/Vpowerup_tb $$(echo "+$$run" | sed 's/,/ +/g') +verilator+rand+reset+2 \
				+verilator+seed+$${seed:-1} > $$log 2>&1; \
			status=$$?; \
			seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
			verdict=$$(grep -E '^POWER-UP (PASS|FAIL)$$' $$log | tail -n 1); \
			summary=$$(grep -E ' power-ups run, ' $$log | tail -n 1 | sed 's/^ *[0-9.]* ns //'); \
			printf '%-26s %6.1f s  %s: %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}" "$${summary:-no summary}"; \
			if [ $$status -ne 0 ] || [ "$$verdict" != "POWER-UP PASS" ]; then \
				failed=$$((failed + 1)); \
				grep -m 5 -e ' ERROR ' -e '%Error' $$log; \
			fi; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed (logs in build/powerup and build/powerup40)"; \
		echo "POWER-UP FAIL"; exit 1; fi; \
	echo "POWER-UP PASS"

.PHONY: powerup

# reset windows and register latency, with both clocks set per run
RESET_WINDOWS_BENCH = tb/hdpc_tb_pkg.sv tb/reset_windows_tb.sv
RESET_WINDOWS_FLAGS = --binary --timing -j 4 -Wno-fatal --top-module reset_windows_tb --timescale 1ns/1ps \
	--x-assign unique --x-initial unique
RESET_WINDOWS_RUNS ?= test=latency,clk_ns=1.0 test=latency,clk_ns=10 test=latency,clk_ns=25 test=latency,clk_ns=40 \
	test=reg_reset,clk_ns=1.0 test=reg_reset,clk_ns=10 test=reg_reset,clk_ns=25 test=reg_reset,clk_ns=40 \
	test=reg_reset,clk_ns=40,reg_reset_ns=16 test=core_reset,clk_ns=1.0

build/reset_windows/Vreset_windows_tb: $(TB_RTL) $(TB_MODELS) $(RESET_WINDOWS_BENCH) tb/rules.mk
	@mkdir -p build/reset_windows
	@echo "building the reset window bench in build/reset_windows"
	$(VERILATOR) $(RESET_WINDOWS_FLAGS) --Mdir build/reset_windows -o Vreset_windows_tb $(TB_RTL) $(TB_MODELS) \
		$(RESET_WINDOWS_BENCH) > build/reset_windows/build.log 2>&1 || (tail -n 30 build/reset_windows/build.log; exit 1)

# Run every reset window run from a random power-on state and print its time, verdict and summary. A run fails
# unless it exits cleanly with RESET WINDOWS PASS.
reset-windows: build/reset_windows/Vreset_windows_tb
	@failed=0; \
	for run in $(RESET_WINDOWS_RUNS); do \
		log=build/reset_windows/$$run.log; \
		start=$$(date +%s.%N); \
		timeout 300 ./build/reset_windows/Vreset_windows_tb $$(echo "+$$run" | sed 's/,/ +/g') \
			+verilator+rand+reset+2 +verilator+seed+5 > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -E '^RESET WINDOWS (PASS|FAIL)$$' $$log | tail -n 1); \
		summary=$$(grep -E ' summary: ' $$log | tail -n 1 | sed 's/^.* summary: //'); \
		printf '%-44s %6.1f s  %s\n    %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}" "$${summary:-no summary}"; \
		if [ $$status -ne 0 ] || [ "$$verdict" != "RESET WINDOWS PASS" ]; then \
			failed=$$((failed + 1)); \
			grep -m 5 -e ' ERROR ' -e '%Error' $$log; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed (logs in build/reset_windows)"; \
		echo "RESET WINDOWS FAIL"; exit 1; fi; \
	echo "RESET WINDOWS PASS"

.PHONY: reset-windows
