# COMPACT DERIVATIVE AT 1.1 GHZ
# Release 2.1's low-power function in a die of at most 80% of release 1.0's, with release 1.0's ports in their order
# on each edge and spare-cell islands. The derivative takes the build's copy of the RTL and bench and the build's
# synthesized netlist, made by the same target from the same RTL and constraints, and lays it out anew with its own
# settings, constraints and folders, passed to a second make.
COMPACT_DIR ?= build/compact
COMPACT_DESIGN = $(COMPACT_DIR)/design.json
COMPACT_SDC_FUNC = constraints/hayward_bru_compact_func.sdc
COMPACT_SDC_SHIFT = constraints/hayward_bru_compact_shift.sdc
COMPACT_SDC_FLOW = constraints/hayward_bru_compact_flow.sdc
COMPACT_CONFIG = signoff/$(TOP)_compact.toml
COMPACT_SETTINGS ?= flow/settings_compact.tcl

# The build's design description with the derivative's mode constraints.
$(eval $(call content_sum,$(COMPACT_DIR)/design.sum,$(LP_DIR)/src.sum eco/copy_design.py))

$(COMPACT_DESIGN): $(COMPACT_DIR)/design.sum $(LP_DESIGN)
	python3 eco/copy_design.py $(LP_SRC)/design.json $(LP_SRC) $@ --sdc $(COMPACT_SDC_FUNC) --sdc $(COMPACT_SDC_SHIFT)

# THE DERIVATIVE'S VARIABLES
COMPACT_VARS = SYNTH_DIR=$(LP_DIR)/synth SYNTH_SDC=$(LP_SDC_FUNC) RTL_FILES="$(LP_RTL)" \
  FLOW_DIR=$(COMPACT_DIR)/flow FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_SDC=$(COMPACT_SDC_FLOW) \
  FLOW_SDC_FUNC=$(COMPACT_SDC_FUNC) FLOW_SDC_SHIFT=$(COMPACT_SDC_SHIFT) VIEW_DIR=$(COMPACT_DIR)/views \
  CHECK_DIR=$(COMPACT_DIR)/checks CHECK_SDC_PREFIX=constraints/hayward_bru_compact \
  ECO_PARASITICS=build/signoff/hayward_bru_compact/parasitics RELEASE_DIR=views/compact \
  HANDOFF_TABLES=doc/handoff_tables_compact.rst CONFIG=$(COMPACT_CONFIG) EARLY_OUT=$(COMPACT_DIR)/signoff-early \
  EQUIV_DIR=$(COMPACT_DIR)/equiv EQUIV_DESIGN=$(COMPACT_DESIGN) SIM_DESIGN=$(COMPACT_DESIGN) \
  XCHECK_BENCH=$(LP_SRC)/tb/bru_xcheck_tb.sv SIM_DIR=$(COMPACT_DIR)/sim
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS)

# LAYOUT AND VIEWS
# The final layout is the ECO stage's where the derivative has one (compact-eco), else the finish stage's.
COMPACT_FINAL ?= 6_final
COMPACT_FINAL_VARS = VIEW_DB=$(COMPACT_DIR)/flow/$(COMPACT_FINAL).odb VIEW_GDS=$(COMPACT_DIR)/flow/$(COMPACT_FINAL).gds \
  FINAL_DB=$(COMPACT_DIR)/flow/$(COMPACT_FINAL).odb

.PHONY: compact-src compact-floorplan compact-place compact-cts compact-route compact-gds compact-eco compact-views \
  compact-release-views
compact-src: $(COMPACT_DESIGN)

compact-floorplan compact-place compact-cts compact-route: compact-%: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $*

compact-gds: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $(COMPACT_DIR)/flow/$(COMPACT_FINAL).gds

compact-eco: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) eco

compact-views: compact-gds $(COMPACT_DIR)/views/release/hayward_bru_spares.csv
	@$(COMPACT_MAKE) $(COMPACT_FINAL_VARS) views

compact-release-views: compact-views
	@$(COMPACT_MAKE) $(COMPACT_FINAL_VARS) release-views
	cp $(COMPACT_DIR)/views/release/hayward_bru_spares.csv views/compact/

# SPARE TABLE
# Every spare cell of the final layout with its master and place, for a metal-only fix at the top level.
$(eval $(call content_sum,$(COMPACT_DIR)/views/spares.sum,$(COMPACT_DIR)/flow/$(COMPACT_FINAL).odb flow/spare_table.tcl))

$(COMPACT_DIR)/views/release/hayward_bru_spares.csv: $(COMPACT_DIR)/views/spares.sum
	@mkdir -p $(@D)
	VIEW_DB=$(COMPACT_DIR)/flow/$(COMPACT_FINAL).odb SPARE_TABLE=$@ \
	  $(PNR) -log $(COMPACT_DIR)/views/spares.log flow/spare_table.tcl > /dev/null \
	  || { tail -20 $(COMPACT_DIR)/views/spares.log; exit 1; }

# CHECKS
# The project's own checks on the derivative's layout, the four-state run, and in CI the placed design's constraint
# check, the floorplan check, the early sign-off and the equivalence of the placed netlist.
.PHONY: compact-checks compact-xcheck compact-place-check compact-check-floorplan compact-early compact-equiv
compact-checks: compact-views
	@$(COMPACT_MAKE) $(COMPACT_FINAL_VARS) checks

compact-xcheck: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) xcheck

compact-place-check compact-check-floorplan compact-early compact-equiv: compact-%: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $*

# PICTURES
.PHONY: compact-picture
compact-picture: compact-gds
	@mkdir -p doc/images $(COMPACT_DIR)/flow/logs
	IMAGE_DEF=$(COMPACT_DIR)/flow/$(COMPACT_FINAL).def IMAGE_DUMP=$(COMPACT_DIR)/flow/picture.tsv \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture_dump.tcl > $(COMPACT_DIR)/flow/logs/picture_dump.log 2>&1 \
	  || { tail -5 $(COMPACT_DIR)/flow/logs/picture_dump.log; exit 1; }
	IMAGE_DUMP=$(COMPACT_DIR)/flow/picture.tsv IMAGE_UNITS=doc/images/placement_units_compact.png \
	  IMAGE_LAYOUT="final layout of the compact derivative" \
	  IMAGE_CLOCK=doc/images/clock_tree_compact.png \
	  $(KLAYOUT) -zz -r flow/picture_render.py > $(COMPACT_DIR)/flow/logs/picture_render.log 2>&1 \
	  || { tail -5 $(COMPACT_DIR)/flow/logs/picture_render.log; exit 1; }

# PIN RULES
# No pin behind a macro's keep-out and one layer data bit a row in bit order, on the derivative's floorplan. The
# second target scales release 1.0's pins into the die along their edges, which breaks both rules, and passes only
# when the check fails on that database for those reasons.
COMPACT_PIN_DB = $(COMPACT_DIR)/flow/1_1_floorplan.odb
COMPACT_BAD_PIN_DB = $(COMPACT_DIR)/checks/scaled_pins.odb

.PHONY: compact-check-pins compact-check-pins-fails
compact-check-pins: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $(COMPACT_PIN_DB)
	@mkdir -p $(COMPACT_DIR)/checks
	@CHECK_DB=$(COMPACT_PIN_DB) CHECK_HALO=1.0 $(PNR) -log $(COMPACT_DIR)/checks/pins.log checks/pins.tcl > /dev/null; \
	  status=$$?; $(CHECK_LOG) $(COMPACT_DIR)/checks/pins.log; exit $$status

compact-check-pins-fails: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $(COMPACT_PIN_DB)
	@mkdir -p $(COMPACT_DIR)/checks
	@CHECK_DB=$(COMPACT_PIN_DB) PIN_ABSTRACT=views/hayward_bru.lef BAD_DB=$(COMPACT_BAD_PIN_DB) \
	  $(PNR) -log $(COMPACT_DIR)/checks/scaled_pins.log tests/cases/pin_rules/scaled_pins.tcl > /dev/null \
	  || { tail -5 $(COMPACT_DIR)/checks/scaled_pins.log; exit 1; }
	@if CHECK_DB=$(COMPACT_BAD_PIN_DB) CHECK_HALO=1.0 $(PNR) -log $(COMPACT_DIR)/checks/pins_scaled.log checks/pins.tcl \
	  > /dev/null; then echo "the pin check passed on scaled pins"; exit 1; fi
	@behind=$$(grep -c ' lies behind ' $(COMPACT_DIR)/checks/pins_scaled.log); \
	  shared=$$(grep -c '^layer_tdata.* is in row ' $(COMPACT_DIR)/checks/pins_scaled.log); \
	  echo "pin check on scaled pins: $$behind pins behind a macro, $$shared layer bits out of their own row"; \
	  test $$behind -gt 0 && test $$shared -gt 0

# SPARE CELLS
# Every island's mix, tied inputs, open outputs, spare flops off the chains with tied clocks and not dont_touch,
# and every standard cell within 15 um of an island. The second target spoils a good placed database three ways
# (an island deleted, an island's AOI22 deleted, a spare output connected), and passes only when the check passes
# on the good one and fails on each bad one with the fault that the spoiling script names.
COMPACT_SPARE_DB ?= $(COMPACT_DIR)/flow/2_place.odb
COMPACT_SPARE_BAD = $(COMPACT_DIR)/checks/spares_bad

.PHONY: compact-check-spares compact-check-spares-fails
compact-check-spares: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $(COMPACT_SPARE_DB)
	@mkdir -p $(COMPACT_DIR)/checks
	@FLOW_SETTINGS=$(COMPACT_SETTINGS) CHECK_DB=$(COMPACT_SPARE_DB) \
	  $(PNR) -log $(COMPACT_DIR)/checks/spares.log checks/spares.tcl > /dev/null; \
	  status=$$?; $(CHECK_LOG) $(COMPACT_DIR)/checks/spares.log; exit $$status

compact-check-spares-fails: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $(COMPACT_DIR)/flow/2_place.odb
	@mkdir -p $(COMPACT_SPARE_BAD)
	@FLOW_SETTINGS=$(COMPACT_SETTINGS) CHECK_DB=$(COMPACT_DIR)/flow/2_place.odb $(PNR) -log $(COMPACT_SPARE_BAD)/good.log \
	  checks/spares.tcl > /dev/null || { $(CHECK_LOG) $(COMPACT_SPARE_BAD)/good.log; \
	  echo "spare check fails on the placed database"; exit 1; }
	@for case in island aoi22 output; do \
	  GOOD_DB=$(COMPACT_DIR)/flow/2_place.odb BAD_CASE=$$case BAD_DB=$(COMPACT_SPARE_BAD)/$$case.odb \
	    $(PNR) -log $(COMPACT_SPARE_BAD)/$$case.log tests/cases/spares/bad_database.tcl > /dev/null || \
	    { tail -5 $(COMPACT_SPARE_BAD)/$$case.log; exit 1; }; \
	  expected=$$(sed -n 's/^expect //p' $(COMPACT_SPARE_BAD)/$$case.log); \
	  FLOW_SETTINGS=$(COMPACT_SETTINGS) CHECK_DB=$(COMPACT_SPARE_BAD)/$$case.odb \
	    $(PNR) -log $(COMPACT_SPARE_BAD)/check_$$case.log checks/spares.tcl > /dev/null; status=$$?; \
	  if [ $$status -ne 1 ] || [ -z "$$expected" ] || ! grep -qxF "$$expected" $(COMPACT_SPARE_BAD)/check_$$case.log; then \
	    echo "spare check did not fail on $$case as expected (exit $$status, expected: $$expected)"; exit 1; fi; \
	  echo "spare check fails on $$case: $$expected"; \
	done
