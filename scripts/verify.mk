# Verification targets: unit benches, the reference model, protocol models,
# the top-level bench and the sign-off groups that CI runs.

UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*.f)))
UNIT_BUILD := build/unit
SIGNOFF_JOBS ?= 4

.PHONY: unit model model-test bench-engine bench-top check-floorplan ci

# unit benches: each in the two simulators, seed 1 and 2
unit: $(addprefix $(UNIT_BUILD)/,$(addsuffix .pass,$(UNIT_BENCHES)))

$(UNIT_BUILD)/%.pass: tb/unit/%.f FORCE
	@mkdir -p $(UNIT_BUILD)/$*
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module $*_tb -f $< --Mdir $(UNIT_BUILD)/$*/obj -o unit > $(UNIT_BUILD)/$*/build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$*/build.log; exit 1; }
	for seed in 1 2; do \
	  $(UNIT_BUILD)/$*/obj/unit +seed=$$seed +verilator+seed+$$seed > $(UNIT_BUILD)/$*/run$$seed.log 2>&1 \
	    || { tail -20 $(UNIT_BUILD)/$*/run$$seed.log; exit 1; }; \
	  $(call sim_run,$<,$*_tb,$$seed) +seed=$$seed > $(UNIT_BUILD)/$*/sim$$seed.log 2>&1 \
	    || { tail -20 $(UNIT_BUILD)/$*/sim$$seed.log; exit 1; }; \
	done
	@touch $@

# reference model
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# top-level bench on the RTL, both levels
bench-engine:
	signoff run signoff/dedup_engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci-engine

bench-top:
	signoff run signoff/dedup_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci-top

# floorplan and scan targets of the placed levels
check-floorplan: $(ENGINE)/place.odb
	python3 scripts/check_floorplan.py --def $(ENGINE)/place.def --targets flow/dedup_engine/targets.json \
	  --scan-report $(ENGINE)/reports/scan_chains.json
