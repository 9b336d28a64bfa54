# Verification targets: unit benches, the reference model, protocol models,
# the top-level bench, reset, scan and equivalence checks, and CI.

include tools/checks.mk

UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*.f)))
UNIT_BUILD := build/unit
SIGNOFF_JOBS ?= 4

.PHONY: unit model model-test bench-engine bench-top check-floorplan xcheck scan-shift-engine \
        equiv-engine equiv-top ci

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
	signoff run signoff/dedup_engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-engine

bench-top:
	signoff run signoff/dedup_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-top

# floorplan and scan targets of the placed levels
check-floorplan: $(ENGINE)/place.odb
	python3 scripts/check_floorplan.py --def $(ENGINE)/place.def --targets flow/dedup_engine/targets.json \
	  --scan-report $(ENGINE)/reports/scan_chains.json
	$(call check_spares,dedup_engine,$(ENGINE)/place.def)

# spare groups of a DEF, against the level's spares.json
SPARE_LEFS := $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
check_spares = python3 scripts/check_spares.py --def $(2) --config flow/$(1)/spares.json $(SPARE_LEFS) $(3)

# four-state reset check of the top from an unknown start
XCHECK_BUILD ?= build/xcheck
XCHECK_FILES ?= tb/xcheck.f
SIM_TIMEOUT ?= 600

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	timeout $(SIM_TIMEOUT) $(call sim_run,$(XCHECK_FILES),xcheck_tb,1) > $(XCHECK_BUILD)/sim.log 2>&1 \
	  || { tail -30 $(XCHECK_BUILD)/sim.log; exit 1; }
	grep 'xcheck: pass' $(XCHECK_BUILD)/sim.log

include scripts/scan.mk
include scripts/ir.mk
include scripts/eco.mk
include scripts/eco_top.mk
include scripts/metal.mk

# equivalence of each level's last netlist with the RTL
# The latest stage found is taken. Its netlist counts only if the content
# stamps of every stage up to it still hold, so a netlist left from an
# earlier run is refused.
ENGINE_NETLISTS := $(ENGINE)/final/final.v $(ENGINE)/route.v $(ENGINE)/cts.v $(ENGINE)/place.v
TOP_NETLISTS := $(TOP)/final/final.v $(TOP)/route.v $(TOP)/cts.v $(TOP)/place.v
EQUIV_ENGINE_NETLIST ?= $(firstword $(wildcard $(ENGINE_NETLISTS)) $(ENGINE)/synth/netlist.v)
EQUIV_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_NETLISTS)) $(TOP)/synth/netlist.v)
stage_names = $(if $(filter %/final/final.v,$(2)),floorplan place cts route final,$(if $(filter %/route.v,$(2)),floorplan place cts route,$(if $(filter %/cts.v,$(2)),floorplan place cts,$(if $(filter %/place.v,$(2)),floorplan place))))
stage_stamps = $(1)/synth.stamp $(addprefix $(1)/,$(addsuffix .stamp,$(call stage_names,$(1),$(2))))
stitched = $(if $(filter %/synth/netlist.v,$(1)),,$(EQUIV_SCAN))
EQUIV_ENGINE_OPTIONS = $(call stitched,$(EQUIV_ENGINE_NETLIST))
EQUIV_TOP_OPTIONS = --blackbox dedup_engine --lib $(TOP_LIBS) $(call stitched,$(EQUIV_TOP_NETLIST))

equiv-engine:
	test -f $(EQUIV_ENGINE_NETLIST)
	$(STAMP) --check $(call stage_stamps,$(ENGINE),$(EQUIV_ENGINE_NETLIST))
	$(call equiv_run,dedup_engine,$(EQUIV_ENGINE_NETLIST),$(ENGINE)/synth/stages,build/equiv/dedup_engine,$(EQUIV_ENGINE_OPTIONS))

equiv-top:
	test -f $(EQUIV_TOP_NETLIST)
	$(STAMP) --check $(call stage_stamps,$(TOP),$(EQUIV_TOP_NETLIST))
	$(call equiv_run,dedup_top,$(EQUIV_TOP_NETLIST),$(TOP)/synth/stages,build/equiv/dedup_top,$(EQUIV_TOP_OPTIONS))

# CI
# The steps run side by side on two sets of cores, each step pinned to its
# set with a fixed thread count. The layout's cores (PNR_CPUS) take the
# layout stages one at a time, because the top reads the engine's views with
# no make dependency on them, then the ECO stage and the engine benches.
# CI_CPUS take the RTL checks, the top benches, which are the longest, and
# the checks of each level once its layout is done. Every step's start,
# seconds and exit status go to CI_TIMES.
CI_TIMES := build/ci_times.txt
CI_CPUS ?= 8-14
CI_JOBS ?= 8
CI_TOP_BENCH_JOBS ?= 3
CI_ENGINE_BENCH_JOBS ?= 4
CI_EARLY_JOBS ?= 2
CI_LEVELS ?= engine top

.PHONY: ci ci-steps ci-rtl ci-eco-src ci-bench-top ci-bench-top-eco ci-flow-engine ci-flow-top ci-eco-engine \
        ci-bench-engine ci-bench-engine-eco ci-checks-engine ci-checks-top ci-checks-eco early-engine early-top \
        ci-metal-src ci-metal-engine ci-bench-engine-metal ci-checks-metal

ci:
	@mkdir -p build
	@printf '%-20s %7s %7s %5s\n' step start seconds exit > $(CI_TIMES)
	@start=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps CI_START=$$start || status=$$?; \
	  printf '%-20s %7d %7d %5d\n' ci 0 $$(($$(date +%s) - start)) $$status >> $(CI_TIMES); \
	  cat $(CI_TIMES); exit $$status

# ci_run(cores, goals, variables): one make a goal, in turn, each timed
define ci_run
	+@for goal in $(2); do \
	  echo "ci: $$goal starts"; start=$$(date +%s); status=0; \
	  taskset -c $(1) $(MAKE) $$goal $(3) || status=$$?; \
	  printf '%-20s %7d %7d %5d\n' $$goal $$((start - $(CI_START))) $$(($$(date +%s) - start)) $$status >> $(CI_TIMES); \
	  [ $$status -eq 0 ] || exit $$status; \
	done
endef

ci-steps: ci-rtl ci-bench-top ci-bench-top-eco ci-bench-engine ci-bench-engine-eco ci-bench-engine-metal \
          ci-checks-engine ci-checks-top ci-checks-eco ci-checks-metal

# RTL only
ci-rtl:
	$(call ci_run,$(CI_CPUS),unit model-test xcheck)

# The patched copy is made once, before any step that reads it.
ci-eco-src:
	$(call ci_run,$(CI_CPUS),eco-src)

ci-bench-top:
	$(call ci_run,$(CI_CPUS),bench-top,SIGNOFF_JOBS=$(CI_TOP_BENCH_JOBS))

ci-bench-top-eco: ci-eco-src
	$(call ci_run,$(CI_CPUS),bench-top-eco,SIGNOFF_JOBS=$(CI_TOP_BENCH_JOBS))

ci-metal-src: ci-eco-src
	$(call ci_run,$(CI_CPUS),metal-src)

# layout, the ECO stage and the engine benches
ci-flow-engine:
	$(call ci_run,$(PNR_CPUS),place-engine cts-engine route-engine final-engine views-engine)

ci-flow-top: ci-flow-engine
	$(call ci_run,$(PNR_CPUS),place-top cts-top route-top final-top)

ci-eco-engine: ci-flow-top ci-eco-src
	$(call ci_run,$(PNR_CPUS),eco-synth eco-engine eco-views-engine)

ci-bench-engine: ci-eco-engine
	$(call ci_run,$(PNR_CPUS),bench-engine,SIGNOFF_JOBS=$(CI_ENGINE_BENCH_JOBS))

# The metal stage needs the ECO engine's database; its views are left to
# the sign-off, so CI judges the router's DRC and slack and the spares.
ci-metal-engine: ci-eco-engine ci-metal-src
	$(call ci_run,$(PNR_CPUS),metal-synth metal)

ci-bench-engine-eco: ci-metal-engine
	$(call ci_run,$(PNR_CPUS),bench-engine-eco,SIGNOFF_JOBS=$(CI_ENGINE_BENCH_JOBS))

ci-bench-engine-metal: ci-bench-engine-eco
	$(call ci_run,$(PNR_CPUS),bench-engine-metal,SIGNOFF_JOBS=$(CI_ENGINE_BENCH_JOBS))

# checks of each level once its layout is done
ci-checks-engine: ci-flow-engine
	$(call ci_run,$(CI_CPUS),early-engine equiv-engine scan-shift-engine check-floorplan)

ci-checks-top: ci-flow-top
	$(call ci_run,$(CI_CPUS),early-top equiv-top scan-shift-top check-floorplan-top check-flow)

ci-checks-eco: ci-eco-engine
	$(call ci_run,$(CI_CPUS),equiv-engine-eco scan-shift-eco check-flow-eco)

ci-checks-metal: ci-metal-engine ci-checks-eco
	$(call ci_run,$(CI_CPUS),metal-next-state equiv-engine-metal check-flow-metal check-metal-loop,METAL_NO_VIEWS=1)

# early sign-off of a placed level
early-engine early-top: early-%:
	signoff run signoff/dedup_$*.toml -j $(CI_EARLY_JOBS) --early build/dedup_$*/place.def \
	  --out build/signoff/early-$*

# router violations and slack of each routed level, against signoff/pending
check-flow:
	for level in $(CI_LEVELS); do \
	  python3 scripts/check_flow.py --level dedup_$$level --reports build/dedup_$$level/final/reports \
	    --setup-report build/dedup_$$level/final/reports/wns.rpt \
	    --hold-report build/dedup_$$level/final/reports/hold.rpt \
	    $$(test $$level = engine && echo --clock-slew-report build/dedup_engine/views/clock_slew_typical.rpt) || exit 1; \
	  $(call check_spares,dedup_$$level,build/dedup_$$level/final/final.def,--clock-tree) || exit 1; \
	done

# flat timing of the top with the engines' netlists and parasitics
spef-%: build/dedup_%/final/final.odb
	LEVEL=dedup_$* $(call pnr_run,flow/spef.tcl,build/dedup_$*/final/spef.log)

flat-timing: spef-engine spef-top
	rm -rf build/flat
	mkdir -p build/flat
	for corner in SS FF; do \
	  FLAT_CORNER=$$corner $(call pnr_run,flow/port_reference.tcl,build/flat/reference_$$corner.log) || exit 1; \
	  FLAT_CORNER=$$corner $(call pnr_run,flow/flat_timing.tcl,build/flat/flat_$$corner.log) || exit 1; \
	done
	python3 scripts/check_flow.py --level flat --reports build/flat/reports --stage flat \
	  --setup-report build/flat/reports/setup.rpt --hold-report build/flat/reports/hold.rpt

# SLVT share of the logic cells of each level and of the whole block,
# the engine counted once for each of its four instances
check-vt:
	python3 scripts/check_vt.py --engine build/dedup_engine/final/final.v --top build/dedup_top/final/final.v

# Python packages of the scripts, each installed for python3 when its
# import fails. pip installs into the active virtual environment, or else
# into the user's site. Debian's python3 refuses even a user install unless
# PIP_BREAK_SYSTEM_PACKAGES is set, and a user install leaves the system's
# own packages as they are.
PYTHON_PACKAGES := numpy:numpy scipy:scipy klayout.db:klayout

.PHONY: python-deps
python-deps:
	@python3 -c 'import sys; sys.exit(sys.version_info < (3, 11))' \
	  || { echo "python-deps: python3 must be 3.11 or later, for tomllib"; exit 1; }
	@for pair in $(PYTHON_PACKAGES); do \
	  module=$${pair%%:*}; package=$${pair#*:}; \
	  python3 -c "import $$module" 2> /dev/null && continue; \
	  python3 -m pip --version > /dev/null 2>&1 \
	    || { echo "python-deps: $$package is missing and python3 has no pip"; exit 1; }; \
	  place=$$(python3 -c 'import sys; print("" if sys.prefix != sys.base_prefix else "--user")'); \
	  echo "python-deps: installing $$package for $$(command -v python3)"; \
	  PIP_BREAK_SYSTEM_PACKAGES=1 python3 -m pip install --quiet $$place $$package || exit 1; \
	  python3 -c "import $$module" || exit 1; \
	done

# whole sign-off of every level from a clean build, the ECO and the metal
# fix included, then the project's own checks. Each engine's run comes
# before the top with it, whose levels check reads that run's report.
OWN_CHECKS := ir-top xcheck scan-shift-engine scan-shift-top flat-timing check-vt check-floorplan \
              check-floorplan-top check-flow check-loop
ECO_CHECKS := check-top-eco-frozen ir-top-eco xcheck-eco scan-shift-eco flat-timing-eco check-vt-eco check-flow-eco check-eco-loop

.PHONY: signoff eco
signoff:
	$(MAKE) python-deps final-engine views-engine final-top
	status=0; \
	signoff run signoff/dedup_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/dedup_engine || status=1; \
	$(MAKE) eco-build || status=1; \
	for config in dedup_top dedup_engine_eco dedup_top_eco; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$$config || status=1; \
	done; \
	$(MAKE) metal-build || status=1; \
	for config in dedup_engine_metal dedup_top_metal; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$$config || status=1; \
	done; \
	for check in $(OWN_CHECKS) $(ECO_CHECKS) $(METAL_CHECKS); do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# the ECO alone, on the frozen databases
eco:
	$(MAKE) eco-build
	status=0; \
	for config in dedup_engine_eco dedup_top_eco; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$$config || status=1; \
	done; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# hand-off views of the frozen design and of the ECO
include scripts/handoff.mk
