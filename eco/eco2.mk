# RELEASE 2.3: TILE PARITY (ECO 2) ON THE COMPACT DERIVATIVE
# The compact derivative's sources with ECO 2's changes to the RTL, the reference model and the bench, which are
# patches applied to a copy of the derivative's design (the build's copy: release 1.1's RTL with the clock-gating
# patch) under ECO2_DIR. Its synthesis, layout, sign-off configuration and bench read that copy.
ECO2_DIR ?= build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)
ECO2_DESIGN = $(ECO2_DIR)/design.json
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(LP_RELEASED_RTL))
ECO2_CONFIG = signoff/$(TOP)_eco2.toml

.PHONY: eco2-src
eco2-src: $(ECO2_DESIGN)

$(eval $(call content_sum,$(ECO2_DIR)/src.sum,$(LP_DIR)/src.sum $(ECO2_PATCHES) eco/copy_design.py))

# The copy is taken from the build's patched copy, and gets the derivative's mode constraints, which the ECO keeps.
$(ECO2_DESIGN): $(ECO2_DIR)/src.sum $(LP_DESIGN)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cd $(LP_SRC) && cp --parents $(LP_COPIED) $(CURDIR)/$(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	python3 eco/copy_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) $@ --sdc $(COMPACT_SDC_FUNC) --sdc $(COMPACT_SDC_SHIFT)

$(ECO2_RTL): $(ECO2_DESIGN)
	@test -f $@

# THE RELEASE'S VARIABLES
# Release 2.3 is laid out anew with the compact derivative's scripts, settings and constraints, in its own folders,
# passed to a second make.
ECO2_VARS = SYNTH_DIR=$(ECO2_DIR)/synth SYNTH_SDC=$(LP_SDC_FUNC) RTL_FILES="$(ECO2_RTL)" \
  FLOW_DIR=$(ECO2_DIR)/flow FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_SDC=$(COMPACT_SDC_FLOW) \
  FLOW_SDC_FUNC=$(COMPACT_SDC_FUNC) FLOW_SDC_SHIFT=$(COMPACT_SDC_SHIFT) VIEW_DIR=$(ECO2_DIR)/views \
  CHECK_DIR=$(ECO2_DIR)/checks CHECK_SDC_PREFIX=constraints/hayward_bru_compact \
  ECO_PARASITICS=build/signoff/hayward_bru_eco2/parasitics RELEASE_DIR=views/eco2 \
  HANDOFF_TABLES=doc/handoff_tables_eco2.rst CONFIG=$(ECO2_CONFIG) EARLY_OUT=$(ECO2_DIR)/signoff-early \
  EQUIV_DIR=$(ECO2_DIR)/equiv EQUIV_DESIGN=$(ECO2_DESIGN) SIM_DESIGN=$(ECO2_DESIGN) \
  XCHECK_BENCH=$(ECO2_SRC)/tb/bru_xcheck_tb.sv SIM_DIR=$(ECO2_DIR)/sim
ECO2_MAKE = $(MAKE) --no-print-directory $(ECO2_VARS)
ECO2_SYNTH = $(ECO2_DIR)/synth/hayward_bru.v

# SYNTHESIS, LAYOUT AND VIEWS
# The final layout is the ECO stage's where the release has one (eco2-eco), else the finish stage's.
ECO2_FINAL ?= 6_final
ECO2_FINAL_VARS = VIEW_DB=$(ECO2_DIR)/flow/$(ECO2_FINAL).odb VIEW_GDS=$(ECO2_DIR)/flow/$(ECO2_FINAL).gds \
  FINAL_DB=$(ECO2_DIR)/flow/$(ECO2_FINAL).odb

.PHONY: eco2-synth eco2-floorplan eco2-place eco2-cts eco2-route eco2-gds eco2-eco eco2-views eco2-release-views
eco2-synth: $(ECO2_DESIGN)
	@$(ECO2_MAKE) synth

eco2-floorplan eco2-place eco2-cts eco2-route: eco2-%: $(ECO2_DESIGN)
	@$(ECO2_MAKE) $*

eco2-gds: $(ECO2_DESIGN)
	@$(ECO2_MAKE) $(ECO2_DIR)/flow/$(ECO2_FINAL).gds

eco2-eco: $(ECO2_DESIGN)
	@$(ECO2_MAKE) eco

eco2-views: eco2-gds $(ECO2_DIR)/views/release/hayward_bru_spares.csv
	@$(ECO2_MAKE) $(ECO2_FINAL_VARS) views

eco2-release-views: eco2-views
	@$(ECO2_MAKE) $(ECO2_FINAL_VARS) release-views
	cp $(ECO2_DIR)/views/release/hayward_bru_spares.csv views/eco2/

# SPARE TABLE
# Every spare cell of the final layout with its master and place, for a metal-only fix at the top level.
$(eval $(call content_sum,$(ECO2_DIR)/views/spares.sum,$(ECO2_DIR)/flow/$(ECO2_FINAL).odb flow/spare_table.tcl))

$(ECO2_DIR)/views/release/hayward_bru_spares.csv: $(ECO2_DIR)/views/spares.sum
	@mkdir -p $(@D)
	VIEW_DB=$(ECO2_DIR)/flow/$(ECO2_FINAL).odb SPARE_TABLE=$@ \
	  $(PNR) -log $(ECO2_DIR)/views/spares.log flow/spare_table.tcl > /dev/null \
	  || { tail -20 $(ECO2_DIR)/views/spares.log; exit 1; }

# CHECKS
# The compact derivative's checks on the release's layout, the spare check on its final database, the four-state
# run of its RTL, and the placed design's constraint check, the floorplan check, the early sign-off and the
# equivalence of the placed netlist.
.PHONY: eco2-checks eco2-check-spares eco2-xcheck eco2-place-check eco2-check-floorplan eco2-early eco2-equiv
eco2-checks: eco2-views
	@$(ECO2_MAKE) $(ECO2_FINAL_VARS) checks

eco2-check-spares: $(ECO2_DESIGN)
	@$(ECO2_MAKE) $(ECO2_DIR)/flow/$(ECO2_FINAL).odb
	@mkdir -p $(ECO2_DIR)/checks
	@FLOW_SETTINGS=$(COMPACT_SETTINGS) CHECK_DB=$(ECO2_DIR)/flow/$(ECO2_FINAL).odb \
	  $(PNR) -log $(ECO2_DIR)/checks/spares.log checks/spares.tcl > /dev/null; \
	  status=$$?; $(CHECK_LOG) $(ECO2_DIR)/checks/spares.log; exit $$status

eco2-xcheck: $(ECO2_DESIGN)
	@$(ECO2_MAKE) xcheck

eco2-place-check eco2-check-floorplan eco2-early eco2-equiv: eco2-%: $(ECO2_DESIGN)
	@$(ECO2_MAKE) $*

# SIGN-OFF
# CI runs the patched copy's bench; its coverage, mutants and planted faults run in the whole sign-off, and
# eco2-function runs them alone.
.PHONY: eco2-bench eco2-function
eco2-bench: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench -j $(JOBS) --out $(ECO2_DIR)/signoff-bench

eco2-function: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(JOBS) \
	  --out $(ECO2_DIR)/signoff-function

# PICTURES
.PHONY: eco2-picture
eco2-picture: eco2-gds
	@mkdir -p doc/images $(ECO2_DIR)/flow/logs
	IMAGE_DEF=$(ECO2_DIR)/flow/$(ECO2_FINAL).def IMAGE_DUMP=$(ECO2_DIR)/flow/picture.tsv \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture_dump.tcl > $(ECO2_DIR)/flow/logs/picture_dump.log 2>&1 \
	  || { tail -5 $(ECO2_DIR)/flow/logs/picture_dump.log; exit 1; }
	IMAGE_DUMP=$(ECO2_DIR)/flow/picture.tsv IMAGE_UNITS=doc/images/placement_units_eco2.png \
	  IMAGE_LAYOUT="final layout of release 2.3" \
	  IMAGE_CLOCK=doc/images/clock_tree_eco2.png \
	  $(KLAYOUT) -zz -r flow/picture_render.py > $(ECO2_DIR)/flow/logs/picture_render.log 2>&1 \
	  || { tail -5 $(ECO2_DIR)/flow/logs/picture_render.log; exit 1; }
