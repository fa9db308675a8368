# ECO 1: START-OF-TILE FLAG
# The released sources stay as they are. The ECO's changes to the RTL, the reference model and the bench are patches
# that are applied to a copy under ECO1_DIR, which its synthesis, its sign-off configuration and its bench read.
ECO1_DIR ?= build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED = design.json $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/macros/*.sv tb/cells/*.sv))
ECO1_DESIGN = $(ECO1_DIR)/design.json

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

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as release 1.0. Its netlist is the reference of the ECO's equivalence check.
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SYNTH = $(ECO1_DIR)/synth/hayward_bru.v

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)

$(eval $(call content_sum,$(ECO1_DIR)/synth/synth.sum,$(ECO1_RTL) $(SYNTH_SDC) tools/synth.tcl))

$(ECO1_SYNTH): $(ECO1_DIR)/synth/synth.sum
	$(SYNTH) $@ $(SYNTH_SDC) $(ECO1_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

# ECO STAGE
# On the routed database of release 1.0, which the frozen scripts rebuild: new cells in free sites, release 1.0
# cells left in place, the changed nets routed again, then the ECO's own database, DEF, GDS and netlist.
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_ENV = $(FLOW_ENV) ECO_START_DB=$(FLOW_DIR)/6_final.odb ECO_DIR=$(ECO1_FLOW)

.PHONY: eco1 eco1-gds
eco1: $(ECO1_FLOW)/eco1.def
eco1-gds: $(ECO1_FLOW)/eco1.gds

$(eval $(call content_sum,$(ECO1_FLOW)/eco1.sum,$(FLOW_DIR)/6_final.odb flow/eco1.tcl flow/corners.tcl $(FLOW_COMMON)))

$(ECO1_FLOW)/eco1.odb: $(ECO1_FLOW)/eco1.sum
	@mkdir -p $(@D)/logs
	$(ECO1_ENV) $(PNR) -log $(@D)/logs/eco1.log flow/eco1.tcl > /dev/null || { tail -20 $(@D)/logs/eco1.log; exit 1; }

$(ECO1_FLOW)/eco1.def: $(ECO1_FLOW)/eco1.odb
	@test -f $@

$(eval $(call content_sum,$(ECO1_FLOW)/eco1.gds.sum,$(ECO1_FLOW)/eco1.def flow/merge_gds.py))

$(ECO1_FLOW)/eco1.gds: $(ECO1_FLOW)/eco1.gds.sum
	$(GDS_ENV) IN_DEF=$(ECO1_FLOW)/eco1.def OUT_GDS=$@ $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO1_FLOW)/logs/eco1_gds.log 2>&1 \
	  || { tail -20 $(ECO1_FLOW)/logs/eco1_gds.log; exit 1; }

# HAND-OFF VIEWS OF THE ECO
# The same views as release 1.0's, written from the ECO's database. `make eco1-release-views` copies the released
# ones into views/eco1/, where the ECO's sign-off proves each equal to the one just built.
ECO1_VIEW_VARS = VIEW_DB=$(ECO1_FLOW)/eco1.odb VIEW_GDS=$(ECO1_FLOW)/eco1.gds VIEW_DIR=$(ECO1_DIR)/views

.PHONY: eco1-views eco1-release-views
eco1-views: $(ECO1_FLOW)/eco1.odb $(ECO1_FLOW)/eco1.gds
	@$(MAKE) --no-print-directory views $(ECO1_VIEW_VARS)

eco1-release-views: eco1-views
	@$(MAKE) --no-print-directory release-views $(ECO1_VIEW_VARS) RELEASE_DIR=views/eco1 \
	  HANDOFF_TABLES=doc/handoff_tables_eco1.rst

# PROJECT CHECKS ON THE ECO'S LAYOUT
# The floorplan of release 1.0 with the ECO's database as the placed design, the clock, SLVT, slice and scan checks
# on the ECO's database and netlist, and the four-state run of the patched copy.
.PHONY: eco1-checks eco1-xcheck
eco1-checks: eco1-views
	@$(MAKE) --no-print-directory checks $(ECO1_VIEW_VARS) FINAL_DB=$(ECO1_FLOW)/eco1.odb \
	  CHECK_PLACED_DB=$(ECO1_FLOW)/eco1.odb CHECK_DIR=$(ECO1_DIR)/checks

eco1-xcheck: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory xcheck SIM_DESIGN=$(ECO1_DESIGN) XCHECK_BENCH=$(ECO1_SRC)/tb/bru_xcheck_tb.sv \
	  SIM_DIR=$(ECO1_DIR)/sim

# SIGN-OFF OF THE ECO
# CI runs the patched copy's bench, coverage and mutants.
ECO1_CONFIG = signoff/$(TOP)_eco1.toml

# CI runs the patched copy's bench alone; its coverage and mutants run in the whole sign-off, and eco1-function runs
# them alone.
.PHONY: eco1-bench eco1-function
eco1-bench: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench -j $(JOBS) --out $(ECO1_DIR)/signoff-bench

eco1-function: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(ECO1_DIR)/signoff-function

# PICTURES OF THE ECO
# The new cells beside the output registers with the ECO's wires, and the flag's route to its port.
.PHONY: eco1-picture
eco1-picture: $(ECO1_FLOW)/eco1.def flow/picture_dump.tcl flow/eco1_picture.py
	@mkdir -p doc/images
	IMAGE_DEF=$(ECO1_FLOW)/eco1.def IMAGE_DUMP=$(ECO1_FLOW)/picture.tsv IMAGE_NETS='eco1_*' \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture_dump.tcl > $(ECO1_FLOW)/logs/picture_dump.log 2>&1 \
	  || { tail -5 $(ECO1_FLOW)/logs/picture_dump.log; exit 1; }
	IMAGE_DUMP=$(ECO1_FLOW)/picture.tsv IMAGE_CELLS=doc/images/eco1_cells.png IMAGE_ROUTE=doc/images/eco1_route.png \
	  $(KLAYOUT) -zz -r flow/eco1_picture.py > $(ECO1_FLOW)/logs/picture.log 2>&1 \
	  || { tail -5 $(ECO1_FLOW)/logs/picture.log; exit 1; }
