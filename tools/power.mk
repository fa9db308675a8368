# WORKLOAD POWER OF A LAYOUT DATABASE
# The bench's workload runs on the netlist of POWER_DB with the cells' functions from Liberty and dumps the design's
# switching activity as SAIF. The layout tool then estimates the power at TT with global-route parasitics. The
# database is read as it stands and never rebuilt here, and so is the design description of POWER_DESIGN.
# POWER_SPEF, where given, takes extracted parasitics in place of the estimate, to compare with sign-off.
POWER_DB ?=
POWER_SDC ?= constraints/hayward_bru_func.sdc
POWER_DESIGN ?= design.json
POWER_DIR ?= build/power
POWER_SETTINGS ?= $(FLOW_SETTINGS)
POWER_LIMITS ?= signoff/hayward_bru_lp.limits.toml
POWER_SPEF ?=
POWER_THREADS ?= 4
POWER_RUN = +test=workload +seed=1 +period_ns=0.909
POWER_DUMP = lp/power_dump.sv
YOSYS ?= yosys

POWER_PNR = $(PNR_TOOL) -no_init -no_splash -exit -threads $(POWER_THREADS)
POWER_VERILATE = $(SIM_TOOL) verilate
POWER_ENV = FLOW_SETTINGS=$(POWER_SETTINGS) POWER_DB=$(POWER_DB) POWER_SDC=$(POWER_SDC) POWER_DIR=$(POWER_DIR) \
  POWER_LIMITS=$(POWER_LIMITS) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_DIR)/activity.saif \
  POWER_SCOPE=bru_tb/dut
# The bench's files, top or timescale, from the design description.
POWER_BENCH = python3 -c "import json, sys; bench = json.load(open('$(POWER_DESIGN)'))['bench']; \
  print(' '.join(bench['files']) if sys.argv[1] == 'files' else bench[sys.argv[1]])"
POWER_BENCH_FILES = $(shell $(POWER_BENCH) files 2>/dev/null)
POWER_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_TT_nldm_220122 SIMPLE_$(vt)_TT_nldm_211120 \
  AO_$(vt)_TT_nldm_211120 OA_$(vt)_TT_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

.PHONY: power-estimate

# NETLIST
# Written on every call and replaced only where it changed, so that the workload run is kept while the database's
# netlist stays the same.
$(POWER_DIR)/netlist.v: FORCE
	@rm -f $(POWER_DIR)/power.txt $(POWER_DIR)/figures.json $(POWER_DIR)/instances.tsv
	@test -n "$(POWER_DB)" || { echo "power-estimate: give the database as POWER_DB"; exit 1; }
	@test -f "$(POWER_DB)" || { echo "power-estimate: no database $(POWER_DB)"; exit 1; }
	@test -f "$(POWER_DESIGN)" || { echo "power-estimate: no design description $(POWER_DESIGN)"; exit 1; }
	@mkdir -p $(@D)
	@$(POWER_ENV) POWER_NETLIST=$@.new $(POWER_PNR) -log $(POWER_DIR)/netlist.log flow/power_estimate.tcl > /dev/null \
	  || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CELL MODELS
# Yosys makes them from the kit's Liberty and leaves out the clock gate, whose model comes from the testbench. The
# power analysis reads pins only, so each cell's inner nets are kept out of the dump, which then runs more than twice
# as fast.
$(POWER_DIR)/cells.v: $(POWER_LIBS) tools/power.mk
	@mkdir -p $(@D)
	@$(YOSYS) -q -p "$(foreach lib,$(POWER_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.full"
	@awk '/^module / { delete port; inner = 0 } \
	  /^  (input|output|inout) / { name = $$NF; sub(/;$$/, "", name); port[name] = 1 } \
	  /^  (wire|reg) / && !inner { name = $$NF; sub(/;$$/, "", name); \
	    if (!(name in port)) { print "  /*verilator tracing_off*/"; inner = 1 } } \
	  /^endmodule/ && inner { print "  /*verilator tracing_on*/" } \
	  { print }' $@.full > $@
	@rm $@.full

# WORKLOAD RUN
# The dump module is bound into the bench. Netlist names start with an underscore, which the dump skips unless told.
$(eval $(call content_sum,$(POWER_DIR)/sim.sum,$(POWER_DIR)/netlist.v $(POWER_DIR)/cells.v $(SIM_MODELS) \
  $(POWER_BENCH_FILES) $(POWER_DUMP)))

$(POWER_DIR)/sim/bench: $(POWER_DIR)/sim.sum
	@rm -rf $(POWER_DIR)/sim
	@echo "building the workload run on $(POWER_DIR)/netlist.v"
	@$(POWER_VERILATE) --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  --timescale $$($(POWER_BENCH) timescale) --top-module $$($(POWER_BENCH) top) -j $(POWER_THREADS) \
	  --Mdir $(POWER_DIR)/sim -o bench $(POWER_DIR)/cells.v $(SIM_MODELS) $(POWER_DIR)/netlist.v \
	  $(POWER_BENCH_FILES) $(POWER_DUMP) > $(POWER_DIR)/verilate.log 2>&1 || { tail -20 $(POWER_DIR)/verilate.log; exit 1; }

$(POWER_DIR)/activity.saif: $(POWER_DIR)/sim/bench
	@rm -f $@
	@start=$$(date +%s); \
	  $(POWER_DIR)/sim/bench $(POWER_RUN) +power_dump=$@ > $(POWER_DIR)/workload.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|BENCH)' $(POWER_DIR)/workload.log; \
	  echo "workload run: $$(( $$(date +%s) - start )) s, $$(grep -m1 -o '[0-9]* cycles$$' $(POWER_DIR)/workload.log)"; \
	  if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $(POWER_DIR)/workload.log | tail -1)" != "BENCH PASS" ]; then \
	    rm -f $@; echo "FAIL power-estimate: the bench did not pass, see $(POWER_DIR)/workload.log"; exit 1; fi

# POWER
power-estimate: $(POWER_DIR)/activity.saif $(POWER_DIR)/netlist.v flow/power_estimate.tcl $(POWER_LIMITS)
	@start=$$(date +%s); \
	  $(POWER_ENV) $(POWER_PNR) -log $(POWER_DIR)/power.log flow/power_estimate.tcl > /dev/null; status=$$?; \
	  grep -E '^(parasitics|power_mw and|Error)' $(POWER_DIR)/power.log; \
	  echo "power analysis: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then rm -f $(POWER_DIR)/power.txt $(POWER_DIR)/figures.json; exit 1; fi
	@cat $(POWER_DIR)/power.txt
