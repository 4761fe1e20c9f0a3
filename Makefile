# Builds every result from the committed files into $(BUILD).
# A stage runs again when the content of its inputs changes: each keeps a sum
# of its inputs, rewritten only when that sum differs.

BUILD ?= build
include tools/tools.mk

LANE_RTL ?= $(sort $(wildcard rtl/*.sv rtl/*/*.sv))
TOP_RTL ?= $(LANE_RTL)

# FLOW_<NAME>=value words that override a setting of the layout scripts
LANE_SETTINGS ?=
TOP_SETTINGS ?=

# Folder of the sign-off configurations that the early checks read
SIGNOFF_CONFIGS ?= signoff

LANE := $(BUILD)/gdec_lane
TOP := $(BUILD)/gdec
LANE_VIEWS := $(LANE)/abstract
CORNERS := SS TT FF
VERSIONS := $(TOOL_VERSIONS)

.PHONY: ci-flow synth-lane place-lane abstract-lane synth-top place-top early check-floorplan FORCE
.DELETE_ON_ERROR:

ci-flow: place-lane abstract-lane place-top check-floorplan early

# $(call stamp,SUM,FILES,WORDS)
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new \
  && if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# Synthesis
synth-lane: $(LANE)/synth/synth.v
synth-top: $(TOP)/synth/synth.v

$(LANE)/synth/synth.v: $(LANE)/sums/synth.sum
	$(call run_synthesis,gdec_lane,constraints/gdec_lane.func.sdc,$(LANE)/synth,$(LANE_RTL))
$(LANE)/sums/synth.sum: FORCE
	@$(call stamp,$@,$(LANE_RTL) tools/synth.tcl constraints/gdec_lane.func.sdc,$(VERSIONS))

$(TOP)/synth/synth.v: $(TOP)/sums/synth.sum
	$(call run_synthesis,gdec,constraints/gdec.func.sdc,$(TOP)/synth,$(TOP_RTL),gdec_lane,$(LANE_VIEWS)/gdec_lane_SS.lib)
$(TOP)/sums/synth.sum: FORCE | $(LANE_VIEWS)/gdec_lane_SS.lib
	@$(call stamp,$@,$(TOP_RTL) tools/synth.tcl constraints/gdec.func.sdc $(LANE_VIEWS)/gdec_lane_SS.lib,$(VERSIONS))

# Layout stages
# $(call stage,LEVEL,STAGE,PREVIOUS,SCRIPTS,SETTINGS[,INPUTS])
define stage
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/sums/$(2).sum $(3)
	$$(call run_layout,$(1),$(firstword $(4)),$(BUILD)/$(1)/logs/$(2).log,$(5))
$(BUILD)/$(1)/sums/$(2).sum: FORCE $(if $(6),| $(6))
	@$$(call stamp,$$@,$(4) $(6) flow/common.tcl constraints/$(1).func.sdc,$(5) $$(VERSIONS))
endef

# $(call level,LEVEL,SETTINGS[,INPUTS])
define level
$(call stage,$(1),1_floorplan,$(BUILD)/$(1)/synth/synth.v,flow/$(1)/floorplan.tcl,$(2),$(3))
$(call stage,$(1),2_scan_swap,$(BUILD)/$(1)/1_floorplan.odb,flow/scan_swap.tcl,$(2))
$(call stage,$(1),3_macros,$(BUILD)/$(1)/2_scan_swap.odb,flow/$(1)/macros.tcl,$(2))
$(call stage,$(1),4_pins,$(BUILD)/$(1)/3_macros.odb,flow/$(1)/pins.tcl,$(2))
$(call stage,$(1),5_taps,$(BUILD)/$(1)/4_pins.odb,flow/taps.tcl,$(2))
$(call stage,$(1),6_grid,$(BUILD)/$(1)/5_taps.odb,flow/$(1)/grid.tcl,$(2))
$(call stage,$(1),7_global_place,$(BUILD)/$(1)/6_grid.odb,flow/global_place.tcl flow/$(1)/place.tcl,$(2))
$(call stage,$(1),8_scan_stitch,$(BUILD)/$(1)/7_global_place.odb,flow/scan_stitch.tcl flow/$(1)/place.tcl,$(2))
$(call stage,$(1),9_detail_place,$(BUILD)/$(1)/8_scan_stitch.odb,flow/detail_place.tcl flow/$(1)/place.tcl,$(2))

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/9_detail_place.odb flow/write_def.tcl
	$$(call run_layout,$(1),flow/write_def.tcl,$(BUILD)/$(1)/logs/write_def.log,$(2))
endef

$(eval $(call level,gdec_lane,$(LANE_SETTINGS)))
$(eval $(call level,gdec,$(TOP_SETTINGS),$(LANE_VIEWS)/gdec_lane.lef $(LANE_VIEWS)/gdec_lane.content $(LANE_VIEWS)/gdec_lane_SS.lib))

place-lane: $(LANE)/placed.def
place-top: $(TOP)/placed.def

# Lane views for the top, one corner a session
abstract-lane: $(foreach corner,$(CORNERS),$(LANE_VIEWS)/gdec_lane_$(corner).lib)

$(LANE_VIEWS)/gdec_lane_%.lib: $(LANE)/9_detail_place.odb $(LANE)/sums/abstract.sum
	$(call run_layout,gdec_lane,flow/abstract.tcl,$(LANE)/logs/abstract_$*.log,FLOW_CORNER=$* $(LANE_SETTINGS))
$(LANE_VIEWS)/gdec_lane.lef $(LANE_VIEWS)/gdec_lane.content: $(LANE_VIEWS)/gdec_lane_SS.lib
	@test -f $@
$(LANE)/sums/abstract.sum: FORCE
	@$(call stamp,$@,flow/abstract.tcl flow/common.tcl constraints/gdec_lane.func.sdc,$(LANE_SETTINGS) $(VERSIONS))

# Checks on the placed levels
early: $(LANE)/placed.def $(TOP)/placed.def
	signoff run $(SIGNOFF_CONFIGS)/gdec_lane.toml --early $(LANE)/placed.def
	signoff run $(SIGNOFF_CONFIGS)/gdec.toml --early $(TOP)/placed.def

check-floorplan: $(LANE)/placed.def $(TOP)/placed.def
	env BUILD=$(BUILD) LEVEL=gdec_lane $(LANE_SETTINGS) openroad -exit -no_splash scripts/check_floorplan.tcl > $(LANE)/reports/floorplan_check.txt 2>&1 \
	  || { grep -v '^\[INFO' $(LANE)/reports/floorplan_check.txt | grep -v '^PASS'; exit 1; }
	env BUILD=$(BUILD) LEVEL=gdec $(TOP_SETTINGS) openroad -exit -no_splash scripts/check_floorplan.tcl > $(TOP)/reports/floorplan_check.txt 2>&1 \
	  || { grep -v '^\[INFO' $(TOP)/reports/floorplan_check.txt | grep -v '^PASS'; exit 1; }
	@tail -n 1 $(LANE)/reports/floorplan_check.txt $(TOP)/reports/floorplan_check.txt
