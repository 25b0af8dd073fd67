# Scan shift simulation of the final netlists

PYTHON ?= python3
SCAN_SLICE_NETLIST ?= build/hdpc_slice/7_eco.v
SCAN_TOP_NETLIST ?= build/hdpc_top/8_eco.v
SCAN_SLICE_LOG ?= build/hdpc_slice/3_2_scan_stitch.log
SCAN_TOP_LOG ?= build/hdpc_top/4_1_scan.log
SCAN_DIR ?= build/scan_shift
SCAN_LIMIT ?= 5400

# Icarus keeps X visible in the partition. The top needs Verilator, as Icarus would shift it for hours; Verilator
# takes about 25 minutes to build a new top netlist and skips the build when its inputs are unchanged.
SCAN_SLICE_SIMULATOR ?= icarus
SCAN_TOP_SIMULATOR ?= verilator

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-trace-top scan-shift-moved-si

# The netlists are prerequisites, so that a parallel make signoff shifts only what the flow has built.
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SLICE_NETLIST)
	$(PYTHON) scripts/scan_shift.py slice --netlist $(SCAN_SLICE_NETLIST) --log $(SCAN_SLICE_LOG) \
		--simulator $(SCAN_SLICE_SIMULATOR) --limit $(SCAN_LIMIT) --out $(SCAN_DIR)/slice

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(PYTHON) scripts/scan_shift.py top --netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) \
		--log $(SCAN_TOP_LOG) --slice-log $(SCAN_SLICE_LOG) --simulator $(SCAN_TOP_SIMULATOR) --limit $(SCAN_LIMIT) \
		--out $(SCAN_DIR)/top

# trace the top's chains against the stitch logs, without the simulation
scan-trace-top:
	$(PYTHON) scripts/scan_shift.py top --trace-only --netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) \
		--log $(SCAN_TOP_LOG) --slice-log $(SCAN_SLICE_LOG) --out $(SCAN_DIR)/top_trace

# check the check: a partition SI pin moved back by one flop must fail its chain and no other
scan-shift-moved-si:
	$(PYTHON) scripts/scan_shift.py slice --netlist $(SCAN_SLICE_NETLIST) --log $(SCAN_SLICE_LOG) --move-si 3 \
		--simulator $(SCAN_SLICE_SIMULATOR) --limit $(SCAN_LIMIT) --out $(SCAN_DIR)/moved_si
