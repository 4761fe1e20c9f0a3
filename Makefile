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

# Folder of the sign-off configurations that the early checks read, and the
# cores that each sign-off run may take
SIGNOFF_CONFIGS ?= signoff
SIGNOFF_JOBS ?= 8

LANE := $(BUILD)/gdec_lane
TOP := $(BUILD)/gdec
LANE_VIEWS := $(LANE)/abstract
CORNERS := SS TT FF
VERSIONS := $(TOOL_VERSIONS)

.PHONY: ci-flow synth-lane place-lane abstract-lane synth-top place-top early check-floorplan pictures FORCE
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

# The top's first netlist, with the lanes as black boxes, gives the lane its
# share of the block's outline before the lane's views exist.
$(TOP)/trial/synth.v: $(TOP)/sums/trial.sum
	$(call run_synthesis,gdec,constraints/gdec.func.sdc,$(TOP)/trial,$(TOP_RTL),gdec_lane)
$(TOP)/sums/trial.sum: FORCE
	@$(call stamp,$@,$(TOP_RTL) tools/synth.tcl constraints/gdec.func.sdc,$(VERSIONS))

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

$(eval $(call level,gdec_lane,$(LANE_SETTINGS),$(TOP)/trial/synth.v))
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
	signoff run $(SIGNOFF_CONFIGS)/gdec_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE)/placed.def --out $(BUILD)/signoff/gdec_lane.early
	signoff run $(SIGNOFF_CONFIGS)/gdec.toml -j $(SIGNOFF_JOBS) --early $(TOP)/placed.def --out $(BUILD)/signoff/gdec.early

check-floorplan: $(LANE)/placed.def $(TOP)/placed.def
	env BUILD=$(BUILD) LEVEL=gdec_lane $(LANE_SETTINGS) openroad -exit -no_splash scripts/check_floorplan.tcl > $(LANE)/reports/floorplan_check.txt 2>&1 \
	  || { grep -v '^\[INFO' $(LANE)/reports/floorplan_check.txt | grep -v '^PASS'; exit 1; }
	env BUILD=$(BUILD) LEVEL=gdec $(TOP_SETTINGS) openroad -exit -no_splash scripts/check_floorplan.tcl > $(TOP)/reports/floorplan_check.txt 2>&1 \
	  || { grep -v '^\[INFO' $(TOP)/reports/floorplan_check.txt | grep -v '^PASS'; exit 1; }
	@tail -n 1 $(LANE)/reports/floorplan_check.txt $(TOP)/reports/floorplan_check.txt

# Pictures of the placed levels
pictures: $(LANE)/placed.png $(TOP)/placed.png

$(BUILD)/%/placed.png: $(BUILD)/%/placed.def scripts/layout_picture.tcl
	env QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) LEVEL=$* openroad -exit -no_splash scripts/layout_picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/logs/picture.log; exit 1; }

# Model, cases and the sign-off groups that need only the sources
.PHONY: ci cases model-test function

cases:
	python3 model/make_cases.py

model-test:
	python3 -m unittest discover -s tests/model
	python3 model/make_cases.py --check

FUNCTION_CHECKS ?= lock,design,bench

function:
	signoff run signoff/gdec_lane.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/gdec_lane.function
	signoff run signoff/gdec.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/gdec.function

# Everything that continuous integration runs
ci: model-test function ci-flow checks

# Checks of our own that sign-off does not make. Each reads the database,
# netlist or report that its variable names, so that it runs on the placed
# levels now and on the final ones later.
CHECKS := $(BUILD)/checks
CHECK_LANE_DB ?= $(LANE)/9_detail_place.odb
CHECK_TOP_DB ?= $(TOP)/9_detail_place.odb
CHECK_LANE_CHAINS ?= $(LANE)/reports/scan_chains.txt
CHECK_TOP_CHAINS ?= $(TOP)/reports/scan_chains.txt
CHECK_LANE_NETLIST ?=
CHECK_TOP_NETLIST ?=
CHECK_LANE_REPORT ?=
RESET_RTL ?= $(TOP_RTL)

KIT := $(FLOW_HOME)/platforms/asap7
SRAM_MODELS := $(sort $(wildcard sim/*.sv))
LANE_NETLIST := $(or $(CHECK_LANE_NETLIST),$(CHECKS)/gdec_lane/netlist.v)
TOP_NETLIST := $(or $(CHECK_TOP_NETLIST),$(CHECKS)/gdec/netlist.v)
SCAN_INPUTS := $(foreach vt,R L SL,--lef $(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,--lef $(KIT)/lef/$(macro).lef) \
  $(foreach model,$(SRAM_MODELS),--model $(model)) --cells $(KIT)/verilog/stdcell --bench scripts/scan_shift_tb.sv

.PHONY: checks check-gating check-slvt check-utilization check-scan check-scan-lane check-scan-top check-reset

checks: check-gating check-slvt check-utilization check-scan check-reset

# The lane first, then the top, which takes the lane's figures from its report
check-gating check-slvt check-utilization: check-%:
	$(call run_check,scripts/check_$*.tcl,$(CHECKS)/gdec_lane/$*.txt,CHECK_DB=$(CHECK_LANE_DB))
	$(call run_check,scripts/check_$*.tcl,$(CHECKS)/gdec/$*.txt,CHECK_DB=$(CHECK_TOP_DB) \
	  CHECK_LANE_REPORT=$(or $(CHECK_LANE_REPORT),$(CHECKS)/gdec_lane/$*.txt))

# $(call write_netlist,LEVEL,DATABASE,GIVEN): the level's netlist, unless one is given
write_netlist = $(if $(3),,$(call run_check,scripts/write_netlist.tcl,$(CHECKS)/$(1)/netlist.log,CHECK_DB=$(2) CHECK_NETLIST=$(CHECKS)/$(1)/netlist.v))

# $(call scan_shift,NAME,TOP,NETLISTS,REPORTS): chains traced, then shifted
define scan_shift
python3 scripts/scan_shift.py --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
  $(foreach report,$(4),--chains $(report)) $(SCAN_INPUTS) --out $(CHECKS)/$(1)
$(call run_cell_simulation,$(CHECKS)/$(1)/files.f,scan_shift_tb,1) > $(CHECKS)/$(1)/simulation.log 2>&1 \
  || { tail -40 $(CHECKS)/$(1)/simulation.log; exit 1; }
grep -e '^chain' $(CHECKS)/$(1)/simulation.log
grep '^SCAN SHIFT PASS' $(CHECKS)/$(1)/simulation.log
endef

# Scan shift through every chain of the lane alone, then of the top with the
# lanes linked in as their netlists
check-scan: check-scan-lane check-scan-top

check-scan-lane:
	$(call write_netlist,gdec_lane,$(CHECK_LANE_DB),$(CHECK_LANE_NETLIST))
	$(call scan_shift,scan_lane,gdec_lane,$(LANE_NETLIST),gdec_lane=$(CHECK_LANE_CHAINS))

check-scan-top: check-scan-lane
	$(call write_netlist,gdec,$(CHECK_TOP_DB),$(CHECK_TOP_NETLIST))
	$(call scan_shift,scan_top,gdec,$(TOP_NETLIST) $(LANE_NETLIST),gdec=$(CHECK_TOP_CHAINS) gdec_lane=$(CHECK_LANE_CHAINS))

# Four-state reset of the RTL top: no control output unknown after both resets
check-reset:
	mkdir -p $(CHECKS)/reset
	printf '%s\n' $(RESET_RTL) $(SRAM_MODELS) $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/gdec_tb_pkg.sv scripts/reset_check_tb.sv > $(CHECKS)/reset/files.f
	$(call run_cell_simulation,$(CHECKS)/reset/files.f,reset_check_tb,1) > $(CHECKS)/reset/simulation.log 2>&1 \
	  || { tail -20 $(CHECKS)/reset/simulation.log; exit 1; }
	grep '^RESET CHECK PASS' $(CHECKS)/reset/simulation.log
