# Hayward-BRU block build. Tool command lines live in tools/; stage scripts in flow/.

TOP        := hayward_bru
CONFIG     := signoff/$(TOP).toml
BUILD      := build
SIGNOFF    ?= signoff
JOBS       ?= 8

export TMPDIR := /tmp

.PHONY: all test signoff signoff-run early bench mutants coverage checks clean

all: signoff

-include tools/tools.mk
-include tools/sim.mk
-include flow/flow.mk

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff-coverage

clean:
	rm -rf $(BUILD)/*
