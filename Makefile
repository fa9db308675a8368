TOP        := hayward_bru
CONFIG     := signoff/$(TOP).toml
BUILD      := build
SIGNOFF    ?= signoff
JOBS       ?= 8

export TMPDIR := /tmp

.PHONY: all test signoff release early bench function mutants coverage place-check picture clean

all: signoff

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/backend.mk
include checks/checks.mk
include eco/eco1.mk
include flow/grade_1g2.mk
include flow/lp.mk
include flow/compact.mk
include eco/eco2.mk
include flow/wbank.mk
include tools/duty.mk
include tools/equiv.mk
include tools/power.mk
include tools/compare.mk

# SIGN-OFF
# The whole sign-off command on the final layouts of release 1.0, release 1.1 (ECO 1), the 1.2 GHz grade, the
# low-power build, the compact derivative, release 2.3 (ECO 2) and the two-bank derivative, then the project's own
# checks on all seven, which the command does not make. SIGNOFF_ARGS adds options of the sign-off command, such as --release or
# --record, and ECO1_SIGNOFF_ARGS, GRADE_SIGNOFF_ARGS, LP_SIGNOFF_ARGS, COMPACT_SIGNOFF_ARGS, ECO2_SIGNOFF_ARGS and
# WBANK_SIGNOFF_ARGS those of one level's run alone.
SIGNOFF_ARGS ?=
ECO1_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
GRADE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
LP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
COMPACT_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO2_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
# The two-bank derivative's run writes its own record, as its sign-off asks, except in a release, which compares
# every level with its record.
WBANK_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS) $(if $(filter --release,$(SIGNOFF_ARGS)),,--record)

# The seven runs are targets of their own, so that SIGNOFF_LANES of them can run side by side; each writes only its
# own folder under build/signoff and plants its faults in a copy of the project. Their output is kept together by run.
SIGNOFF_LANES ?= 1
SIGNOFF_RUNS = signoff-run-base signoff-run-eco1 signoff-run-1g2 signoff-run-lp signoff-run-compact signoff-run-eco2 \
  signoff-run-wbank

signoff: gds views eco1-views eco1-synth 1g2-views lp-views compact-views eco2-views eco2-synth wbank-views \
  $(WBANK_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_LANES) --output-sync=target $(SIGNOFF_RUNS) || status=1; \
	$(MAKE) --no-print-directory checks xcheck || status=1; \
	$(MAKE) --no-print-directory eco1-checks eco1-xcheck || status=1; \
	$(MAKE) --no-print-directory 1g2-checks 1g2-xcheck || status=1; \
	$(MAKE) --no-print-directory lp-checks lp-xcheck lp-check-power || status=1; \
	$(MAKE) --no-print-directory compact-checks compact-check-pins compact-check-spares \
	  COMPACT_SPARE_DB=$(COMPACT_DIR)/flow/$(COMPACT_FINAL).odb || status=1; \
	$(MAKE) --no-print-directory eco2-checks eco2-check-spares eco2-xcheck || status=1; \
	$(MAKE) --no-print-directory wbank-checks wbank-check-lef-pins wbank-check-spares wbank-check-spares-fails wbank-xcheck \
	  WBANK_SPARE_DB=$(WBANK_DIR)/flow/$(WBANK_FINAL).odb || status=1; \
	exit $$status

.PHONY: $(SIGNOFF_RUNS)
signoff-run-base:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS)

signoff-run-eco1:
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) $(ECO1_SIGNOFF_ARGS)

signoff-run-1g2:
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(JOBS) $(GRADE_SIGNOFF_ARGS)

signoff-run-lp:
	$(SIGNOFF) run $(LP_CONFIG) -j $(JOBS) $(LP_SIGNOFF_ARGS)

signoff-run-compact:
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(JOBS) $(COMPACT_SIGNOFF_ARGS)

signoff-run-eco2:
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(JOBS) $(ECO2_SIGNOFF_ARGS)

signoff-run-wbank:
	$(SIGNOFF) run $(WBANK_CONFIG) -j $(JOBS) $(WBANK_SIGNOFF_ARGS)

# RELEASE
# The whole sign-off with the release bars, under which no item may be open, then the project's own checks. Three
# runs go side by side at 5 threads each on 15 cores, since each run has long stretches on a few threads.
RELEASE_LANES ?= 3
RELEASE_JOBS ?= 5

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release SIGNOFF_LANES=$(RELEASE_LANES) JOBS=$(RELEASE_JOBS)

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# The bench, its coverage and its mutants, as CI runs them.
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff-function

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff-coverage

# MUTANT PROOF
# The mutant that survives at bru_map_fetch.sv:98 (the fetch position's enable stuck high) changes no output, because
# that enable is high whenever the position would step. The proof shows the invariant, and its wrong twin must fail.
.PHONY: proof-map-fetch
proof-map-fetch:
	@mkdir -p $(BUILD)/proofs
	cd tests/cases/map_fetch_invariant && sby -f --prefix $(abspath $(BUILD))/proofs/map_fetch map_fetch_invariant.sby \
	  > $(abspath $(BUILD))/proofs/map_fetch.log 2>&1; status=$$?; \
	  grep -E 'DONE' $(abspath $(BUILD))/proofs/map_fetch.log; exit $$status

clean:
	rm -rf $(BUILD)/*

# PLACED DESIGN
# Constraints that match nothing, unconstrained endpoints, illegal macros and unconnected supplies.
place-check: $(FLOW_DIR)/2_place.odb
	@$(FLOW_ENV) $(PNR) -log $(FLOW_DIR)/logs/place_check.log flow/check_global.tcl > /dev/null; status=$$?; \
	  grep -E '^(unmatched|unconstrained|spare|macro|illegal|supply|unconnected|setup check)' $(FLOW_DIR)/logs/place_check.log; exit $$status

EARLY_OUT ?= $(BUILD)/signoff-early

early: $(FLOW_DIR)/2_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/2_place.def --out $(EARLY_OUT)

# CI
# Each step runs even when an earlier one fails, and the last line counts them. The steps are grouped by the layout
# whose files they build, and TEST_JOBS groups run side by side once the patched copies are made, so that no two
# groups write the same file. Coverage and mutants run here on release 1.0's RTL. For the other configurations the
# bench runs alone, and their coverage, mutants and planted faults, the four-state runs but release 1.0's and
# release 1.1's, the layouts past placement and the whole sign-off command are left to make signoff.
TEST_GROUPS = base eco1 1g2 lp eco2 wbank
TEST_base = function place-check equiv early check-floorplan xcheck proof-map-fetch
TEST_eco1 = eco1-bench eco1-xcheck eco1-place-check eco1-check-floorplan eco1-early eco1-equiv
TEST_1g2 = 1g2-place-check 1g2-check-floorplan 1g2-early 1g2-equiv
TEST_lp = lp-bench lp-place-check lp-check-floorplan lp-early lp-equiv lp-check-power-fails proof-sram-gate lp-compare \
  lp-compare-fails compact-place-check compact-check-floorplan compact-check-pins compact-check-pins-fails \
  compact-check-spares compact-check-spares-fails compact-early compact-equiv
TEST_eco2 = eco2-bench eco2-compare eco2-compare-fails eco2-place-check eco2-check-floorplan eco2-early eco2-equiv
TEST_wbank = wbank-bench wbank-place-check wbank-check-floorplan wbank-early wbank-equiv wbank-compare \
  wbank-compare-fails wbank-check-lef-pins wbank-check-lef-pins-fails
TEST_STEPS = $(foreach group,$(TEST_GROUPS),$(TEST_$(group)))
TEST_JOBS ?= 3
TEST_DIR = $(BUILD)/test

.PHONY: test test-group
test:
	@rm -rf $(TEST_DIR) && mkdir -p $(TEST_DIR)
	@$(MAKE) --no-print-directory sources > $(TEST_DIR)/sources.log 2>&1 && touch $(TEST_DIR)/sources.pass; true
	@printf '%s\n' $(TEST_GROUPS) | xargs -P $(TEST_JOBS) -I {} $(MAKE) --no-print-directory test-group GROUP={}
	@passed=0; failed=0; \
	for step in sources $(TEST_STEPS); do \
	  if [ -f $(TEST_DIR)/$$step.pass ]; then passed=$$((passed + 1)); \
	  else echo "--- $$step"; tail -40 $(TEST_DIR)/$$step.log 2>/dev/null; failed=$$((failed + 1)); fi; \
	done; \
	for step in sources $(TEST_STEPS); do \
	  if [ -f $(TEST_DIR)/$$step.pass ]; then echo "PASS $$step"; else echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The patched copies that several groups read.
.PHONY: sources
sources: eco1-src 1g2-src lp-src compact-src eco2-src wbank-src

# One group's steps in turn, each step's output in its own log and its verdict in a file of its own.
test-group:
	@for step in $(TEST_$(GROUP)); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(TEST_DIR)/$$step.log 2>&1; then touch $(TEST_DIR)/$$step.pass; verdict=PASS; \
	  else verdict=FAIL; fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done

# PICTURE
# The placement coloured by unit and the clock tree, drawn from a table of the final DEF's cells, nets and clock wires.
picture: $(FLOW_DIR)/6_final.def flow/picture_dump.tcl flow/picture_render.py
	@mkdir -p doc/images
	IMAGE_DEF=$(FLOW_DIR)/6_final.def IMAGE_DUMP=$(FLOW_DIR)/picture.tsv \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture_dump.tcl > $(FLOW_DIR)/logs/picture_dump.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/logs/picture_dump.log; exit 1; }
	IMAGE_DUMP=$(FLOW_DIR)/picture.tsv IMAGE_UNITS=doc/images/placement_units.png IMAGE_CLOCK=doc/images/clock_tree.png \
	  $(KLAYOUT) -zz -r flow/picture_render.py > $(FLOW_DIR)/logs/picture_render.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/logs/picture_render.log; exit 1; }
