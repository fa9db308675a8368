# TWO-BANK WEIGHT DERIVATIVE AT 1.1 GHZ
# Release 2.3's function (release 1.1's RTL with ECO 1's, the clock-gating and ECO 2's patches) with the weights of
# two networks in one 256-word macro and two parameter sets, laid out anew in release 1.0's outline and pins. The
# derivative's RTL, model and bench are patches applied to a copy of ECO 2's patched copy under WBANK_DIR. The layout
# runs release 1.0's scripts with the derivative's settings, constraints and folders, passed to a second make.
WBANK_DIR ?= build/wbank
WBANK_SRC = $(WBANK_DIR)/src
WBANK_PATCHES = wbank/wbank_rtl.patch $(wildcard wbank/wbank_bench.patch)
WBANK_DESIGN = $(WBANK_DIR)/design.json
WBANK_RELEASED_RTL := $(sort $(filter-out rtl/bru_sram_64x256.sv,$(LP_RELEASED_RTL)) rtl/bru_sram_256x256.sv)
WBANK_RTL = $(addprefix $(WBANK_SRC)/,$(WBANK_RELEASED_RTL))
WBANK_MODELS = $(addprefix $(WBANK_SRC)/,tb/macros/fakeram7_256x256.sv tb/macros/fakeram_256x64.sv \
  tb/macros/fakeram7_128x64.sv tb/macros/fakeram7_256x32.sv tb/cells/ICGx1_ASAP7_75t_R.sv)
WBANK_SDC_FUNC = constraints/hayward_bru_wbank_func.sdc
WBANK_SDC_SHIFT = constraints/hayward_bru_wbank_shift.sdc
WBANK_SDC_FLOW = constraints/hayward_bru_wbank_flow.sdc
WBANK_CONFIG = signoff/$(TOP)_wbank.toml
WBANK_SETTINGS ?= flow/settings_wbank.tcl

.PHONY: wbank-src
wbank-src: $(WBANK_DESIGN)

$(eval $(call content_sum,$(WBANK_DIR)/src.sum,$(ECO2_DIR)/src.sum $(WBANK_PATCHES) eco/copy_design.py))

$(WBANK_DESIGN): $(WBANK_DIR)/src.sum $(ECO2_DESIGN)
	rm -rf $(WBANK_SRC) && mkdir -p $(WBANK_SRC)
	cd $(ECO2_SRC) && cp --parents $(LP_COPIED) $(CURDIR)/$(WBANK_SRC)/
	for patch in $(WBANK_PATCHES); do patch -s -p1 -d $(WBANK_SRC) < $$patch || exit 1; done
	python3 eco/copy_design.py $(WBANK_SRC)/design.json $(WBANK_SRC) $@ --sdc $(WBANK_SDC_FUNC) --sdc $(WBANK_SDC_SHIFT)

$(WBANK_RTL): $(WBANK_DESIGN)
	@test -f $@

# THE DERIVATIVE'S VARIABLES
WBANK_MACROS = fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32
WBANK_VARS = SYNTH_MACROS="$(WBANK_MACROS)" FLOW_MACROS="$(WBANK_MACROS)" EQUIV_MACROS="$(WBANK_MACROS)" SYNTH_DIR=$(WBANK_DIR)/synth SYNTH_SDC=$(WBANK_SDC_FUNC) RTL_FILES="$(WBANK_RTL)" \
  FLOW_DIR=$(WBANK_DIR)/flow FLOW_SETTINGS=$(WBANK_SETTINGS) MACRO_SCRIPT=flow/macro_wbank.tcl FLOW_SDC=$(WBANK_SDC_FLOW) \
  FLOW_SDC_FUNC=$(WBANK_SDC_FUNC) FLOW_SDC_SHIFT=$(WBANK_SDC_SHIFT) VIEW_DIR=$(WBANK_DIR)/views \
  CHECK_DIR=$(WBANK_DIR)/checks CHECK_SDC_PREFIX=constraints/hayward_bru_wbank \
  ECO_PARASITICS=build/signoff/hayward_bru_wbank/parasitics RELEASE_DIR=views/wbank \
  HANDOFF_TABLES=doc/handoff_tables_wbank.rst CONFIG=$(WBANK_CONFIG) EARLY_OUT=$(WBANK_DIR)/signoff-early \
  EQUIV_DIR=$(WBANK_DIR)/equiv EQUIV_DESIGN=$(WBANK_DESIGN) SIM_DESIGN=$(WBANK_DESIGN) \
  XCHECK_BENCH=$(WBANK_SRC)/tb/bru_xcheck_tb.sv SIM_DIR=$(WBANK_DIR)/sim SIM_MODELS="$(WBANK_MODELS)"
WBANK_MAKE = $(MAKE) --no-print-directory $(WBANK_VARS)

# SYNTHESIS, LAYOUT AND VIEWS
# The final layout is the ECO stage's where the derivative has one (wbank-eco), else the finish stage's.
WBANK_FINAL ?= 6_final
WBANK_FINAL_VARS = VIEW_DB=$(WBANK_DIR)/flow/$(WBANK_FINAL).odb VIEW_GDS=$(WBANK_DIR)/flow/$(WBANK_FINAL).gds \
  FINAL_DB=$(WBANK_DIR)/flow/$(WBANK_FINAL).odb

.PHONY: wbank-synth wbank-floorplan wbank-place wbank-cts wbank-route wbank-gds wbank-eco wbank-views \
  wbank-release-views
wbank-synth: $(WBANK_DESIGN)
	@$(WBANK_MAKE) synth

wbank-floorplan wbank-place wbank-cts wbank-route: wbank-%: $(WBANK_DESIGN)
	@$(WBANK_MAKE) $*

wbank-gds: $(WBANK_DESIGN)
	@$(WBANK_MAKE) $(WBANK_DIR)/flow/$(WBANK_FINAL).gds

wbank-eco: $(WBANK_DESIGN)
	@$(WBANK_MAKE) eco

wbank-views: wbank-gds $(WBANK_DIR)/views/release/hayward_bru_spares.csv
	@$(WBANK_MAKE) $(WBANK_FINAL_VARS) views

wbank-release-views: wbank-views
	@$(WBANK_MAKE) $(WBANK_FINAL_VARS) release-views
	cp $(WBANK_DIR)/views/release/hayward_bru_spares.csv views/wbank/

# SPARE TABLE
$(eval $(call content_sum,$(WBANK_DIR)/views/spares.sum,$(WBANK_DIR)/flow/$(WBANK_FINAL).odb flow/spare_table.tcl))

$(WBANK_DIR)/views/release/hayward_bru_spares.csv: $(WBANK_DIR)/views/spares.sum
	@mkdir -p $(@D)
	VIEW_DB=$(WBANK_DIR)/flow/$(WBANK_FINAL).odb SPARE_TABLE=$@ \
	  $(PNR) -log $(WBANK_DIR)/views/spares.log flow/spare_table.tcl > /dev/null \
	  || { tail -20 $(WBANK_DIR)/views/spares.log; exit 1; }

# CHECKS
# The project's own checks on the derivative's layout, the four-state run, and in CI the placed design's constraint
# check, the floorplan check, the early sign-off and the equivalence of the placed netlist.
.PHONY: wbank-checks wbank-xcheck wbank-place-check wbank-check-floorplan wbank-early wbank-equiv wbank-bench \
  wbank-function
wbank-checks: wbank-views
	@$(WBANK_MAKE) $(WBANK_FINAL_VARS) checks

wbank-xcheck: $(WBANK_DESIGN)
	@$(WBANK_MAKE) xcheck

wbank-place-check wbank-check-floorplan wbank-early wbank-equiv: wbank-%: $(WBANK_DESIGN)
	@$(WBANK_MAKE) $*

wbank-bench: $(WBANK_DESIGN)
	$(SIGNOFF) run $(WBANK_CONFIG) --only lock,design,bench -j $(JOBS) --out $(WBANK_DIR)/signoff-bench

wbank-function: $(WBANK_DESIGN)
	$(SIGNOFF) run $(WBANK_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(JOBS) \
	  --out $(WBANK_DIR)/signoff-function

# SPARE CELLS
WBANK_SPARE_DB ?= $(WBANK_DIR)/flow/2_place.odb

.PHONY: wbank-check-spares
wbank-check-spares: $(WBANK_DESIGN)
	@$(WBANK_MAKE) $(WBANK_SPARE_DB)
	@mkdir -p $(WBANK_DIR)/checks
	@FLOW_SETTINGS=$(WBANK_SETTINGS) CHECK_DB=$(WBANK_SPARE_DB) \
	  $(PNR) -log $(WBANK_DIR)/checks/spares.log checks/spares.tcl > /dev/null; \
	  status=$$?; $(CHECK_LOG) $(WBANK_DIR)/checks/spares.log; exit $$status

# The spare check on three spoiled copies of the placed database (an island deleted, an island's AOI22 deleted, a
# spare output connected), as for the compact derivative: it must pass on the good one and fail on each bad one with
# the fault that the spoiling script names.
WBANK_SPARE_BAD = $(WBANK_DIR)/checks/spares_bad

.PHONY: wbank-check-spares-fails
wbank-check-spares-fails: $(WBANK_DESIGN)
	@$(WBANK_MAKE) $(WBANK_DIR)/flow/2_place.odb
	@mkdir -p $(WBANK_SPARE_BAD)
	@FLOW_SETTINGS=$(WBANK_SETTINGS) CHECK_DB=$(WBANK_DIR)/flow/2_place.odb $(PNR) -log $(WBANK_SPARE_BAD)/good.log \
	  checks/spares.tcl > /dev/null || { $(CHECK_LOG) $(WBANK_SPARE_BAD)/good.log; \
	  echo "spare check fails on the placed database"; exit 1; }
	@for case in island aoi22 output; do \
	  GOOD_DB=$(WBANK_DIR)/flow/2_place.odb BAD_CASE=$$case BAD_DB=$(WBANK_SPARE_BAD)/$$case.odb \
	    $(PNR) -log $(WBANK_SPARE_BAD)/$$case.log tests/cases/spares/bad_database.tcl > /dev/null || \
	    { tail -5 $(WBANK_SPARE_BAD)/$$case.log; exit 1; }; \
	  expected=$$(sed -n 's/^expect //p' $(WBANK_SPARE_BAD)/$$case.log); \
	  FLOW_SETTINGS=$(WBANK_SETTINGS) CHECK_DB=$(WBANK_SPARE_BAD)/$$case.odb \
	    $(PNR) -log $(WBANK_SPARE_BAD)/check_$$case.log checks/spares.tcl > /dev/null; status=$$?; \
	  if [ $$status -ne 1 ] || [ -z "$$expected" ] || ! grep -qxF "$$expected" $(WBANK_SPARE_BAD)/check_$$case.log; then \
	    echo "spare check did not fail on $$case as expected (exit $$status, expected: $$expected)"; exit 1; fi; \
	  echo "spare check fails on $$case: $$expected"; \
	done

# SAME PINS AS RELEASE 1.0
# The released abstract's signal pins (name, direction, layer and shapes) and size against release 1.0's. The second
# target passes only when the same comparison fails on the compact derivative's abstract, whose pins moved.
.PHONY: wbank-check-lef-pins wbank-check-lef-pins-fails
wbank-check-lef-pins:
	@mkdir -p $(WBANK_DIR)
	@python3 checks/lef_pins.py views/hayward_bru.lef views/wbank/hayward_bru.lef > $(WBANK_DIR)/lef_pins.log; \
	  status=$$?; tail -1 $(WBANK_DIR)/lef_pins.log; exit $$status

wbank-check-lef-pins-fails:
	@mkdir -p $(WBANK_DIR)
	@if python3 checks/lef_pins.py views/hayward_bru.lef views/compact/hayward_bru.lef > $(WBANK_DIR)/lef_pins_bad.log; then \
	  echo "the pin comparison passed on the compact derivative's abstract"; exit 1; fi; \
	  tail -1 $(WBANK_DIR)/lef_pins_bad.log

# PICTURES
.PHONY: wbank-picture
wbank-picture: wbank-gds
	@mkdir -p doc/images $(WBANK_DIR)/flow/logs
	FLOW_MACROS="$(WBANK_MACROS)" IMAGE_DEF=$(WBANK_DIR)/flow/$(WBANK_FINAL).def IMAGE_DUMP=$(WBANK_DIR)/flow/picture.tsv \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture_dump.tcl > $(WBANK_DIR)/flow/logs/picture_dump.log 2>&1 \
	  || { tail -5 $(WBANK_DIR)/flow/logs/picture_dump.log; exit 1; }
	IMAGE_DUMP=$(WBANK_DIR)/flow/picture.tsv IMAGE_UNITS=doc/images/placement_units_wbank.png \
	  IMAGE_LAYOUT="final layout of the two-bank derivative" \
	  IMAGE_CLOCK=doc/images/clock_tree_wbank.png \
	  $(KLAYOUT) -zz -r flow/picture_render.py > $(WBANK_DIR)/flow/logs/picture_render.log 2>&1 \
	  || { tail -5 $(WBANK_DIR)/flow/logs/picture_render.log; exit 1; }
