# PROJECT CHECKS
# Each prints its figures as 'key value' and fails on a miss. They read the stage databases of the flow and the
# hand-off views, so they run after the stages that make those.
CHECK_DIR ?= build/checks
YOSYS ?= yosys
VERILATOR ?= verilator
FINAL_DB ?= $(FLOW_DIR)/6_final.odb
CHECK_PLACED_DB ?= $(FLOW_DIR)/2_place.odb
CHECK_SDC_PREFIX ?= constraints/hayward_bru
CHECK_LOG = grep -v -e '^\[INFO' -e '^\[WARNING' -e '^read ' -e '^generated-by' -e '^$$'

.PHONY: checks check-floorplan check-clock check-slvt check-slices check-scan

checks: check-floorplan check-clock check-slvt check-slices check-scan

# FLOORPLAN AND SCAN TARGETS
# Also in CI, on the placed design.
check-floorplan: $(FLOW_DIR)/1_3_scan.odb $(CHECK_PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	@FLOW_SETTINGS=$(FLOW_SETTINGS) FLOORPLAN_DB=$(FLOW_DIR)/1_3_scan.odb \
	  $(PNR) -log $(CHECK_DIR)/floorplan_start.log checks/floorplan.tcl > /dev/null; status=$$?; \
	  $(CHECK_LOG) $(CHECK_DIR)/floorplan_start.log; \
	  FLOW_SETTINGS=$(FLOW_SETTINGS) PLACED_DB=$(CHECK_PLACED_DB) \
	  $(PNR) -log $(CHECK_DIR)/floorplan.log checks/floorplan.tcl > /dev/null || status=1; \
	  $(CHECK_LOG) $(CHECK_DIR)/floorplan.log; exit $$status

# CLOCK INSERTION AND SKEW AT SS
check-clock: $(FINAL_DB) $(VIEW_DIR)/hayward_bru.spef
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(VIEW_DIR)/hayward_bru.spef CHECK_SDC=$(CHECK_SDC_PREFIX)_func.sdc \
	  $(PNR) -log $(CHECK_DIR)/clock.log checks/clock_tree.tcl > /dev/null; status=$$?; \
	  $(CHECK_LOG) $(CHECK_DIR)/clock.log; exit $$status

# SLVT SHARE
check-slvt: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$< $(PNR) -log $(CHECK_DIR)/slvt.log checks/slvt.tcl > /dev/null; status=$$?; \
	  $(CHECK_LOG) $(CHECK_DIR)/slvt.log; exit $$status

# SLICE SITES AFTER ROUTING
check-slices: $(FINAL_DB) $(SLICE_TABLE)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$< SLICE_TABLE=$(SLICE_TABLE) $(PNR) -log $(CHECK_DIR)/slices.log checks/slices.tcl > /dev/null; \
	  status=$$?; $(CHECK_LOG) $(CHECK_DIR)/slices.log; exit $$status

# SCAN SHIFT SIMULATION
# The final netlist runs in Verilator with cell models made from the kit's Liberty by Yosys, which leaves out the
# clock gate: that model comes from the testbench's cells.
SCAN_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
  AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(CHECK_DIR)/libs/$(group).lib)) \
  $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(CHECK_DIR)/libs/%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(CHECK_DIR)/cells.v: $(SCAN_LIBS)
	$(YOSYS) -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(CHECK_DIR)/scan_shift: checks/scan_shift_tb.sv $(VIEW_DIR)/hayward_bru.v $(CHECK_DIR)/cells.v
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -j $(THREADS) \
	  --Mdir $(CHECK_DIR)/scan_obj -o ../scan_shift $^ $(SIM_MODELS) \
	  > $(CHECK_DIR)/scan_verilate.log 2>&1 || { tail -20 $(CHECK_DIR)/scan_verilate.log; exit 1; }

check-scan: $(CHECK_DIR)/scan_shift $(FINAL_DB)
	@CHECK_DB=$(FINAL_DB) CHAIN_FILE=$(CHECK_DIR)/scan_chains.args \
	  $(PNR) -log $(CHECK_DIR)/scan_chains.log checks/scan_lengths.tcl > /dev/null || \
	  { $(CHECK_LOG) $(CHECK_DIR)/scan_chains.log; exit 1; }
	@$(CHECK_DIR)/scan_shift $$(cat $(CHECK_DIR)/scan_chains.args) > $(CHECK_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep '^scan' $(CHECK_DIR)/scan_shift.log; exit $$status

# CLOCK-PATH SLEW
# Every pin of the clock network against the mode SDC's clock-path limit, at every corner of both modes. A mode SDC
# without that limit fails the check.
SLEW_CHECKS = $(foreach mode,func shift,$(foreach corner,ss tt ff,check-clock-slew-$(mode)-$(corner)))

.PHONY: check-clock-slew $(SLEW_CHECKS)
checks: check-clock-slew
check-clock-slew: $(SLEW_CHECKS)

$(SLEW_CHECKS): check-clock-slew-%: $(FINAL_DB) $(VIEW_DIR)/hayward_bru.spef
	@mkdir -p $(CHECK_DIR)
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	  CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(VIEW_DIR)/hayward_bru.spef \
	  CHECK_SDC=$(CHECK_SDC_PREFIX)_$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	  $(PNR) -log $(CHECK_DIR)/clock_slew_$*.log checks/clock_slew.tcl > /dev/null; status=$$?; \
	  $(CHECK_LOG) $(CHECK_DIR)/clock_slew_$*.log; exit $$status
