# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder of EQUIV_DIR and reads its inputs from in/.
EQUIV_DIR ?= build/equiv

# The global placement database leaves the scan inputs of the flops open, which the checker refuses, so the
# netlist comes from the scan stitch that follows it on the same placement.
EQUIV_DB ?= $(FLOW_DIR)/2_2_stitch.odb
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1200
EQUIV_DESIGN ?= design.json
EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQUIV_DESIGN)"))["files"]))')
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)
EQUIV_MACROS ?= fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32
EQUIV_LIBS = $(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,$(EQUIV_CELL_LIBS)) $(EQUIV_MACROS:%=$(EQUIV_LIB_DIR)/%.lib)
comma := ,
EQUIV_LIST = [$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS:%='%'))]

.PHONY: equiv
equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/synth/hayward_bru.v tools/equiv_job.yaml
	@sed -e "s|@LIBERTY@|$(EQUIV_LIST)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))" && rm -f report.json eqcheck.log && \
	  $(EQUIV) job.yaml > run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then grep -h 'diagnosis' run.log | head -8; fi; \
	  grep -h 'Verdict' run.log || tail -5 run.log; exit $$status

# REFERENCE
# The scan outputs are tied low in the RTL and carry the chains in the netlist, so both sides lose them.
$(EQUIV_DIR)/in/ref.v: $(EQUIV_RTL) $(EQUIV_DESIGN) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top hayward_bru $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(EQUIV_RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# PLACED NETLIST
$(EQUIV_DIR)/in/net.v: $(EQUIV_DB) flow/write_netlist.tcl tools/equiv_drop_port.py FORCE
	@mkdir -p $(@D)
	@FLOW_SETTINGS=$(FLOW_SETTINGS) NETLIST_DB=$(EQUIV_DB) NETLIST_FILE=$(@D)/placed.v \
	  $(PNR_TOOL) -no_init -no_splash -exit -threads $(EQUIV_THREADS) -log $(EQUIV_DIR)/netlist.log flow/write_netlist.tcl \
	  > /dev/null || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@python3 tools/equiv_drop_port.py scan_out $(@D)/placed.v $@

# SYNTHESIS STAGES
# The inner stages guide the proof. They come from a second run of the synthesis script, whose netlist must be
# the flow's, byte for byte.
$(EQUIV_DIR)/synth/hayward_bru.v: $(SYNTH_DIR)/synth.sum $(SYNTH_NETLIST) tools/equiv_synth.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_TOOL) tools/equiv_synth.tcl $(@D)/stages $(EQUIV_THREADS) $@ $(SYNTH_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cmp -s $@ $(SYNTH_NETLIST) || { echo "the stages' netlist differs from $(SYNTH_NETLIST)"; exit 1; }
