# Metal-only fix (forced miss, LOOKUP at 0x09) on the 1.1 ECO engine. The
# patches in eco/metal/ go on top of the ECO's patched copy; the layout
# stage reconnects spare cells on the ECO engine's final database.

METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) eco/metal/rtl.patch $(wildcard eco/metal/tb.patch)
METAL_ENGINE := build/dedup_engine_metal
METAL_TOP := build/dedup_top_metal

.PHONY: metal-src metal-synth

$(METAL)/src.stamp: FORCE
	@mkdir -p $(METAL)
	@$(STAMP) $@ $(METAL_PATCHES) $(wildcard rtl/*) $(wildcard tb/*.sv tb/*.svh tb/*.f tb/models/*.sv) scripts/metal.mk

$(METAL_SRC)/rtl/engine.f: $(METAL)/src.stamp
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	for list in $(METAL_SRC)/rtl/*.f $(METAL_SRC)/tb/*.f; do \
	  sed -i -e 's#^rtl/#$(METAL_SRC)/rtl/#' -e 's#^tb/#$(METAL_SRC)/tb/#' -e 's#^-f rtl/#-f $(METAL_SRC)/rtl/#' \
	    -e 's#^+incdir+tb#+incdir+$(METAL_SRC)/tb#' $$list; \
	done
	touch $@

metal-src: $(METAL_SRC)/rtl/engine.f

# synthesis of the patched engine, for the sign-off's netlist and the
# equivalence check's hints
$(METAL_ENGINE)/synth.stamp: $(METAL_SRC)/rtl/engine.f FORCE
	@mkdir -p $(METAL_ENGINE)
	@$(STAMP) $@ --list $(METAL_SRC)/rtl/engine.f constraints/dedup_engine.func.sdc tools/synth.tcl tools/tools.mk

$(METAL_ENGINE)/synth/netlist.v: $(METAL_ENGINE)/synth.stamp
	$(call synth_run,dedup_engine,$(METAL_SRC)/rtl/engine.f,constraints/dedup_engine.func.sdc,$(METAL_ENGINE)/synth)

metal-synth: $(METAL_ENGINE)/synth/netlist.v

# the metal stage on the ECO engine's final database
.PHONY: metal metal-views-engine equiv-engine-metal
$(METAL_ENGINE)/final.stamp: $(ECO_ENGINE)/final/final.gds FORCE
	@mkdir -p $(METAL_ENGINE)
	@$(STAMP) $@ $(ECO_ENGINE)/final/final.odb flow/common.tcl tools/layout_hooks.tcl flow/metal/metal.tcl \
	  flow/metal/gates.tsv flow/dedup_engine/shift_holds.tcl flow/dedup_engine/merge_gds.py \
	  constraints/dedup_engine.func.sdc tools/tools.mk

$(METAL_ENGINE)/final/final.gds: $(METAL_ENGINE)/final.stamp
	mkdir -p $(METAL_ENGINE)/final
	$(call pnr_run,flow/metal/metal.tcl,$(METAL_ENGINE)/final/metal.log)
	$(ENGINE_MERGE) -rd def_file=$(METAL_ENGINE)/final/final.def -rd gds_file=$@ -r flow/dedup_engine/merge_gds.py \
	  > $(METAL_ENGINE)/final/merge.log 2>&1 || { tail -20 $(METAL_ENGINE)/final/merge.log; exit 1; }
	sha256sum $(METAL_ENGINE)/final/final.def

$(METAL_ENGINE)/final/final.odb $(METAL_ENGINE)/final/final.def $(METAL_ENGINE)/final/final.v: $(METAL_ENGINE)/final/final.gds ;

metal: $(METAL_ENGINE)/final/final.gds

# every register's next state in the metal netlist against the patched
# RTL's synthesis, by random simulation: quick, ahead of the proof
.PHONY: metal-next-state
metal-next-state: python-deps
	python3 scripts/next_state.py $(METAL_ENGINE)/synth/netlist.v $(METAL_ENGINE)/final/final.v \
	  $(foreach pair,$(METAL_REGISTERS),--rename '$(pair)')

# equivalence of the metal netlist with the patched RTL, with the three
# spare flops under the names that synthesis gives their registers
METAL_REGISTERS := spare_ring_node_0_SDFHx1_0=u_ring_node.force_miss$$_DFFE_PP_ \
  spare_ring_node_0_SDFHx1_1=u_ring_node.u_config_link.held_value[108]$$_DFFE_PP_ \
  spare_index_shard_1_SDFHx1_0=u_ring_node.u_config_link.core_value[108]$$_DFFE_PP_
equiv-engine-metal: FILES := $(METAL_SRC)/rtl/files.f
equiv-engine-metal: $(METAL_SRC)/rtl/engine.f
	test -f $(METAL_ENGINE)/final/final.v
	$(STAMP) --check $(METAL_ENGINE)/synth.stamp $(METAL_ENGINE)/final.stamp
	$(call equiv_run,dedup_engine,$(METAL_ENGINE)/final/final.v,$(METAL_ENGINE)/synth/stages,build/equiv/dedup_engine_metal,$(EQUIV_SCAN) \
	  $(foreach pair,$(METAL_REGISTERS),--rename '$(pair)'))

# views of the metal engine for the top, one corner a session
$(METAL_ENGINE)/views.stamp: $(METAL_ENGINE)/final/final.gds FORCE
	@$(STAMP) $@ $(METAL_ENGINE)/final/final.odb flow/common.tcl tools/layout_hooks.tcl flow/dedup_engine/views.tcl \
	  constraints/dedup_engine.func.sdc tools/tools.mk

$(METAL_ENGINE)/views/dedup_engine.lef: $(METAL_ENGINE)/views.stamp
	mkdir -p $(METAL_ENGINE)/views
	for corner in fast typical slow; do \
	  VIEW_DATABASE=$(METAL_ENGINE)/final/final.odb VIEW_FOLDER=$(METAL_ENGINE)/views VIEW_CORNER=$$corner \
	    $(PNR) -log $(METAL_ENGINE)/views/$$corner.log flow/dedup_engine/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(METAL_ENGINE)/views/$$corner.log; exit 1; }; \
	done

metal-views-engine: $(METAL_ENGINE)/views/dedup_engine.lef

# The top with the metal engine: the frozen top database, the metal
# engine's GDS merged into a new top GDS, and flat timing with the metal
# engine's netlist and parasitics.
.PHONY: final-top-metal metal-build flat-timing-metal
$(METAL_TOP)/final.stamp: $(TOP)/final/final.gds $(METAL_ENGINE)/final/final.gds FORCE
	@mkdir -p $(METAL_TOP)
	@$(STAMP) $@ $(TOP)/final/final.def $(METAL_ENGINE)/final/final.gds flow/dedup_top/merge_gds.py

$(METAL_TOP)/final/final.gds: $(METAL_TOP)/final.stamp
	mkdir -p $(METAL_TOP)/final
	cp $(TOP)/final/final.def $(METAL_TOP)/final/final.def
	$(GDS_MERGE) -rd top_def=$(TOP)/final/final.def -rd engine_gds=$(METAL_ENGINE)/final/final.gds \
	  -rd out_gds=$@ -r flow/dedup_top/merge_gds.py > $(METAL_TOP)/final/merge.log 2>&1 \
	  || { tail -20 $(METAL_TOP)/final/merge.log; exit 1; }

final-top-metal: $(METAL_TOP)/final/final.gds

# every database and view that the metal fix's sign-off reads
metal-build: metal-synth metal metal-views-engine final-top-metal

flat-timing-metal: spef-engine_metal spef-top
	rm -rf build/flat_metal
	mkdir -p build/flat_metal
	for corner in SS FF; do \
	  FLAT_DIR=build/flat_metal FLAT_CORNER=$$corner \
	    $(call pnr_run,flow/port_reference.tcl,build/flat_metal/reference_$$corner.log) || exit 1; \
	  FLAT_DIR=build/flat_metal FLAT_ENGINE_DIR=$(METAL_ENGINE) FLAT_CORNER=$$corner \
	    $(call pnr_run,flow/flat_timing.tcl,build/flat_metal/flat_$$corner.log) || exit 1; \
	done
	python3 scripts/check_flow.py --level flat_metal --reports build/flat_metal/reports --stage flat \
	  --setup-report build/flat_metal/reports/setup.rpt --hold-report build/flat_metal/reports/hold.rpt

# the project's own checks on the metal design
.PHONY: check-top-metal-frozen ir-top-metal xcheck-metal scan-shift-metal check-vt-metal check-flow-metal \
        check-metal-loop check-metal-masks
check-top-metal-frozen:
	cmp $(TOP)/final/final.def $(METAL_TOP)/final/final.def
	@echo "check-top-metal-frozen: pass, the metal top's DEF is the frozen one"

ir-top-metal:
	$(MAKE) ir-top IR_TOP_RUN=build/signoff/dedup_top_metal IR_ENGINE_RUN=build/signoff/dedup_engine_metal \
	  IR_ENGINE_LEF=$(METAL_ENGINE)/views/dedup_engine.lef

xcheck-metal: $(METAL_SRC)/rtl/engine.f
	$(MAKE) xcheck XCHECK_BUILD=build/xcheck_metal XCHECK_FILES=$(METAL_SRC)/tb/xcheck.f

# The metal fix keeps the ECO's chains; its three flops are off them.
scan-shift-metal:
	$(MAKE) scan-shift-engine scan-shift-top SCAN_BUILD=build/scan_shift_metal \
	  SCAN_ENGINE_NETLIST=$(METAL_ENGINE)/final/final.v SCAN_ENGINE_REPORT=$(ECO_ENGINE)/reports/scan_chains.json

check-vt-metal:
	python3 scripts/check_vt.py --engine $(METAL_ENGINE)/final/final.v --top build/dedup_top/final/final.v

# router violations, slack and clock slew of the metal engine, and its
# spares: those of flow/metal/gates.tsv on their nets, the rest tied
check-flow-metal:
	python3 scripts/check_flow.py --level dedup_engine_metal --reports $(METAL_ENGINE)/final/reports \
	  --setup-report $(METAL_ENGINE)/final/reports/wns.rpt --hold-report $(METAL_ENGINE)/final/reports/hold.rpt \
	  $(if $(METAL_NO_VIEWS),,--clock-slew-report $(METAL_ENGINE)/views/clock_slew_typical.rpt)
	$(call check_spares,dedup_engine,$(METAL_ENGINE)/final/final.def,--clock-tree --registers-from $(ENGINE)/final/final.def \
	  --used flow/metal/gates.tsv)

check-metal-loop:
	python3 scripts/check_loop.py $(METAL_ENGINE)/final/reports/boundary_loop.rpt --min 10

# the masks that the fix changes, against the ECO engine's GDS
check-metal-masks: python-deps
	python3 scripts/mask_diff.py $(ECO_ENGINE)/final/final.gds $(METAL_ENGINE)/final/final.gds \
	  --report $(METAL_ENGINE)/final/reports/masks.rpt

# the metal fix alone, on the ECO's databases
METAL_CHECKS := check-top-metal-frozen ir-top-metal xcheck-metal scan-shift-metal flat-timing-metal check-vt-metal \
                check-flow-metal check-metal-loop check-metal-masks metal-next-state equiv-engine-metal
.PHONY: metal-signoff bench-engine-metal bench-top-metal
metal-signoff:
	$(MAKE) metal-build
	status=0; \
	for config in dedup_engine_metal dedup_top_metal; do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$$config || status=1; \
	done; \
	for check in $(METAL_CHECKS); do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# bench groups of the metal configurations, for CI
bench-engine-metal: $(METAL_SRC)/rtl/engine.f
	signoff run signoff/dedup_engine_metal.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-engine-metal

bench-top-metal: $(METAL_SRC)/rtl/engine.f
	signoff run signoff/dedup_top_metal.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-top-metal

# the top's views with the metal engine, for the hand-off
.PHONY: views-top-metal
METAL_TOP_VIEWS := $(addprefix $(METAL_ENGINE)/views/dedup_engine,.lef _slow.lib _typical.lib _fast.lib)
$(METAL_TOP)/views.stamp: $(TOP)/final/final.gds $(METAL_ENGINE)/views/dedup_engine.lef FORCE
	@mkdir -p $(METAL_TOP)
	@$(STAMP) $@ $(TOP)/final/final.odb $(METAL_TOP_VIEWS) flow/dedup_top/corners.tcl flow/dedup_top/views.tcl \
	  constraints/dedup_top.func.sdc tools/tools.mk tools/dedup_top_hooks.tcl

$(METAL_TOP)/views/dedup_top.lef: $(METAL_TOP)/views.stamp
	mkdir -p $(METAL_TOP)/views
	for corner in fast typical slow; do \
	  ENGINE_VIEWS=$(METAL_ENGINE)/views TOP_VIEWS_DIR=$(METAL_TOP)/views VIEW_CORNER=$$corner \
	    $(PNR) -log $(METAL_TOP)/views/$$corner.log flow/dedup_top/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(METAL_TOP)/views/$$corner.log; exit 1; }; \
	done

views-top-metal: $(METAL_TOP)/views/dedup_top.lef
