# Tool commands of the verification targets: gate-level simulation and
# equivalence. scripts/verify.mk calls these.

# sim_netlist_run(file list, top)
# The kit's cell models carry timescales and the project's files none, so
# one is given where it is missing. Timing checks are off.
define sim_netlist_run
	$(SIM) -nospecify --timescale 1ps/1ps -f $(1) --top $(2) --seed 1
endef

EQUIV_THREADS ?= 3
EQUIV_BUDGET ?= 3000
# A stitched netlist is compared in functional mode, without its scan outputs.
EQUIV_SCAN := --constant scan_en=0 --remove-port scan_out

# equiv_run(top, netlist, stages, folder, options)
define equiv_run
	python3 tools/equiv_job.py --top $(1) --files $(FILES) --netlist $(2) --stages $(3) --dir $(4) \
	  --clock core_clk --clock ring_clk --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) $(5)
endef
