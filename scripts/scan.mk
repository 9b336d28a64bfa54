# Scan shift through every chain of each level's final netlist
#
# The chains are traced in the netlists and compared with the stitch's
# reports before the shift. SCAN_SIMULATOR=verilator runs the shift in
# Verilator instead of the simulator.

.PHONY: scan-shift-engine scan-shift-top

SCAN_BUILD ?= build/scan_shift
SCAN_SIMULATOR ?= simulator
SCAN_TIMEOUT ?= 1800
SCAN_JOBS ?= 4
SCAN_ENGINE_NETLIST ?= $(ENGINE)/final/final.v
SCAN_ENGINE_REPORT ?= $(ENGINE)/reports/scan_chains.json
SCAN_TOP_NETLIST ?= $(TOP)/final/final.v
SCAN_TOP_REPORT ?= $(TOP)/place_reports/scan_chains.json

# scan_shift_simulator(folder, bench)
define scan_shift_simulator
	timeout $(SCAN_TIMEOUT) $(call sim_netlist_run,$(1)/files.f,$(2)) > $(1)/sim.log 2>&1 \
	  || { tail -30 $(1)/sim.log; exit 1; }
	grep 'scan_shift: pass' $(1)/sim.log
endef

# scan_shift_verilator(folder, bench)
define scan_shift_verilator
	timeout $(SCAN_TIMEOUT) verilator --binary --timing -j $(SCAN_JOBS) --timescale 1ps/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module $(2) -f $(1)/files.f --Mdir $(1)/obj -o scan_shift \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	timeout $(SCAN_TIMEOUT) $(1)/obj/scan_shift +verilator+error+limit+100 > $(1)/sim.log 2>&1 \
	  || { tail -30 $(1)/sim.log; exit 1; }
	grep 'scan_shift: pass' $(1)/sim.log
endef

# engine: 12 chains
scan-shift-engine: $(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_REPORT)
	rm -rf $(SCAN_BUILD)/dedup_engine
	mkdir -p $(SCAN_BUILD)/dedup_engine
	python3 scripts/scan_shift.py --netlist $(SCAN_ENGINE_NETLIST) --report $(SCAN_ENGINE_REPORT) \
	  --chains 12 --bench tb/scan_shift_tb.sv --out $(SCAN_BUILD)/dedup_engine
	$(call scan_shift_$(SCAN_SIMULATOR),$(SCAN_BUILD)/dedup_engine,scan_shift_tb)

# top: its own 9 chains and the engines' 48, linked with the engine's netlist
scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_REPORT)
	rm -rf $(SCAN_BUILD)/dedup_top
	mkdir -p $(SCAN_BUILD)/dedup_top
	python3 scripts/scan_shift.py --netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_REPORT) \
	  --block $(SCAN_ENGINE_NETLIST) --block-report $(SCAN_ENGINE_REPORT) \
	  --chains 57 --bench tb/scan_shift_top_tb.sv --out $(SCAN_BUILD)/dedup_top
	$(call scan_shift_$(SCAN_SIMULATOR),$(SCAN_BUILD)/dedup_top,scan_shift_top_tb)
