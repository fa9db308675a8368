# LOW-POWER BUILD AT 1.1 GHZ
# Release 1.1's function (the RTL with ECO 1's patch) with more clock gating, laid out anew at 909 ps in release 1.0's
# outline and pins. The gating is a patch of its own, applied after ECO 1's to the build's copy under LP_DIR. The
# layout runs release 1.0's scripts with the build's settings, constraints and folders, passed to a second make.
LP_DIR ?= build/lp
LP_SRC = $(LP_DIR)/src
LP_PATCHES = eco/eco1_rtl.patch eco/eco1_bench.patch lp/clock_gating.patch
# The second make gets the copy's RTL as RTL_FILES, so the list of released sources is taken here on its own.
LP_RELEASED_RTL := $(sort $(wildcard rtl/*.sv))
LP_COPIED = design.json $(LP_RELEASED_RTL) $(sort $(wildcard tb/*.sv tb/macros/*.sv tb/cells/*.sv))
LP_DESIGN = $(LP_DIR)/design.json
LP_RTL = $(addprefix $(LP_SRC)/,$(LP_RELEASED_RTL))
LP_SDC_FUNC = constraints/hayward_bru_lp_func.sdc
LP_SDC_SHIFT = constraints/hayward_bru_lp_shift.sdc
LP_SDC_FLOW = constraints/hayward_bru_lp_flow.sdc
LP_CONFIG = signoff/$(TOP)_lp.toml
LP_SETTINGS ?= flow/settings_lp.tcl

.PHONY: lp-src
lp-src: $(LP_DESIGN)

$(eval $(call content_sum,$(LP_DIR)/src.sum,$(LP_COPIED) $(LP_PATCHES) eco/copy_design.py))

$(LP_DESIGN): $(LP_DIR)/src.sum
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp --parents $(LP_COPIED) $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	python3 eco/copy_design.py $(LP_SRC)/design.json $(LP_SRC) $@ \
	  --sdc $(LP_SDC_FUNC) --sdc $(LP_SDC_SHIFT)

# THE LP'S VARIABLES
LP_VARS = SYNTH_DIR=$(LP_DIR)/synth SYNTH_SDC=$(LP_SDC_FUNC) RTL_FILES="$(LP_RTL)" \
  FLOW_DIR=$(LP_DIR)/flow FLOW_SETTINGS=$(LP_SETTINGS) FLOW_SDC=$(LP_SDC_FLOW) \
  FLOW_SDC_FUNC=$(LP_SDC_FUNC) FLOW_SDC_SHIFT=$(LP_SDC_SHIFT) VIEW_DIR=$(LP_DIR)/views \
  CHECK_DIR=$(LP_DIR)/checks CHECK_SDC_PREFIX=constraints/hayward_bru_lp \
  ECO_PARASITICS=build/signoff/hayward_bru_lp/parasitics RELEASE_DIR=views/lp \
  HANDOFF_TABLES=doc/handoff_tables_lp.rst CONFIG=$(LP_CONFIG) EARLY_OUT=$(LP_DIR)/signoff-early \
  EQUIV_DIR=$(LP_DIR)/equiv EQUIV_DESIGN=$(LP_DESIGN) SIM_DESIGN=$(LP_DESIGN) \
  XCHECK_BENCH=$(LP_SRC)/tb/bru_xcheck_tb.sv SIM_DIR=$(LP_DIR)/sim
LP_MAKE = $(MAKE) --no-print-directory $(LP_VARS)

# SYNTHESIS, LAYOUT AND VIEWS
# The final layout is the ECO stage's where the build has one (lp-eco), else the finish stage's.
LP_FINAL ?= 6_final
LP_FINAL_VARS = VIEW_DB=$(LP_DIR)/flow/$(LP_FINAL).odb VIEW_GDS=$(LP_DIR)/flow/$(LP_FINAL).gds \
  FINAL_DB=$(LP_DIR)/flow/$(LP_FINAL).odb

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-route lp-gds lp-eco lp-views lp-release-views
lp-synth: $(LP_DESIGN)
	@$(LP_MAKE) synth

lp-floorplan lp-place lp-cts lp-route: lp-%: $(LP_DESIGN)
	@$(LP_MAKE) $*

lp-gds: $(LP_DESIGN)
	@$(LP_MAKE) $(LP_DIR)/flow/$(LP_FINAL).gds

lp-eco: $(LP_DESIGN)
	@$(LP_MAKE) eco

lp-views: lp-gds
	@$(LP_MAKE) $(LP_FINAL_VARS) views

lp-release-views: lp-views
	@$(LP_MAKE) $(LP_FINAL_VARS) release-views

# CHECKS
# The project's own checks on the build's layout, the four-state run of its RTL, and in CI the placed design's
# constraint check, the floorplan check, the early sign-off and the equivalence of the placed netlist.
.PHONY: lp-checks lp-xcheck lp-bench lp-function lp-place-check lp-check-floorplan lp-early lp-equiv
lp-checks: lp-views
	@$(LP_MAKE) $(LP_FINAL_VARS) checks

lp-xcheck: $(LP_DESIGN)
	@$(LP_MAKE) xcheck

lp-place-check lp-check-floorplan lp-early lp-equiv: lp-%: $(LP_DESIGN)
	@$(LP_MAKE) $*

lp-bench: $(LP_DESIGN)
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench -j $(JOBS) --out $(LP_DIR)/signoff-bench

lp-function: $(LP_DESIGN)
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(LP_DIR)/signoff-function

# PICTURES
.PHONY: lp-picture
lp-picture: lp-gds
	@mkdir -p doc/images $(LP_DIR)/flow/logs
	IMAGE_DEF=$(LP_DIR)/flow/$(LP_FINAL).def IMAGE_DUMP=$(LP_DIR)/flow/picture.tsv \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture_dump.tcl > $(LP_DIR)/flow/logs/picture_dump.log 2>&1 \
	  || { tail -5 $(LP_DIR)/flow/logs/picture_dump.log; exit 1; }
	IMAGE_DUMP=$(LP_DIR)/flow/picture.tsv IMAGE_UNITS=doc/images/placement_units_lp.png \
	  IMAGE_LAYOUT="final layout of the low-power build" \
	  IMAGE_CLOCK=doc/images/clock_tree_lp.png \
	  $(KLAYOUT) -zz -r flow/picture_render.py > $(LP_DIR)/flow/logs/picture_render.log 2>&1 \
	  || { tail -5 $(LP_DIR)/flow/logs/picture_render.log; exit 1; }

# STARTING POINT
# Release 1.1's workload power by group and by unit from its final layout, and the duties of its macros and
# register banks from the workload run, as the tables of the starting point's run record.
LP_START = $(LP_DIR)/start

.PHONY: lp-start
lp-start: eco1-gds eco1-synth
	$(SIGNOFF) run $(ECO1_CONFIG) --only power -j $(JOBS) --out $(LP_START)/eco1_power
	python3 lp/power_breakdown.py --instances $(LP_START)/eco1_power/power/instances.tsv \
	  --report $(LP_START)/eco1_power/report.json --netlist $(LP_START)/eco1_power/layout/final.v \
	  --title "Release 1.1 workload power by group and unit" --out runs/24_lp_start_power.rst
	@$(MAKE) --no-print-directory lp-duty DUTY_DESIGN=$(ECO1_DESIGN) DUTY_DIR=$(LP_START)/duty
	cp $(LP_START)/duty/duty.rst runs/24_lp_start_duty.rst

# STANDARD-CELL POWER
# The build's own target on the workload: the standard cells' part of the sign-off power, read from the sign-off
# report, at most 10% below release 1.1's 18.455 mW. The second target shows the check failing on bad reports.
LP_STD_CELL_MAX_MW = 16.6
LP_REPORT ?= build/signoff/$(TOP)_lp/report.json

.PHONY: lp-check-power lp-check-power-fails
lp-check-power:
	@python3 checks/std_cell_power.py $(LP_REPORT) --max-mw $(LP_STD_CELL_MAX_MW)

lp-check-power-fails:
	@for report in $(sort $(wildcard tests/cases/std_cell_power/*.json)); do \
	  if python3 checks/std_cell_power.py $$report --max-mw $(LP_STD_CELL_MAX_MW) > /dev/null; then \
	    echo "std_cell_power passed on $$report"; exit 1; fi; \
	done; echo "std_cell_power fails on each bad report"

# MUTANT PROOF
# The mutant that survives at bru_sram_256x32.sv:18 in the build's copy (the reset term of a map macro's gate enable
# stuck at 0) changes no output, because the macro does nothing on an edge while its ce_in is low. The proof compares
# the wrapper with and without the term, and its wrong twin, whose macro reads on every edge, must fail.
.PHONY: proof-sram-gate
proof-sram-gate: $(LP_DESIGN)
	@mkdir -p $(LP_DIR)/proofs
	cd tests/cases/sram_gate_reset && sby -f --prefix $(abspath $(LP_DIR))/proofs/sram_gate sram_gate_reset.sby \
	  > $(abspath $(LP_DIR))/proofs/sram_gate.log 2>&1; status=$$?; \
	  grep -E 'DONE' $(abspath $(LP_DIR))/proofs/sram_gate.log; exit $$status

# CLOCK-GATE ENABLES
# The worst setup and hold slack on the enable pins of each group of clock gates, at SS and FF, with the parasitics
# that sign-off extracted from the build's layout. A report for the run records; sign-off judges the same pins.
LP_PARASITICS ?= build/signoff/$(TOP)_lp/parasitics

.PHONY: lp-gate-enables
lp-gate-enables: lp-gds
	@for corner in ss ff; do \
	  spef=$(LP_PARASITICS)/$$(echo $$corner | tr a-z A-Z).spef; \
	  GATE_CORNER=$$corner GATE_DB=$(LP_DIR)/flow/$(LP_FINAL).odb GATE_SDC=$(LP_SDC_FUNC) GATE_SPEF=$$spef \
	    $(PNR) -log $(LP_DIR)/gate_enables_$$corner.log lp/gate_enables.tcl > /dev/null || exit 1; \
	  grep -E '^(gates|[a-zA-Z -]+ +setup)' $(LP_DIR)/gate_enables_$$corner.log; \
	done
