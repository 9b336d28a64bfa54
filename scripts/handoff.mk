# Hand-off views of the frozen design, of the ECO and of the metal fix

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work

.PHONY: handoff handoff-frozen handoff-eco handoff-metal handoff-set
handoff: handoff-frozen handoff-eco handoff-metal

handoff-frozen: final-engine views-engine final-top views-top spef-engine spef-top flat-timing
	$(MAKE) handoff-set SET_NAME=frozen SET_ENGINE=$(ENGINE) SET_TOP=$(TOP) SET_TOP_VIEWS=$(TOP)/views \
	  SET_TOP_GDS=$(TOP)/final/final.gds SET_FLAT=build/flat SET_TOP_REPORTS=$(TOP)/final/reports

# The ECO's top is the frozen database, whose final reports were made with
# the frozen engine's views, so its figures are compared only with the
# session that writes its constraints.
handoff-eco: eco-build views-top-eco spef-engine_eco spef-top flat-timing-eco
	$(MAKE) handoff-set SET_NAME=eco SET_ENGINE=$(ECO_ENGINE) SET_TOP=$(TOP) SET_TOP_VIEWS=$(ECO_TOP)/views \
	  SET_TOP_GDS=$(ECO_TOP)/final/final.gds SET_FLAT=build/flat_eco

# The metal fix's set also lists the masks that differ from the ECO's.
handoff-metal: metal-build views-top-metal spef-engine_metal spef-top flat-timing-metal check-metal-masks
	$(MAKE) handoff-set SET_NAME=metal SET_ENGINE=$(METAL_ENGINE) SET_TOP=$(TOP) SET_TOP_VIEWS=$(METAL_TOP)/views \
	  SET_TOP_GDS=$(METAL_TOP)/final/final.gds SET_FLAT=build/flat_metal \
	  SET_EXTRA=--extra=doc/masks.rpt=$(METAL_ENGINE)/final/reports/masks.rpt

# one set from the folders given, with no make dependency on them
# The constraints are written from each level's final database, the set
# is read back alone in a fresh session of each level and mode, and its
# files may name no file outside it.
SET_OUT = $(HANDOFF)/$(SET_NAME)
SET_WORK = $(HANDOFF_WORK)/$(SET_NAME)
SET_ENGINE_VIEWS ?= $(SET_ENGINE)/views

handoff-set:
	test -n "$(SET_NAME)" -a -n "$(SET_ENGINE)" -a -n "$(SET_TOP)" -a -n "$(SET_TOP_VIEWS)" -a -n "$(SET_TOP_GDS)" -a -n "$(SET_FLAT)"
	rm -rf $(SET_WORK)
	mkdir -p $(SET_WORK)
	for mode in func shift; do \
	  HANDOFF_LEVEL=dedup_engine HANDOFF_MODE=$$mode HANDOFF_OUT=$(SET_WORK) \
	    HANDOFF_DB=$(SET_ENGINE)/final/final.odb HANDOFF_SPEF=$(SET_ENGINE)/final/final.spef \
	    $(call pnr_run,flow/handoff_sdc.tcl,$(SET_WORK)/dedup_engine.$$mode.log) || exit 1; \
	  HANDOFF_LEVEL=dedup_top HANDOFF_MODE=$$mode HANDOFF_OUT=$(SET_WORK) ENGINE_VIEWS=$(SET_ENGINE_VIEWS) \
	    HANDOFF_DB=$(SET_TOP)/final/final.odb HANDOFF_SPEF=$(SET_TOP)/final/final.spef \
	    $(call pnr_run,flow/handoff_sdc.tcl,$(SET_WORK)/dedup_top.$$mode.log) || exit 1; \
	done
	python3 scripts/handoff.py collect --out $(SET_OUT) --engine $(SET_ENGINE) --engine-views $(SET_ENGINE_VIEWS) \
	  --top $(SET_TOP) --top-views $(SET_TOP_VIEWS) --top-gds $(SET_TOP_GDS) --flat $(SET_FLAT) --sdc $(SET_WORK) \
	  $(SET_EXTRA)
	for level in dedup_engine dedup_top; do \
	  for mode in func shift; do \
	    HANDOFF_SET=$(SET_OUT) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode \
	      HANDOFF_FIGURES=$(SET_WORK)/$$level.$$mode.read \
	      $(call pnr_run,flow/handoff_read.tcl,$(SET_WORK)/$$level.$$mode.read.log) || exit 1; \
	  done; \
	done
	python3 scripts/handoff_timing.py --work $(SET_WORK) --flow dedup_engine=$(SET_ENGINE)/final/reports \
	  $(if $(SET_TOP_REPORTS),--flow dedup_top=$(SET_TOP_REPORTS)) --report $(SET_OUT)/sdc/read_check.rpt
	python3 scripts/handoff.py seal --out $(SET_OUT)
