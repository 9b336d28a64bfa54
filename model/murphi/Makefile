# Protocol models of the lookup path, checked with rumur

BUILD ?= ../../build/murphi
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

MODELS := lookup_exchange shard_pipeline

.PHONY: all mutants $(MODELS)

all: $(MODELS)

# A run passes only when the verifier exits 0 and says so. A time-out
# exits 124 and fails like an error.
$(MODELS):
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$@.c $@.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired' $(BUILD)/$@.log | tail -n 1; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	    grep -E 'failed|error|Deadlock' $(BUILD)/$@.log | head -n 5; \
	    echo "$@: FAIL (exit $$status, log in $(BUILD)/$@.log)"; \
	    exit 1; \
	  fi; \
	  echo "$@: pass"

# Known bugs put into a copy of a model, one a line of mutants.txt as the
# model and a sed edit. Every one must be caught.
mutants:
	@mkdir -p $(BUILD)/mutants
	@failed=0; index=0; \
	while read -r model edit; do \
	  index=$$((index + 1)); \
	  name=$(BUILD)/mutants/$$model.$$index; \
	  sed "$$edit" $$model.m > $$name.m; \
	  if cmp -s $$model.m $$name.m; then \
	    echo "mutant $$index ($$model): '$$edit' changed nothing"; failed=1; continue; \
	  fi; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $$name.c $$name.m && \
	  $(CC) -O2 -mcx16 -o $$name $$name.c -lpthread || { failed=1; continue; }; \
	  timeout $(TIME_LIMIT) $$name > $$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace' $$name.log; then \
	    echo "mutant $$index ($$model, $$edit): caught: $$(grep -m 1 -E 'failed|Deadlock|undefined|liveness' $$name.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "mutant $$index ($$model, $$edit): NOT caught (exit $$status)"; failed=1; \
	  fi; \
	done < mutants.txt; \
	exit $$failed
