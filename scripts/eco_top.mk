# The top with the ECO engine: the frozen top database, the ECO engine's
# GDS merged into a new top GDS, the top's views and flat timing with the
# ECO engine's netlist and parasitics.

ECO_ENGINE_VIEWS := $(ECO_ENGINE)/views
ECO_TOP_VIEWS := $(addprefix $(ECO_ENGINE_VIEWS)/dedup_engine,.lef _slow.lib _typical.lib _fast.lib)

.PHONY: final-top-eco views-top-eco flat-timing-eco

$(ECO_TOP)/final.stamp: $(TOP)/final/final.gds $(ECO_ENGINE)/final/final.gds FORCE
	@mkdir -p $(ECO_TOP)
	@$(STAMP) $@ $(TOP)/final/final.def $(ECO_ENGINE)/final/final.gds flow/dedup_top/merge_gds.py

# The top's database is the frozen one, copied, so that the sign-off's
# frozen check compares it with its start.
$(ECO_TOP)/final/final.gds: $(ECO_TOP)/final.stamp
	mkdir -p $(ECO_TOP)/final
	cp $(TOP)/final/final.def $(ECO_TOP)/final/final.def
	$(GDS_MERGE) -rd top_def=$(TOP)/final/final.def -rd engine_gds=$(ECO_ENGINE)/final/final.gds \
	  -rd out_gds=$@ -r flow/dedup_top/merge_gds.py > $(ECO_TOP)/final/merge.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/final/merge.log; exit 1; }

final-top-eco: $(ECO_TOP)/final/final.gds

$(ECO_TOP)/views.stamp: $(TOP)/final/final.gds $(ECO_ENGINE_VIEWS)/dedup_engine.lef FORCE
	@mkdir -p $(ECO_TOP)
	@$(STAMP) $@ $(TOP)/final/final.odb $(ECO_TOP_VIEWS) flow/dedup_top/corners.tcl flow/dedup_top/views.tcl \
	  constraints/dedup_top.func.sdc tools/tools.mk tools/dedup_top_hooks.tcl

$(ECO_TOP)/views/dedup_top.lef: $(ECO_TOP)/views.stamp
	mkdir -p $(ECO_TOP)/views
	for corner in fast typical slow; do \
	  ENGINE_VIEWS=$(ECO_ENGINE_VIEWS) TOP_VIEWS_DIR=$(ECO_TOP)/views VIEW_CORNER=$$corner \
	    $(PNR) -log $(ECO_TOP)/views/$$corner.log flow/dedup_top/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_TOP)/views/$$corner.log; exit 1; }; \
	done

views-top-eco: $(ECO_TOP)/views/dedup_top.lef

# flat timing of the frozen top with the ECO engines
flat-timing-eco: spef-engine_eco spef-top
	rm -rf build/flat_eco
	mkdir -p build/flat_eco
	for corner in SS FF; do \
	  FLAT_DIR=build/flat_eco FLAT_CORNER=$$corner \
	    $(call pnr_run,flow/port_reference.tcl,build/flat_eco/reference_$$corner.log) || exit 1; \
	  FLAT_DIR=build/flat_eco FLAT_ENGINE_DIR=$(ECO_ENGINE) FLAT_CORNER=$$corner \
	    $(call pnr_run,flow/flat_timing.tcl,build/flat_eco/flat_$$corner.log) || exit 1; \
	done
	python3 scripts/check_flow.py --level flat_eco --reports build/flat_eco/reports --stage flat \
	  --setup-report build/flat_eco/reports/setup.rpt --hold-report build/flat_eco/reports/hold.rpt

# the project's own checks on the ECO design
.PHONY: ir-top-eco scan-shift-eco xcheck-eco
ir-top-eco:
	$(MAKE) ir-top IR_TOP_RUN=build/signoff/dedup_top_eco IR_ENGINE_RUN=build/signoff/dedup_engine_eco \
	  IR_ENGINE_LEF=$(ECO_ENGINE_VIEWS)/dedup_engine.lef

scan-shift-eco:
	$(MAKE) scan-shift-engine scan-shift-top SCAN_BUILD=build/scan_shift_eco \
	  SCAN_ENGINE_NETLIST=$(ECO_ENGINE)/final/final.v SCAN_ENGINE_REPORT=$(ECO_ENGINE)/reports/scan_chains.json

xcheck-eco: $(ECO_SRC)/rtl/engine.f
	$(MAKE) xcheck XCHECK_BUILD=build/xcheck_eco XCHECK_FILES=$(ECO_SRC)/tb/xcheck.f

.PHONY: check-vt-eco
check-vt-eco:
	python3 scripts/check_vt.py --engine $(ECO_ENGINE)/final/final.v --top build/dedup_top/final/final.v

# every ECO database and view that the ECO's sign-off reads
.PHONY: eco-build
eco-build: eco-engine eco-views-engine final-top-eco

# ECO checks in CI: the bench groups of both ECO configurations, and
# equivalence of the ECO engine's netlist with the patched RTL
.PHONY: bench-engine-eco bench-top-eco equiv-engine-eco
bench-engine-eco: $(ECO_SRC)/rtl/engine.f
	signoff run signoff/dedup_engine_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-engine-eco

bench-top-eco: $(ECO_SRC)/rtl/engine.f
	signoff run signoff/dedup_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-top-eco

equiv-engine-eco: FILES := $(ECO_SRC)/rtl/files.f
equiv-engine-eco:
	test -f $(ECO_ENGINE)/final/final.v
	$(STAMP) --check $(ECO_ENGINE)/synth.stamp $(ECO_ENGINE)/edits.stamp $(ECO_ENGINE)/final.stamp
	$(call equiv_run,dedup_engine,$(ECO_ENGINE)/final/final.v,$(ECO_ENGINE)/synth/stages,build/equiv/dedup_engine_eco,$(EQUIV_SCAN))

# router violations, slack and clock slew of the ECO engine, against signoff/pending
.PHONY: check-flow-eco
check-flow-eco:
	python3 scripts/check_flow.py --level dedup_engine_eco --reports $(ECO_ENGINE)/final/reports \
	  --setup-report $(ECO_ENGINE)/final/reports/wns.rpt --hold-report $(ECO_ENGINE)/final/reports/hold.rpt \
	  --clock-slew-report $(ECO_ENGINE)/views/clock_slew_typical.rpt
	$(call check_spares,dedup_engine,$(ECO_ENGINE)/final/final.def,--clock-tree --registers-from $(ENGINE)/final/final.def)

# The boundary loop's setup slack: 100 ps kept in the frozen engine for the
# ECO, and at least 10 ps after it (the routed repair's margin), at the
# stage's own timing on extracted wires.
.PHONY: check-loop check-eco-loop
check-loop:
	python3 scripts/check_loop.py $(ENGINE)/final/reports/boundary_loop.rpt --min 100

check-eco-loop:
	python3 scripts/check_loop.py $(ECO_ENGINE)/final/reports/boundary_loop.rpt --min 10

# The top's database under the ECO is the frozen one: the DEF that the ECO's
# top sign-off reads must equal the frozen top's, byte for byte.
.PHONY: check-top-eco-frozen
check-top-eco-frozen:
	cmp $(TOP)/final/final.def $(ECO_TOP)/final/final.def
	@echo "check-top-eco-frozen: pass, the ECO top's DEF is the frozen one"

# picture of the routed ECO engine
.PHONY: pictures-eco
pictures-eco: $(ECO_ENGINE)/final/final.gds
	PICTURE_STAGE=../dedup_engine_eco/final/final PICTURE_FILE=runs/dedup_engine_eco_route.png \
	  $(VIEWER) flow/dedup_engine/picture.tcl
