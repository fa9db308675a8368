# SPEED GRADE 1.2 GHZ
# Release 1.1's function (the RTL with ECO 1's patch) laid out anew at 833 ps in release 1.0's outline and pins. Its
# sources are a copy of its own under GRADE_DIR. The layout runs release 1.0's scripts with the grade's settings,
# constraints and folders, passed to a second make.
GRADE_DIR ?= build/1g2
GRADE_SRC = $(GRADE_DIR)/src
GRADE_PATCHES = eco/eco1_rtl.patch eco/eco1_bench.patch
# The second make gets the copy's RTL as RTL_FILES, so the list of released sources is taken here on its own.
GRADE_RELEASED_RTL := $(sort $(wildcard rtl/*.sv))
GRADE_COPIED = design.json $(GRADE_RELEASED_RTL) $(sort $(wildcard tb/*.sv tb/macros/*.sv tb/cells/*.sv))
GRADE_DESIGN = $(GRADE_DIR)/design.json
GRADE_RTL = $(addprefix $(GRADE_SRC)/,$(GRADE_RELEASED_RTL))
GRADE_SDC_FUNC = constraints/hayward_bru_1g2_func.sdc
GRADE_SDC_SHIFT = constraints/hayward_bru_1g2_shift.sdc
GRADE_SDC_FLOW = constraints/hayward_bru_1g2_flow.sdc
GRADE_CONFIG = signoff/$(TOP)_1g2.toml

.PHONY: 1g2-src
1g2-src: $(GRADE_DESIGN)

$(eval $(call content_sum,$(GRADE_DIR)/src.sum,$(GRADE_COPIED) $(GRADE_PATCHES) eco/copy_design.py))

$(GRADE_DESIGN): $(GRADE_DIR)/src.sum
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp --parents $(GRADE_COPIED) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 eco/copy_design.py $(GRADE_SRC)/design.json $(GRADE_SRC) $@ --clock clk=0.833 \
	  --sdc $(GRADE_SDC_FUNC) --sdc $(GRADE_SDC_SHIFT)

# THE GRADE'S VARIABLES
GRADE_VARS = SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_SDC=$(GRADE_SDC_FUNC) RTL_FILES="$(GRADE_RTL)" \
  FLOW_DIR=$(GRADE_DIR)/flow FLOW_SETTINGS=flow/settings_1g2.tcl FLOW_SDC=$(GRADE_SDC_FLOW) \
  FLOW_SDC_FUNC=$(GRADE_SDC_FUNC) FLOW_SDC_SHIFT=$(GRADE_SDC_SHIFT) VIEW_DIR=$(GRADE_DIR)/views \
  CHECK_DIR=$(GRADE_DIR)/checks CHECK_SDC_PREFIX=constraints/hayward_bru_1g2 \
  ECO_PARASITICS=build/signoff/hayward_bru_1g2/parasitics RELEASE_DIR=views/1g2 \
  HANDOFF_TABLES=doc/handoff_tables_1g2.rst CONFIG=$(GRADE_CONFIG) EARLY_OUT=$(GRADE_DIR)/signoff-early \
  EQUIV_DIR=$(GRADE_DIR)/equiv EQUIV_DESIGN=$(GRADE_DESIGN) SIM_DESIGN=$(GRADE_DESIGN) \
  XCHECK_BENCH=$(GRADE_SRC)/tb/bru_xcheck_tb.sv SIM_DIR=$(GRADE_DIR)/sim SIM_PERIOD=+period_ns=0.833
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

# SYNTHESIS, LAYOUT AND VIEWS
# The final layout is the ECO stage's where the grade has one (1g2-eco), else the finish stage's.
GRADE_FINAL ?= 6_final
GRADE_FINAL_VARS = VIEW_DB=$(GRADE_DIR)/flow/$(GRADE_FINAL).odb VIEW_GDS=$(GRADE_DIR)/flow/$(GRADE_FINAL).gds \
  FINAL_DB=$(GRADE_DIR)/flow/$(GRADE_FINAL).odb

.PHONY: 1g2-synth 1g2-floorplan 1g2-place 1g2-cts 1g2-route 1g2-gds 1g2-eco 1g2-views 1g2-release-views
1g2-synth: $(GRADE_DESIGN)
	@$(GRADE_MAKE) synth

1g2-floorplan 1g2-place 1g2-cts 1g2-route: 1g2-%: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $*

1g2-gds: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(GRADE_DIR)/flow/$(GRADE_FINAL).gds

1g2-eco: $(GRADE_DESIGN)
	@$(GRADE_MAKE) eco

1g2-views: 1g2-gds
	@$(GRADE_MAKE) $(GRADE_FINAL_VARS) views

1g2-release-views: 1g2-views
	@$(GRADE_MAKE) $(GRADE_FINAL_VARS) release-views

# CHECKS
# The project's own checks on the grade's layout, the four-state run of its RTL, and in CI the placed design's
# constraint check, the floorplan check, the early sign-off and the equivalence of the placed netlist.
.PHONY: 1g2-checks 1g2-xcheck 1g2-function 1g2-place-check 1g2-check-floorplan 1g2-early 1g2-equiv
1g2-checks: 1g2-views
	@$(GRADE_MAKE) $(GRADE_FINAL_VARS) checks

1g2-xcheck: $(GRADE_DESIGN)
	@$(GRADE_MAKE) xcheck

1g2-place-check 1g2-check-floorplan 1g2-early 1g2-equiv: 1g2-%: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $*

1g2-function: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(GRADE_DIR)/signoff-function

# PICTURES
.PHONY: 1g2-picture
1g2-picture: 1g2-gds
	@mkdir -p doc/images $(GRADE_DIR)/flow/logs
	IMAGE_DEF=$(GRADE_DIR)/flow/$(GRADE_FINAL).def IMAGE_DUMP=$(GRADE_DIR)/flow/picture.tsv \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture_dump.tcl > $(GRADE_DIR)/flow/logs/picture_dump.log 2>&1 \
	  || { tail -5 $(GRADE_DIR)/flow/logs/picture_dump.log; exit 1; }
	IMAGE_DUMP=$(GRADE_DIR)/flow/picture.tsv IMAGE_UNITS=doc/images/placement_units_1g2.png \
	  IMAGE_LAYOUT="final layout of the 1.2 GHz grade" \
	  IMAGE_CLOCK=doc/images/clock_tree_1g2.png \
	  $(KLAYOUT) -zz -r flow/picture_render.py > $(GRADE_DIR)/flow/logs/picture_render.log 2>&1 \
	  || { tail -5 $(GRADE_DIR)/flow/logs/picture_render.log; exit 1; }
