# TOOLS
THREADS ?= 8
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

SYNTH = $(SYNTH_TOOL) tools/synth.tcl $(THREADS)
PNR = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)
WIRING_CHECK = tools/wiring_check.tcl
SIM = $(SIM_TOOL) sim
EQUIV = $(EQUIV_TOOL) --config

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/hayward_bru_func.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_NETLIST = $(SYNTH_DIR)/hayward_bru.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.sum: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl FORCE
	@mkdir -p $(@D)
	@{ echo '$(SYNTH) $(SYNTH_SDC) $(RTL_FILES)$(if $(SYNTH_MACROS), macros $(SYNTH_MACROS))'; sha256sum $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	SYNTH_MACROS="$(SYNTH_MACROS)" $(SYNTH) $@ $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log

.PHONY: FORCE
FORCE:
