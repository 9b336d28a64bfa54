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
	@$(STAMP) $@ $< flow/common.tcl flow/dedup_engine/floorplan.tcl flow/dedup_engine/grid.tcl \
	  scripts/scan_insert.tcl tools/tools.mk

$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.stamp
	$(call pnr_run,flow/dedup_engine/floorplan.tcl,$(ENGINE)/floorplan.log)

$(ENGINE)/place.stamp: $(ENGINE)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl flow/dedup_engine/place.tcl scripts/scan_insert.tcl \
	  constraints/dedup_engine.func.sdc tools/tools.mk

$(ENGINE)/place.odb: $(ENGINE)/place.stamp
	$(call pnr_run,flow/dedup_engine/place.tcl,$(ENGINE)/place.log)

$(ENGINE)/views.stamp: $(ENGINE)/place.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl flow/dedup_engine/views.tcl constraints/dedup_engine.func.sdc tools/tools.mk

$(ENGINE)/views/dedup_engine.lef: $(ENGINE)/views.stamp
	mkdir -p $(ENGINE)/views
	for corner in FF TT SS; do \
	  VIEW_CORNER=$$corner $(PNR) -log $(ENGINE)/views/$$corner.log flow/dedup_engine/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ENGINE)/views/$$corner.log; exit 1; }; \
	done

# top
TOP_LIBS := $(ENGINE)/views/dedup_engine_SS.lib

$(TOP)/synth.stamp: $(ENGINE)/views/dedup_engine.lef FORCE
	@$(STAMP) $@ --list $(TOP_FILES) $(TOP_LIBS) constraints/dedup_top.func.sdc tools/synth.tcl tools/tools.mk

$(TOP)/synth/netlist.v: $(TOP)/synth.stamp
	$(call synth_run,dedup_top,$(TOP_FILES),constraints/dedup_top.func.sdc,$(TOP)/synth,dedup_engine,$(TOP_LIBS))

$(TOP)/floorplan.stamp: $(TOP)/synth/netlist.v $(ENGINE)/views/dedup_engine.lef FORCE
	@$(STAMP) $@ $< $(ENGINE)/views/dedup_engine.lef $(TOP_LIBS) flow/common.tcl flow/dedup_top/floorplan.tcl \
	  flow/dedup_top/grid.tcl scripts/scan_insert.tcl tools/tools.mk

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call pnr_run,flow/dedup_top/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/common.tcl flow/dedup_top/place.tcl scripts/scan_insert.tcl \
	  constraints/dedup_top.func.sdc tools/tools.mk

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call pnr_run,flow/dedup_top/place.tcl,$(TOP)/place.log)

# pictures of the placed levels
pictures: $(ENGINE)/place.odb $(TOP)/place.odb
	for level in dedup_engine dedup_top; do PICTURE_LEVEL=$$level $(VIEWER) flow/picture.tcl || exit 1; done

clean:
	rm -rf $(ENGINE) $(TOP)
