# LAYOUT STAGES
FLOW_DIR ?= build/flow
FLOW_SDC ?= constraints/hayward_bru_flow.sdc
FLOW_SETTINGS ?= flow/settings.tcl
# A derivative with its own macro set names it here, for the layout scripts, which read the kit's views by name.
FLOW_MACROS ?=
export FLOW_MACROS
FLOW_COMMON = $(FLOW_SETTINGS) flow/views.tcl $(FLOW_SDC)
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_SDC=$(FLOW_SDC) SYNTH_NETLIST=$(SYNTH_NETLIST)

# A stage reruns when the content of its inputs changes: its .sum file is rewritten only then.
define stage
$(FLOW_DIR)/$(1).sum: $(2) $(FLOW_COMMON) FORCE
	@mkdir -p $$(@D)/logs
	@sha256sum $(2) $(FLOW_COMMON) > $$@.$$$$.new; \
	  if cmp -s $$@.$$$$.new $$@; then rm -f $$@.$$$$.new; else mv -f $$@.$$$$.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	$(FLOW_ENV) $(PNR) -log $(FLOW_DIR)/logs/$(1).log $(3) > /dev/null || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

# FLOORPLAN
# A layout with its own macro places names their script here and in its settings (macro_placement).
MACRO_SCRIPT ?= flow/macro_rows.tcl
$(eval $(call stage,1_1_floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(MACRO_SCRIPT) flow/scan_twin.tcl flow/abstract_pins.tcl \
  flow/ordered_pins.tcl views/hayward_bru.lef,flow/floorplan.tcl))
$(eval $(call stage,1_2_pdn,$(FLOW_DIR)/1_1_floorplan.odb flow/pdn.tcl,flow/pdn.tcl))
$(eval $(call stage,1_3_scan,$(FLOW_DIR)/1_2_pdn.odb flow/scan_swap.tcl flow/scan_twin.tcl,flow/scan_swap.tcl))
$(eval $(call stage,1_4_slices,$(FLOW_DIR)/1_3_scan.odb flow/slices.tcl,flow/slices.tcl))

.PHONY: floorplan
floorplan: $(FLOW_DIR)/1_4_slices.odb

# PLACEMENT
$(eval $(call stage,2_1_global,$(FLOW_DIR)/1_4_slices.odb flow/global_place.tcl flow/spares.tcl,flow/global_place.tcl))
$(eval $(call stage,2_2_stitch,$(FLOW_DIR)/2_1_global.odb flow/scan_stitch.tcl,flow/scan_stitch.tcl))
$(eval $(call stage,2_place,$(FLOW_DIR)/2_2_stitch.odb flow/place.tcl,flow/place.tcl))

.PHONY: place
place: $(FLOW_DIR)/2_place.odb

$(FLOW_DIR)/2_place.def: $(FLOW_DIR)/2_place.odb
$(FLOW_DIR)/hayward_bru_slices.csv: $(FLOW_DIR)/1_4_slices.odb

# PICTURE
$(FLOW_DIR)/2_place.png: $(FLOW_DIR)/2_place.odb flow/image.tcl
	IMAGE_DEF=$(FLOW_DIR)/2_place.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/image.tcl > $(FLOW_DIR)/logs/2_place_image.log 2>&1
