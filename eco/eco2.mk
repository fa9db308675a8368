# ECO 2: TILE PARITY, METAL-ONLY, ON THE COMPACT DERIVATIVE
# The compact derivative's sources stay as they are. ECO 2's changes to the RTL, the reference model and the bench
# are patches applied to a copy of the derivative's design (the build's copy: release 1.1's RTL with the clock-gating
# patch) under ECO2_DIR, which its synthesis, its sign-off configuration and its bench read.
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

# SYNTHESIS OF THE PATCHED RTL
# The build's synthesis target, constraints and script on the patched copy. Its netlist is the reference of the ECO's
# equivalence check (files.synth), and the stage below takes the new register's cone from it.
ECO2_SYNTH = $(ECO2_DIR)/synth/hayward_bru.v

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)

$(eval $(call content_sum,$(ECO2_DIR)/synth/synth.sum,$(ECO2_RTL) $(LP_SDC_FUNC) tools/synth.tcl))

$(ECO2_SYNTH): $(ECO2_DIR)/synth/synth.sum
	$(SYNTH) $@ $(LP_SDC_FUNC) $(ECO2_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

# METAL-ONLY ECO STAGE
# On the routed database of the compact derivative, which its unchanged scripts rebuild: the parity register's cone
# on the spare cells, the new connections routed alone in M2 to M4 and spliced into the patched layout, then the
# ECO's own database, DEF and GDS.
ECO2_FLOW = $(ECO2_DIR)/flow
ECO2_START_DB = $(COMPACT_DIR)/flow/6_final.odb
ECO2_ENV = FLOW_SETTINGS=flow/settings_eco2.tcl WIRING_CHECK=$(WIRING_CHECK) ECO_START_DB=$(ECO2_START_DB) ECO_DIR=$(ECO2_FLOW)

.PHONY: eco2 eco2-gds
eco2: $(ECO2_FLOW)/eco2.def
eco2-gds: $(ECO2_FLOW)/eco2.gds

$(eval $(call content_sum,$(ECO2_FLOW)/eco2.sum,$(ECO2_START_DB) flow/eco2.tcl flow/eco2_route.tcl \
  flow/eco2_splice.py flow/eco2_finish.tcl $(WIRING_CHECK) flow/settings_eco2.tcl flow/settings_compact.tcl flow/settings_lp.tcl \
  flow/settings.tcl))

$(ECO2_FLOW)/eco2.odb: $(ECO2_FLOW)/eco2.sum
	@mkdir -p $(@D)/logs $(@D)/reports
	$(ECO2_ENV) $(PNR) -log $(@D)/logs/eco2.log flow/eco2.tcl > /dev/null || { tail -20 $(@D)/logs/eco2.log; exit 1; }
	$(ECO2_ENV) $(PNR) -log $(@D)/logs/eco2_route.log flow/eco2_route.tcl > /dev/null \
	  || { tail -20 $(@D)/logs/eco2_route.log; exit 1; }
	python3 flow/eco2_splice.py $(@D)/eco2_patched.def $(@D)/eco2_scratch.def $(@D)/eco2_taps.txt $(@D)/eco2_wiring.txt
	$(ECO2_ENV) $(PNR) -log $(@D)/logs/eco2_finish.log flow/eco2_finish.tcl > /dev/null \
	  || { tail -20 $(@D)/logs/eco2_finish.log; exit 1; }
	@grep -E '^(tap |spare cells|port pin|removed wiring|window|access to|nets held|new wiring|router rule)' $(@D)/logs/eco2*.log | sed 's/^[^:]*://'

$(ECO2_FLOW)/eco2.def: $(ECO2_FLOW)/eco2.odb
	@test -f $@

$(eval $(call content_sum,$(ECO2_FLOW)/eco2.gds.sum,$(ECO2_FLOW)/eco2.def flow/merge_gds.py))

$(ECO2_FLOW)/eco2.gds: $(ECO2_FLOW)/eco2.gds.sum
	$(GDS_ENV) IN_DEF=$(ECO2_FLOW)/eco2.def OUT_GDS=$@ $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO2_FLOW)/logs/eco2_gds.log 2>&1 \
	  || { tail -20 $(ECO2_FLOW)/logs/eco2_gds.log; exit 1; }

# HAND-OFF VIEWS OF THE ECO
# The compact derivative's views written from the ECO's layout, the ECO's own spare table with the net that each
# used spare drives, its change list and the table of masks from comparing the two GDS files layer by layer.
# `make eco2-release-views` copies the released ones into views/eco2/, where the ECO's sign-off proves each equal to
# the one just built.
ECO2_VIEW_VARS = VIEW_DB=$(ECO2_FLOW)/eco2.odb VIEW_GDS=$(ECO2_FLOW)/eco2.gds VIEW_DIR=$(ECO2_DIR)/views \
  FINAL_DB=$(ECO2_FLOW)/eco2.odb RELEASE_DIR=views/eco2 HANDOFF_TABLES=doc/handoff_tables_eco2.rst \
  ECO_PARASITICS=build/signoff/hayward_bru_eco2/parasitics CONFIG=$(ECO2_CONFIG)
ECO2_RELEASE = $(ECO2_DIR)/views/release
ECO2_TABLES = $(addprefix $(ECO2_RELEASE)/,hayward_bru_spares.csv hayward_bru_changes.csv hayward_bru_masks.csv)

.PHONY: eco2-views eco2-release-views
eco2-views: $(ECO2_FLOW)/eco2.odb $(ECO2_FLOW)/eco2.gds $(ECO2_TABLES)
	@$(COMPACT_MAKE) $(ECO2_VIEW_VARS) views

eco2-release-views: eco2-views
	@$(COMPACT_MAKE) $(ECO2_VIEW_VARS) release-views
	cp $(ECO2_TABLES) views/eco2/

$(eval $(call content_sum,$(ECO2_DIR)/views/spares.sum,$(ECO2_FLOW)/eco2.odb flow/spare_table.tcl))

$(ECO2_RELEASE)/hayward_bru_spares.csv: $(ECO2_DIR)/views/spares.sum
	@mkdir -p $(@D)
	VIEW_DB=$(ECO2_FLOW)/eco2.odb SPARE_CHANGES=$(ECO2_FLOW)/eco2_changes.csv SPARE_TABLE=$@ \
	  $(PNR) -log $(ECO2_DIR)/views/spares.log flow/spare_table.tcl > /dev/null \
	  || { tail -20 $(ECO2_DIR)/views/spares.log; exit 1; }

$(ECO2_RELEASE)/hayward_bru_changes.csv: $(ECO2_FLOW)/eco2.odb
	@mkdir -p $(@D)
	cp $(ECO2_FLOW)/eco2_changes.csv $@

$(eval $(call content_sum,$(ECO2_DIR)/views/masks.sum,$(COMPACT_DIR)/flow/$(COMPACT_FINAL).gds $(ECO2_FLOW)/eco2.gds \
  flow/eco2_masks.py))

$(ECO2_RELEASE)/hayward_bru_masks.csv: $(ECO2_DIR)/views/masks.sum
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) OLD_GDS=$(COMPACT_DIR)/flow/$(COMPACT_FINAL).gds NEW_GDS=$(ECO2_FLOW)/eco2.gds \
	  MASK_TABLE=$@ $(KLAYOUT) -zz -r flow/eco2_masks.py > $(ECO2_DIR)/views/masks.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/views/masks.log; exit 1; }
	@tail -1 $(ECO2_DIR)/views/masks.log

# PROJECT CHECKS ON THE ECO'S LAYOUT
# The compact derivative's checks on the ECO's database and netlist, and the spare check told which spares the ECO
# uses. The second spare target leaves one used cell off a copy of the change list, and passes only when the check
# then fails on that cell.
.PHONY: eco2-checks eco2-check-spares eco2-check-spares-fails eco2-xcheck
eco2-checks: eco2-views
	@$(COMPACT_MAKE) $(ECO2_VIEW_VARS) CHECK_PLACED_DB=$(ECO2_FLOW)/eco2.odb CHECK_DIR=$(ECO2_DIR)/checks checks

eco2-check-spares: $(ECO2_FLOW)/eco2.odb
	@mkdir -p $(ECO2_DIR)/checks
	@FLOW_SETTINGS=flow/settings_eco2.tcl CHECK_DB=$(ECO2_FLOW)/eco2.odb SPARE_CHANGES=$(ECO2_FLOW)/eco2_changes.csv \
	  $(PNR) -log $(ECO2_DIR)/checks/spares.log checks/spares.tcl > /dev/null; \
	  status=$$?; $(CHECK_LOG) $(ECO2_DIR)/checks/spares.log; exit $$status

ECO2_LEFT_OFF = spare_7_inv_1

eco2-check-spares-fails: $(ECO2_FLOW)/eco2.odb
	@mkdir -p $(ECO2_DIR)/checks
	@grep -v '^$(ECO2_LEFT_OFF),' $(ECO2_FLOW)/eco2_changes.csv > $(ECO2_DIR)/checks/changes_short.csv
	@FLOW_SETTINGS=flow/settings_eco2.tcl CHECK_DB=$(ECO2_FLOW)/eco2.odb SPARE_CHANGES=$(ECO2_DIR)/checks/changes_short.csv \
	  $(PNR) -log $(ECO2_DIR)/checks/spares_short.log checks/spares.tcl > /dev/null; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^$(ECO2_LEFT_OFF)/.* is not on the tie net' $(ECO2_DIR)/checks/spares_short.log; then \
	    echo "spare check did not fail on $(ECO2_LEFT_OFF) left off the change list (exit $$status)"; exit 1; fi; \
	  grep '$(ECO2_LEFT_OFF)' $(ECO2_DIR)/checks/spares_short.log | sed 's/^/spare check fails: /'

eco2-xcheck: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory xcheck SIM_DESIGN=$(ECO2_DESIGN) XCHECK_BENCH=$(ECO2_SRC)/tb/bru_xcheck_tb.sv \
	  SIM_DIR=$(ECO2_DIR)/sim

# SIGN-OFF OF THE ECO
# CI runs the patched copy's bench; its coverage, mutants and planted faults run in the whole sign-off, and
# eco2-function runs them alone.
.PHONY: eco2-bench eco2-function
eco2-bench: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench -j $(JOBS) --out $(ECO2_DIR)/signoff-bench

eco2-function: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(JOBS) \
	  --out $(ECO2_DIR)/signoff-function

# PICTURE OF THE ECO
# The used spares and the ECO's new wire pieces over the compact derivative's placement, from both final DEFs.
ECO2_IMAGE_NETS = 'eco2_*' $$(awk '$$1 != "open" {print $$2}' $(ECO2_FLOW)/eco2_taps.txt)

.PHONY: eco2-picture
eco2-picture: $(ECO2_FLOW)/eco2.def flow/picture_dump.tcl flow/eco2_picture.py
	@mkdir -p doc/images
	IMAGE_DEF=$(COMPACT_DIR)/flow/$(COMPACT_FINAL).def IMAGE_DUMP=$(ECO2_FLOW)/picture_before.tsv \
	  IMAGE_NETS="$(ECO2_IMAGE_NETS)" openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture_dump.tcl \
	  > $(ECO2_FLOW)/logs/picture_before.log 2>&1 || { tail -5 $(ECO2_FLOW)/logs/picture_before.log; exit 1; }
	IMAGE_DEF=$(ECO2_FLOW)/eco2.def IMAGE_DUMP=$(ECO2_FLOW)/picture.tsv IMAGE_NETS="$(ECO2_IMAGE_NETS)" \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture_dump.tcl > $(ECO2_FLOW)/logs/picture_dump.log 2>&1 \
	  || { tail -5 $(ECO2_FLOW)/logs/picture_dump.log; exit 1; }
	IMAGE_BEFORE=$(ECO2_FLOW)/picture_before.tsv IMAGE_DUMP=$(ECO2_FLOW)/picture.tsv \
	  IMAGE_CHANGES=$(ECO2_FLOW)/eco2_changes.csv IMAGE_ECO=doc/images/eco2_spares.png \
	  $(KLAYOUT) -zz -r flow/eco2_picture.py > $(ECO2_FLOW)/logs/picture.log 2>&1 \
	  || { tail -5 $(ECO2_FLOW)/logs/picture.log; exit 1; }
	@tail -1 $(ECO2_FLOW)/logs/picture.log

# TIMING OF THE ECO'S PATHS
# After the sign-off runs of the compact derivative and of ECO 2: the tapped leaf's slew and arrival spread before
# and after at SS and FF, with the runs' parasitics and constraints, and the sign-off run's own worst slacks at the
# new register's D and at out_tdata[31] in every corner.
ECO2_LEAF = $$(awk '$$1 == "tap" && $$3 ~ /\/CLK$$/ {print $$2}' $(ECO2_FLOW)/eco2_taps.txt)
ECO2_REGISTER = $$(awk -F, '$$2 ~ /^SDF/ {print $$1; exit}' $(ECO2_FLOW)/eco2_changes.csv)
ECO2_TIMING = build/signoff/hayward_bru_eco2/timing/func

.PHONY: eco2-timing
eco2-timing: $(ECO2_FLOW)/eco2.odb
	@mkdir -p $(ECO2_DIR)/reports
	@for corner in ss ff; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  for level in compact eco2; do \
	    if [ $$level = eco2 ]; then db=$(ECO2_FLOW)/eco2.odb; else db=$(COMPACT_DIR)/flow/$(COMPACT_FINAL).odb; fi; \
	    REPORT_CORNER=$$corner REPORT_DB=$$db REPORT_PARASITICS=build/signoff/hayward_bru_$$level/parasitics \
	      REPORT_SDC=$(ECO2_TIMING)/$$upper/effective.sdc REPORT_LEAF=$(ECO2_LEAF) \
	      $(PNR) -log $(ECO2_DIR)/reports/timing_$${level}_$$corner.log flow/eco2_report.tcl > /dev/null \
	      || { tail -5 $(ECO2_DIR)/reports/timing_$${level}_$$corner.log; exit 1; }; \
	    grep -E '^leaf ' $(ECO2_DIR)/reports/timing_$${level}_$$corner.log | sed "s/^/$$level: /"; \
	  done; \
	done
	@register=$(ECO2_REGISTER); for corner in SS TT FF; do \
	  test -f $(ECO2_TIMING)/$$corner/sta.tsv || { echo "no sign-off timing at $$corner"; exit 1; }; \
	  awk -F'\t' -v corner=$$corner -v pin="$$register/D" '$$1 == "slack" && ($$6 == pin || $$6 == "out_tdata[31]") \
	    {printf "eco2: %s %s at %s: slack %.1f ps, from %s\n", $$6, $$3, corner, $$5 * 1000, $$7}' \
	    $(ECO2_TIMING)/$$corner/sta.tsv; \
	done

# WIRING KEPT
# Every net of the compact derivative's layout keeps every wire and via in ECO 2's, but the island's tie net, routed
# again whole, and the port bit's old tie net, left open. The second target removes one wire of an untouched net (the
# leaf's neighbour clknet_leaf_32) from a copy of ECO 2's DEF, and passes only when the check then fails on that net.
ECO2_UNTOUCHED_NET = clknet_leaf_32_clk_trunk_15843

.PHONY: eco2-check-wiring eco2-check-wiring-fails
eco2-check-wiring: $(ECO2_FLOW)/eco2.def
	@python3 checks/eco_wiring.py $(COMPACT_DIR)/flow/$(COMPACT_FINAL).def $(ECO2_FLOW)/eco2.def $(ECO2_FLOW)/eco2_taps.txt

eco2-check-wiring-fails: $(ECO2_FLOW)/eco2.def
	@mkdir -p $(ECO2_DIR)/checks
	@python3 tests/cases/eco_wiring/drop_wire.py $(ECO2_FLOW)/eco2.def $(ECO2_UNTOUCHED_NET) $(ECO2_DIR)/checks/dropped_wire.def
	@python3 checks/eco_wiring.py $(COMPACT_DIR)/flow/$(COMPACT_FINAL).def $(ECO2_DIR)/checks/dropped_wire.def \
	  $(ECO2_FLOW)/eco2_taps.txt > $(ECO2_DIR)/checks/dropped_wire.log; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^net $(ECO2_UNTOUCHED_NET) lost 1 ' $(ECO2_DIR)/checks/dropped_wire.log; then \
	    echo "wiring check did not fail on the removed wire (exit $$status)"; exit 1; fi; \
	  grep '^net ' $(ECO2_DIR)/checks/dropped_wire.log | sed 's/^/wiring check fails: /'
