# Layout flow of the dedup subsystem. Everything is written under build/.
# Stages are redone when the content of what they read changes (see
# scripts/stamp.py); tools/tools.mk holds the tool commands.

include tools/tools.mk

FILES ?= rtl/files.f
ENGINE_FILES ?= $(FILES)
TOP_FILES ?= $(FILES)
STAMP := python3 scripts/stamp.py

ENGINE := build/dedup_engine
TOP := build/dedup_top

.PHONY: all synth-engine floorplan-engine place-engine views-engine \
        synth-top floorplan-top place-top pictures clean FORCE
all: place-engine views-engine place-top

synth-engine: $(ENGINE)/synth/netlist.v
floorplan-engine: $(ENGINE)/floorplan.odb
place-engine: $(ENGINE)/place.odb
views-engine: $(ENGINE)/views/dedup_engine.lef
synth-top: $(TOP)/synth/netlist.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb

# engine
$(ENGINE)/synth.stamp: FORCE
	@$(STAMP) $@ --list $(ENGINE_FILES) constraints/dedup_engine.func.sdc tools/synth.tcl tools/tools.mk

$(ENGINE)/synth/netlist.v: $(ENGINE)/synth.stamp
	$(call synth_run,dedup_engine,$(ENGINE_FILES),constraints/dedup_engine.func.sdc,$(ENGINE)/synth)

$(ENGINE)/floorplan.stamp: $(ENGINE)/synth/netlist.v FORCE
	@$(STAMP) $@ $< flow/common.tcl tools/layout_hooks.tcl flow/dedup_engine/floorplan.tcl flow/dedup_engine/grid.tcl \
	  scripts/scan_insert.tcl tools/tools.mk

$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.stamp
	$(call pnr_run,flow/dedup_engine/floorplan.tcl,$(ENGINE)/floorplan.log)

$(ENGINE)/place.stamp: $(ENGINE)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl tools/layout_hooks.tcl flow/dedup_engine/place.tcl scripts/scan_insert.tcl \
	  flow/spares.tcl flow/dedup_engine/spares.json constraints/dedup_engine.func.sdc tools/tools.mk

$(ENGINE)/place.odb: $(ENGINE)/place.stamp
	$(call pnr_run,flow/dedup_engine/place.tcl,$(ENGINE)/place.log)

.PHONY: cts-engine route-engine final-engine pictures-engine
cts-engine: $(ENGINE)/cts.odb
route-engine: $(ENGINE)/route.odb
final-engine: $(ENGINE)/final/final.gds
ENGINE_MERGE := QT_QPA_PLATFORM=offscreen klayout -zz

$(ENGINE)/cts.stamp: $(ENGINE)/place.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl tools/layout_hooks.tcl flow/dedup_engine/cts.tcl flow/dedup_engine/shift_holds.tcl \
	  constraints/dedup_engine.func.sdc tools/tools.mk

$(ENGINE)/cts.odb: $(ENGINE)/cts.stamp
	$(call pnr_run,flow/dedup_engine/cts.tcl,$(ENGINE)/cts.log)

$(ENGINE)/route.stamp: $(ENGINE)/cts.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl tools/layout_hooks.tcl flow/dedup_engine/route.tcl flow/dedup_engine/shift_holds.tcl \
	  constraints/dedup_engine.func.sdc tools/tools.mk

$(ENGINE)/route.odb: $(ENGINE)/route.stamp
	$(call pnr_run,flow/dedup_engine/route.tcl,$(ENGINE)/route.log)

$(ENGINE)/final.stamp: $(ENGINE)/route.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl tools/layout_hooks.tcl flow/dedup_engine/finish.tcl flow/dedup_engine/shift_holds.tcl \
	  flow/dedup_engine/merge_gds.py constraints/dedup_engine.func.sdc tools/tools.mk

$(ENGINE)/final/final.gds: $(ENGINE)/final.stamp
	mkdir -p $(ENGINE)/final
	$(call pnr_run,flow/dedup_engine/finish.tcl,$(ENGINE)/final/finish.log)
	$(ENGINE_MERGE) -rd def_file=$(ENGINE)/final/final.def -rd gds_file=$@ -r flow/dedup_engine/merge_gds.py \
	  > $(ENGINE)/final/merge.log 2>&1 || { tail -20 $(ENGINE)/final/merge.log; exit 1; }

$(ENGINE)/views.stamp: $(ENGINE)/final/final.gds FORCE
	@$(STAMP) $@ $(ENGINE)/final/final.odb flow/common.tcl tools/layout_hooks.tcl flow/dedup_engine/views.tcl \
	  constraints/dedup_engine.func.sdc tools/tools.mk

$(ENGINE)/views/dedup_engine.lef: $(ENGINE)/views.stamp
	mkdir -p $(ENGINE)/views
	for corner in fast typical slow; do \
	  VIEW_CORNER=$$corner $(PNR) -log $(ENGINE)/views/$$corner.log flow/dedup_engine/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ENGINE)/views/$$corner.log; exit 1; }; \
	done

# pictures of the placed and routed engine
pictures-engine: $(ENGINE)/final/final.gds
	for stage in place route; do \
	  PICTURE_STAGE=$$stage PICTURE_FILE=runs/dedup_engine_$$stage.png $(VIEWER) flow/dedup_engine/picture.tcl || exit 1; \
	done

# top
# The engine's views are read by content only, so a top stage never
# starts the engine's own stages (views-engine makes them). ENGINE_VIEWS
# may point elsewhere, for a trial on views of an earlier engine stage.
ENGINE_VIEWS ?= $(ENGINE)/views
export ENGINE_VIEWS
TOP_LIBS := $(ENGINE_VIEWS)/dedup_engine_slow.lib

$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ --list $(TOP_FILES) $(TOP_LIBS) constraints/dedup_top.func.sdc tools/synth.tcl tools/tools.mk

$(TOP)/synth/netlist.v: $(TOP)/synth.stamp
	$(call synth_run,dedup_top,$(TOP_FILES),constraints/dedup_top.func.sdc,$(TOP)/synth,dedup_engine,$(TOP_LIBS))

$(TOP)/floorplan.stamp: $(TOP)/synth/netlist.v FORCE
	@$(STAMP) $@ $< $(ENGINE_VIEWS)/dedup_engine.lef $(TOP_LIBS) flow/common.tcl tools/layout_hooks.tcl flow/dedup_top/floorplan.tcl \
	  flow/dedup_top/grid.tcl scripts/scan_insert.tcl tools/tools.mk

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call pnr_run,flow/dedup_top/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl tools/layout_hooks.tcl flow/dedup_top/place.tcl flow/dedup_top/scan_report.tcl \
	  flow/dedup_top/port_layers.tcl scripts/scan_insert.tcl flow/spares.tcl flow/dedup_top/spares.json \
	  constraints/dedup_top.func.sdc tools/tools.mk tools/dedup_top_hooks.tcl

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call pnr_run,flow/dedup_top/place.tcl,$(TOP)/place.log)

.PHONY: check-floorplan-top cts-top route-top final-top
check-floorplan-top: $(TOP)/place.odb
	python3 scripts/check_floorplan.py --def $(TOP)/place.def --targets flow/dedup_top/targets.json \
	  --scan-report $(TOP)/place_reports/scan_chains.json
	$(call check_spares,dedup_top,$(TOP)/place.def)

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final/final.gds

TOP_VIEWS := $(addprefix $(ENGINE_VIEWS)/dedup_engine,.lef _slow.lib _typical.lib _fast.lib)
GDS_MERGE := QT_QPA_PLATFORM=offscreen klayout -zz

$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $< $(TOP_VIEWS) flow/dedup_top/corners.tcl flow/dedup_top/cts.tcl flow/dedup_top/port_layers.tcl \
	  constraints/dedup_top.func.sdc tools/tools.mk tools/dedup_top_hooks.tcl

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call pnr_run,flow/dedup_top/cts.tcl,$(TOP)/cts.log)

$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $< flow/dedup_top/corners.tcl flow/dedup_top/route.tcl flow/vt_swap.tcl constraints/dedup_top.func.sdc \
	  tools/tools.mk tools/dedup_top_hooks.tcl

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call pnr_run,flow/dedup_top/route.tcl,$(TOP)/route.log)

$(TOP)/final.stamp: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $< $(ENGINE)/final/final.gds flow/dedup_top/corners.tcl flow/dedup_top/finish.tcl \
	  flow/dedup_top/merge_gds.py constraints/dedup_top.func.sdc tools/tools.mk tools/dedup_top_hooks.tcl

$(TOP)/final/final.gds: $(TOP)/final.stamp
	mkdir -p $(TOP)/final
	$(call pnr_run,flow/dedup_top/finish.tcl,$(TOP)/final/finish.log)
	$(GDS_MERGE) -rd top_def=$(TOP)/final/final.def -rd engine_gds=$(ENGINE)/final/final.gds \
	  -rd out_gds=$@ -r flow/dedup_top/merge_gds.py > $(TOP)/final/merge.log 2>&1 || { tail -20 $(TOP)/final/merge.log; exit 1; }

# the top's abstract and timing views for the chip, one corner a session
.PHONY: views-top
views-top: $(TOP)/views/dedup_top.lef

$(TOP)/views.stamp: $(TOP)/final/final.gds FORCE
	@$(STAMP) $@ $(TOP)/final/final.odb $(TOP_VIEWS) flow/dedup_top/corners.tcl flow/dedup_top/views.tcl \
	  constraints/dedup_top.func.sdc tools/tools.mk tools/dedup_top_hooks.tcl

$(TOP)/views/dedup_top.lef: $(TOP)/views.stamp
	mkdir -p $(TOP)/views
	for corner in fast typical slow; do \
	  VIEW_CORNER=$$corner $(PNR) -log $(TOP)/views/$$corner.log flow/dedup_top/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(TOP)/views/$$corner.log; exit 1; }; \
	done

# pictures of the placed and routed top
.PHONY: pictures-top
pictures-top: $(TOP)/final/final.gds
	PICTURE_STAGE=$(TOP)/place.def PICTURE_FILE=runs/dedup_top_placed.png PICTURE_HIDDEN='M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8' \
	  $(VIEWER) flow/dedup_top/picture.tcl
	PICTURE_STAGE=$(TOP)/final/final.def PICTURE_FILE=runs/dedup_top_routed.png $(VIEWER) flow/dedup_top/picture.tcl

# pictures of the placed levels
pictures: $(ENGINE)/place.odb $(TOP)/place.odb
	for level in dedup_engine dedup_top; do PICTURE_LEVEL=$$level $(VIEWER) flow/picture.tcl || exit 1; done

clean:
	rm -rf $(ENGINE) $(TOP)

include scripts/verify.mk
