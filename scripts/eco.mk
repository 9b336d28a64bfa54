# Normalized-chunking ECO. The frozen RTL and bench stay as they are: the
# patches in eco/ are applied to a copy under build/eco/src, which the ECO's
# synthesis, sign-off configurations and layout stage read.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_ENGINE := build/dedup_engine_eco
ECO_TOP := build/dedup_top_eco

.PHONY: eco-src eco-synth

# patched copy, redone when a patch or a patched file changes
$(ECO)/src.stamp: FORCE
	@mkdir -p $(ECO)
	@$(STAMP) $@ $(ECO_PATCHES) $(wildcard rtl/*) $(wildcard tb/*.sv tb/*.svh tb/*.f tb/models/*.sv) scripts/eco.mk

$(ECO_SRC)/rtl/engine.f: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	for list in $(ECO_SRC)/rtl/*.f $(ECO_SRC)/tb/*.f; do \
	  sed -i -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/#$(ECO_SRC)/tb/#' -e 's#^-f rtl/#-f $(ECO_SRC)/rtl/#' \
	    -e 's#^+incdir+tb#+incdir+$(ECO_SRC)/tb#' $$list; \
	done
	touch $@

eco-src: $(ECO_SRC)/rtl/engine.f

# synthesis of the patched engine, with the frozen engine's script and constraints
$(ECO_ENGINE)/synth.stamp: $(ECO_SRC)/rtl/engine.f FORCE
	@mkdir -p $(ECO_ENGINE)
	@$(STAMP) $@ --list $(ECO_SRC)/rtl/engine.f constraints/dedup_engine.func.sdc tools/synth.tcl tools/tools.mk

$(ECO_ENGINE)/synth/netlist.v: $(ECO_ENGINE)/synth.stamp
	$(call synth_run,dedup_engine,$(ECO_SRC)/rtl/engine.f,constraints/dedup_engine.func.sdc,$(ECO_ENGINE)/synth)

eco-synth: $(ECO_ENGINE)/synth/netlist.v

# layout of the ECO engine: the frozen final database with the new and
# changed registers' cones copied in from the ECO's synthesis
.PHONY: eco-engine eco-views-engine eco-spef-engine
ECO_EDITS := $(ECO_ENGINE)/eco/edits.tcl
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# ECO_RESUME=edited, placed or routed starts the stage from the database
# saved after that step.
ECO_RESUME ?=
export ECO_RESUME

$(ECO_ENGINE)/edits.stamp: $(ECO_ENGINE)/synth/netlist.v FORCE
	@$(STAMP) $@ $< $(ENGINE)/final/final.v $(ENGINE)/final/final.def $(ENGINE)/reports/scan_chains.json \
	  scripts/eco_netlist.py

$(ECO_EDITS): $(ECO_ENGINE)/edits.stamp
	mkdir -p $(ECO_ENGINE)/eco $(ECO_ENGINE)/reports
	python3 scripts/eco_netlist.py --old $(ENGINE)/final/final.v --new $(ECO_ENGINE)/synth/netlist.v \
	  --liberty $(ECO_LIBERTY) --chains $(ENGINE)/reports/scan_chains.json --def $(ENGINE)/final/final.def --edits $@ \
	  --report-out $(ECO_ENGINE)/reports/scan_chains.json --summary $(ECO_ENGINE)/eco/summary.txt

$(ECO_ENGINE)/final.stamp: $(ECO_EDITS) FORCE
	@$(STAMP) $@ $< $(ENGINE)/final/final.odb flow/common.tcl tools/layout_hooks.tcl \
	  flow/dedup_engine/eco.tcl flow/vt_swap.tcl tools/eco_hooks.tcl flow/dedup_engine/shift_holds.tcl flow/dedup_engine/merge_gds.py \
	  constraints/dedup_engine.func.sdc tools/tools.mk

$(ECO_ENGINE)/final/final.gds: $(ECO_ENGINE)/final.stamp
	mkdir -p $(ECO_ENGINE)/final
	$(call pnr_run,flow/dedup_engine/eco.tcl,$(ECO_ENGINE)/final/eco.log)
	$(ENGINE_MERGE) -rd def_file=$(ECO_ENGINE)/final/final.def -rd gds_file=$@ -r flow/dedup_engine/merge_gds.py \
	  > $(ECO_ENGINE)/final/merge.log 2>&1 || { tail -20 $(ECO_ENGINE)/final/merge.log; exit 1; }

$(ECO_ENGINE)/final/final.odb $(ECO_ENGINE)/final/final.def $(ECO_ENGINE)/final/final.v: $(ECO_ENGINE)/final/final.gds ;

eco-engine: $(ECO_ENGINE)/final/final.gds

# parasitics of the ECO engine for flat timing (spef-% in scripts/verify.mk)
eco-spef-engine: spef-engine_eco

# views of the ECO engine for the top, one corner a session
$(ECO_ENGINE)/views.stamp: $(ECO_ENGINE)/final/final.gds FORCE
	@$(STAMP) $@ $(ECO_ENGINE)/final/final.odb flow/common.tcl tools/layout_hooks.tcl flow/dedup_engine/views.tcl \
	  constraints/dedup_engine.func.sdc tools/tools.mk

$(ECO_ENGINE)/views/dedup_engine.lef: $(ECO_ENGINE)/views.stamp
	mkdir -p $(ECO_ENGINE)/views
	for corner in fast typical slow; do \
	  VIEW_DATABASE=$(ECO_ENGINE)/final/final.odb VIEW_FOLDER=$(ECO_ENGINE)/views VIEW_CORNER=$$corner \
	    $(PNR) -log $(ECO_ENGINE)/views/$$corner.log flow/dedup_engine/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_ENGINE)/views/$$corner.log; exit 1; }; \
	done

eco-views-engine: $(ECO_ENGINE)/views/dedup_engine.lef
