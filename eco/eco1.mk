# RELEASE 1.1: START-OF-TILE FLAG (ECO 1)
# Release 1.0's sources with ECO 1's changes to the RTL, the reference model and the bench, which are patches applied
# to a copy under ECO1_DIR. Its synthesis, layout, sign-off configuration and bench read that copy.
ECO1_DIR ?= build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))
# The second make gets the copy's RTL as RTL_FILES, so the list of released sources is taken here on its own.
ECO1_RELEASED_RTL := $(sort $(wildcard rtl/*.sv))
ECO1_COPIED = design.json $(ECO1_RELEASED_RTL) $(sort $(wildcard tb/*.sv tb/macros/*.sv tb/cells/*.sv))
ECO1_DESIGN = $(ECO1_DIR)/design.json
ECO1_CONFIG = signoff/$(TOP)_eco1.toml

.PHONY: eco1-src
eco1-src: $(ECO1_DESIGN)

$(eval $(call content_sum,$(ECO1_DIR)/src.sum,$(ECO1_COPIED) $(ECO1_PATCHES) eco/copy_design.py))

$(ECO1_DESIGN): $(ECO1_DIR)/src.sum
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 eco/copy_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

$(addprefix $(ECO1_SRC)/,$(ECO1_COPIED)): $(ECO1_DESIGN)
	@test -f $@

# THE RELEASE'S VARIABLES
# Release 1.1 is laid out anew with release 1.0's scripts, settings and constraints, in its own folders, passed to
# a second make.
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(ECO1_RELEASED_RTL))
ECO1_VARS = SYNTH_DIR=$(ECO1_DIR)/synth RTL_FILES="$(ECO1_RTL)" FLOW_DIR=$(ECO1_DIR)/flow VIEW_DIR=$(ECO1_DIR)/views \
  CHECK_DIR=$(ECO1_DIR)/checks ECO_PARASITICS=build/signoff/hayward_bru_eco1/parasitics RELEASE_DIR=views/eco1 \
  HANDOFF_TABLES=doc/handoff_tables_eco1.rst CONFIG=$(ECO1_CONFIG) EARLY_OUT=$(ECO1_DIR)/signoff-early \
  EQUIV_DIR=$(ECO1_DIR)/equiv EQUIV_DESIGN=$(ECO1_DESIGN) SIM_DESIGN=$(ECO1_DESIGN) \
  XCHECK_BENCH=$(ECO1_SRC)/tb/bru_xcheck_tb.sv SIM_DIR=$(ECO1_DIR)/sim
ECO1_MAKE = $(MAKE) --no-print-directory $(ECO1_VARS)
ECO1_SYNTH = $(ECO1_DIR)/synth/hayward_bru.v

# SYNTHESIS, LAYOUT AND VIEWS
# The final layout is the ECO stage's where the release has one (eco1-eco), else the finish stage's.
ECO1_FINAL ?= 6_final
ECO1_FINAL_VARS = VIEW_DB=$(ECO1_DIR)/flow/$(ECO1_FINAL).odb VIEW_GDS=$(ECO1_DIR)/flow/$(ECO1_FINAL).gds \
  FINAL_DB=$(ECO1_DIR)/flow/$(ECO1_FINAL).odb

.PHONY: eco1-synth eco1-floorplan eco1-place eco1-cts eco1-route eco1-gds eco1-eco eco1-views eco1-release-views
eco1-synth: $(ECO1_DESIGN)
	@$(ECO1_MAKE) synth

eco1-floorplan eco1-place eco1-cts eco1-route: eco1-%: $(ECO1_DESIGN)
	@$(ECO1_MAKE) $*

eco1-gds: $(ECO1_DESIGN)
	@$(ECO1_MAKE) $(ECO1_DIR)/flow/$(ECO1_FINAL).gds

eco1-eco: $(ECO1_DESIGN)
	@$(ECO1_MAKE) eco

eco1-views: eco1-gds
	@$(ECO1_MAKE) $(ECO1_FINAL_VARS) views

eco1-release-views: eco1-views
	@$(ECO1_MAKE) $(ECO1_FINAL_VARS) release-views

# CHECKS
# The project's own checks on the release's layout, the four-state run of its RTL, and the placed design's
# constraint check, the floorplan check, the early sign-off and the equivalence of the placed netlist.
.PHONY: eco1-checks eco1-xcheck eco1-place-check eco1-check-floorplan eco1-early eco1-equiv
eco1-checks: eco1-views
	@$(ECO1_MAKE) $(ECO1_FINAL_VARS) checks

eco1-xcheck: $(ECO1_DESIGN)
	@$(ECO1_MAKE) xcheck

eco1-place-check eco1-check-floorplan eco1-early eco1-equiv: eco1-%: $(ECO1_DESIGN)
	@$(ECO1_MAKE) $*

# SIGN-OFF
# CI runs the patched copy's bench alone; its coverage and mutants run in the whole sign-off, and eco1-function runs
# them alone.
.PHONY: eco1-bench eco1-function
eco1-bench: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench -j $(JOBS) --out $(ECO1_DIR)/signoff-bench

eco1-function: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(ECO1_DIR)/signoff-function

# PICTURES
.PHONY: eco1-picture
eco1-picture: eco1-gds
	@mkdir -p doc/images $(ECO1_DIR)/flow/logs
	IMAGE_DEF=$(ECO1_DIR)/flow/$(ECO1_FINAL).def IMAGE_DUMP=$(ECO1_DIR)/flow/picture.tsv \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture_dump.tcl > $(ECO1_DIR)/flow/logs/picture_dump.log 2>&1 \
	  || { tail -5 $(ECO1_DIR)/flow/logs/picture_dump.log; exit 1; }
	IMAGE_DUMP=$(ECO1_DIR)/flow/picture.tsv IMAGE_UNITS=doc/images/placement_units_eco1.png \
	  IMAGE_LAYOUT="final layout of release 1.1" \
	  IMAGE_CLOCK=doc/images/clock_tree_eco1.png \
	  $(KLAYOUT) -zz -r flow/picture_render.py > $(ECO1_DIR)/flow/logs/picture_render.log 2>&1 \
	  || { tail -5 $(ECO1_DIR)/flow/logs/picture_render.log; exit 1; }
