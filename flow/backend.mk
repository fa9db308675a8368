# CLOCK TREE, ROUTING AND FINISH
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_SDC_FUNC ?= constraints/hayward_bru_func.sdc
VIEW_DIR ?= build/views
SLICE_TABLE ?= $(FLOW_DIR)/slice_sites.tsv
ECO_PARASITICS ?= build/signoff/hayward_bru/parasitics

# A step outside the layout tool reruns when the content of its inputs changes, as the stages do.
define content_sum
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage,3_cts,$(FLOW_DIR)/2_place.odb flow/cts.tcl flow/corners.tcl,flow/cts.tcl))
$(eval $(call stage,4_route,$(FLOW_DIR)/3_cts.odb flow/route.tcl flow/corners.tcl,flow/route.tcl))
$(eval $(call stage,6_final,$(FLOW_DIR)/4_route.odb flow/finish.tcl,flow/finish.tcl))

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb
	@test -f $@

.PHONY: cts route finish gds views eco
cts: $(FLOW_DIR)/3_cts.odb
route: $(FLOW_DIR)/4_route.odb
finish: $(FLOW_DIR)/6_final.def
gds: $(FLOW_DIR)/6_final.gds

# GDS MERGE
# The cell layouts come from the kit's GDS. The SRAMs have an abstract only and stay empty.
GDS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) GDS_ALLOW_EMPTY='fakeram.*' \
  LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)" \
  CELL_GDS="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)"

$(eval $(call content_sum,$(FLOW_DIR)/6_final.gds.sum,$(FLOW_DIR)/6_final.def flow/merge_gds.py))
$(eval $(call content_sum,$(FLOW_DIR)/7_eco.gds.sum,$(FLOW_DIR)/7_eco.def flow/merge_gds.py))

$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.gds.sum
	$(GDS_ENV) IN_DEF=$(FLOW_DIR)/$*.def OUT_GDS=$@ $(KLAYOUT) -zz -r flow/merge_gds.py > $(FLOW_DIR)/logs/$*_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$*_gds.log; exit 1; }

# HAND-OFF VIEWS
VIEW_ENV = $(FLOW_ENV) VIEW_DIR=$(VIEW_DIR) FLOW_SDC_FUNC=$(FLOW_SDC_FUNC)
VIEWS = $(foreach corner,ss tt ff,$(VIEW_DIR)/hayward_bru_$(corner).lib) \
  $(addprefix $(VIEW_DIR)/hayward_bru,.lef .v .sdc .spef .gds) $(VIEW_DIR)/slice_sites.tsv

views: $(VIEWS)

$(VIEW_DIR)/model.sdc: $(FLOW_SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(eval $(call content_sum,$(VIEW_DIR)/views.sum,$(FLOW_DIR)/6_final.odb $(VIEW_DIR)/model.sdc $(FLOW_SDC_FUNC) flow/handoff.tcl flow/corners.tcl))

$(VIEW_DIR)/hayward_bru_%.lib: $(VIEW_DIR)/views.sum
	VIEW=$* $(VIEW_ENV) $(PNR) -log $(VIEW_DIR)/$*.log flow/handoff.tcl > /dev/null || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }

$(VIEW_DIR)/hayward_bru.lef: $(VIEW_DIR)/views.sum
	VIEW=design $(VIEW_ENV) $(PNR) -log $(VIEW_DIR)/design.log flow/handoff.tcl > /dev/null || { tail -20 $(VIEW_DIR)/design.log; exit 1; }

$(VIEW_DIR)/hayward_bru.v $(VIEW_DIR)/hayward_bru.sdc $(VIEW_DIR)/hayward_bru.spef: $(VIEW_DIR)/hayward_bru.lef
	@test -f $@

$(VIEW_DIR)/hayward_bru.gds: $(FLOW_DIR)/6_final.gds
	cp $< $@

$(VIEW_DIR)/slice_sites.tsv: $(SLICE_TABLE)
	cp $< $@

# ECO
ECO_ENV = $(FLOW_ENV) ECO_PARASITICS=$(ECO_PARASITICS)

# Runs on the routed database with the parasitics of the last sign-off run, and writes a database of its own.
$(eval $(call content_sum,$(FLOW_DIR)/7_eco.sum,$(FLOW_DIR)/6_final.odb flow/eco.tcl flow/corners.tcl $(FLOW_COMMON) \
  $(wildcard $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)))

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_eco.sum
	$(ECO_ENV) $(PNR) -log $(FLOW_DIR)/logs/7_eco.log flow/eco.tcl > /dev/null || { tail -20 $(FLOW_DIR)/logs/7_eco.log; exit 1; }

$(FLOW_DIR)/7_eco.def: $(FLOW_DIR)/7_eco.odb
	@test -f $@

eco: $(FLOW_DIR)/7_eco.gds
