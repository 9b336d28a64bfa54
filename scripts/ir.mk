# Static IR drop of the top grid, from its bumps to the engines' pins and the spine's cells

IR_TOP_RUN ?= build/signoff/dedup_top
IR_ENGINE_RUN ?= build/signoff/dedup_engine
IR_ENGINE_LEF ?= build/dedup_engine/views/dedup_engine.lef

.PHONY: ir-top

# The run's own copy of the layout is read, so that its instances match the
# run's power table.
ir-top: python-deps
	python3 scripts/ir_grid.py --def $(IR_TOP_RUN)/layout/final.def --config signoff/dedup_top.toml \
	  --run $(IR_TOP_RUN) --limits signoff/dedup_top.limits.toml \
	  --block dedup_engine=$(IR_ENGINE_LEF),$(IR_ENGINE_RUN),signoff/dedup_engine.limits.toml \
	  --platform $(FLOW_HOME)/platforms/asap7
