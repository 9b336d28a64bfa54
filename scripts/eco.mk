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
