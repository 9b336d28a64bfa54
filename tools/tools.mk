# Tool commands for the top Makefile: synthesis, layout, simulation and
# equivalence. Only this folder names the tools.

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
# The layout tool is pinned to as many cores as it has threads.
PNR_CPUS ?= 0-$(shell expr $(PNR_THREADS) - 1)

SYNTH := gatesyn
PNR := taskset -c $(PNR_CPUS) laypnr -threads $(PNR_THREADS) -no_splash -exit
SIM := poppy sim
EQUIV := eqcheck
# Pictures are drawn by OpenROAD from a DEF, since the layout tool draws none.
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# synth_run(top, file list, sdc, out folder, black box, extra libs)
define synth_run
	mkdir -p $(4)
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(if $(5),$(5),-) $(6) > $(4)/synth.log 2>&1 \
	  || { tail -20 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(4)/synth.log
endef

# pnr_run(script, log)
define pnr_run
	$(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# sim_run(file list, top, seed)
define sim_run
	$(SIM) -f $(1) --top $(2) --seed $(3)
endef
