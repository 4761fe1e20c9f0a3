# Builds every result from the committed files into $(BUILD).
# A stage runs again when the content of its inputs changes: each keeps a sum
# of its inputs, rewritten only when that sum differs.

BUILD ?= build
include tools/tools.mk

# The lane's sources alone, so that a change of the top leaves the lane as it is
LANE_RTL ?= rtl/gdec_lane.sv $(sort $(wildcard rtl/lane/*.sv rtl/lib/gdec_clock_gate.sv rtl/lib/gdec_sram_*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/*.sv rtl/*/*.sv))

# Register-bank gates that synthesis infers in the lane and in the tops (banks or none)
LANE_GATING ?= banks
TOP_GATING ?= banks

# FLOW_<NAME>=value words that override a setting of the layout scripts
LANE_SETTINGS ?=
TOP_SETTINGS ?=

# Folder of the sign-off configurations that the early checks read, and the
# cores that each sign-off run may take
SIGNOFF_CONFIGS ?= signoff
SIGNOFF_JOBS ?= 8

LANE := $(BUILD)/gdec_lane
TOP := $(BUILD)/gdec
X4 := $(BUILD)/gdec_x4

# The four-lane derivative: the same RTL with the lane count that its design
# file defines, on the top's constraints
X4_DEFINES := GDEC_LANES=4 GDEC_X4=1
X4_SETTINGS ?=
BASE_gdec_x4 := gdec
base_of = $(or $(BASE_$(1)),$(1))

# $(call level_script,LEVEL,NAME): the level's own script, else its base's
level_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(call base_of,$(1))/$(2).tcl)
LANE_VIEWS := $(LANE)/abstract
# The clock arrival of the lane's boundary registers, which the tops' trees
# are aligned to
LANE_ARRIVALS := $(LANE_VIEWS)/gdec_lane_SS.arrival $(LANE_VIEWS)/gdec_lane_FF.arrival
CORNERS := SS TT FF

# make -n runs nothing, so the tools are not asked for their versions then
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
VERSIONS := $(if $(DRY_RUN),,$(TOOL_VERSIONS))

.PHONY: ci-flow synth-lane place-lane route-lane gds-lane abstract-lane synth-top place-top route-top gds-top gds
.PHONY: synth-x4 place-x4 route-x4 gds-x4
.PHONY: early check-floorplan pictures FORCE
.DELETE_ON_ERROR:

# Every level through detailed routing and the ECO, the tops on the lane's views
ci-flow: route-lane abstract-lane route-top route-x4 check-floorplan early

# $(call stamp,SUM,FILES,WORDS): the sum holds the files' content alone, not
# their paths, so that a checkout or build folder elsewhere reuses what is built.
# The new sum is written under the shell's own name first, because makes that
# run side by side check the same sums.
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) | cut -d ' ' -f 1 && echo '$(3)'; } | sha256sum > $(1).$$$$.new \
  && if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv $(1).$$$$.new $(1); fi

# Synthesis
synth-lane: $(LANE)/synth/synth.v
synth-top: $(TOP)/synth/synth.v
synth-x4: $(X4)/synth/synth.v

$(LANE)/synth/synth.v: $(LANE)/sums/synth.sum
	$(call run_synthesis,gdec_lane,constraints/gdec_lane.func.sdc,$(LANE)/synth,$(LANE_RTL),,,,$(LANE_GATING))
$(LANE)/sums/synth.sum: FORCE
	@$(call stamp,$@,$(LANE_RTL) tools/synth.tcl constraints/gdec_lane.func.sdc,$(LANE_GATING) $(VERSIONS))

$(TOP)/synth/synth.v: $(TOP)/sums/synth.sum
	$(call run_synthesis,gdec,constraints/gdec.func.sdc,$(TOP)/synth,$(TOP_RTL),gdec_lane,$(LANE_VIEWS)/gdec_lane_SS.lib,,$(TOP_GATING))
$(TOP)/sums/synth.sum: FORCE | $(LANE_VIEWS)/gdec_lane_SS.lib
	@$(call stamp,$@,$(TOP_RTL) tools/synth.tcl constraints/gdec.func.sdc $(LANE_VIEWS)/gdec_lane_SS.lib,$(TOP_GATING) $(VERSIONS))

$(X4)/synth/synth.v: $(X4)/sums/synth.sum
	$(call run_synthesis,gdec_x4,constraints/gdec.func.sdc,$(X4)/synth,$(TOP_RTL),gdec_lane,$(LANE_VIEWS)/gdec_lane_SS.lib,$(X4_DEFINES),$(TOP_GATING))
$(X4)/sums/synth.sum: FORCE | $(LANE_VIEWS)/gdec_lane_SS.lib
	@$(call stamp,$@,$(TOP_RTL) tools/synth.tcl constraints/gdec.func.sdc $(LANE_VIEWS)/gdec_lane_SS.lib,$(X4_DEFINES) $(TOP_GATING) $(VERSIONS))

# Layout stages
# $(call stage,LEVEL,STAGE,PREVIOUS,SCRIPTS,SETTINGS[,INPUTS])
define stage
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/sums/$(2).sum $(3)
	$$(call run_layout,$(1),$(firstword $(4)),$(BUILD)/$(1)/logs/$(2).log,$(5))
$(BUILD)/$(1)/sums/$(2).sum: FORCE $(if $(6),| $(6))
	@$$(call stamp,$$@,$(4) $(6) flow/common.tcl constraints/$(call base_of,$(1)).func.sdc,$(5) $$(VERSIONS))
endef

# $(call level,LEVEL,SETTINGS,BLOCK_LEFS,BLOCK_GDS[,INPUTS])
define level
$(call stage,$(1),1_floorplan,$(BUILD)/$(1)/synth/synth.v,$(call level_script,$(1),floorplan),$(2),$(5))
$(call stage,$(1),2_scan_swap,$(BUILD)/$(1)/1_floorplan.odb,flow/scan_swap.tcl,$(2))
$(call stage,$(1),3_macros,$(BUILD)/$(1)/2_scan_swap.odb,$(call level_script,$(1),macros),$(2))
$(call stage,$(1),4_pins,$(BUILD)/$(1)/3_macros.odb,$(call level_script,$(1),pins),$(2))
$(call stage,$(1),5_taps,$(BUILD)/$(1)/4_pins.odb,flow/taps.tcl,$(2))
$(call stage,$(1),6_grid,$(BUILD)/$(1)/5_taps.odb,$(call level_script,$(1),grid),$(2))
$(call stage,$(1),7_global_place,$(BUILD)/$(1)/6_grid.odb,flow/global_place.tcl $(call level_script,$(1),place),$(2))
$(call stage,$(1),8_scan_stitch,$(BUILD)/$(1)/7_global_place.odb,flow/scan_stitch.tcl $(call level_script,$(1),place),$(2))
$(call stage,$(1),9_detail_place,$(BUILD)/$(1)/8_scan_stitch.odb,flow/detail_place.tcl $(call level_script,$(1),place),$(2))
$(call stage,$(1),10_clock_tree,$(BUILD)/$(1)/9_detail_place.odb,flow/clock_tree.tcl $(call level_script,$(1),clock),$(2))
$(call stage,$(1),11_global_route,$(BUILD)/$(1)/10_clock_tree.odb,flow/global_route.tcl $(call level_script,$(1),route) $(call level_script,$(1),clock),$(2))
$(call stage,$(1),12_detail_route,$(BUILD)/$(1)/11_global_route.odb,flow/detail_route.tcl flow/route_checks.tcl $(call level_script,$(1),route) $(call level_script,$(1),clock),$(2))
$(call stage,$(1),13_eco,$(BUILD)/$(1)/12_detail_route.odb,flow/eco.tcl flow/route_checks.tcl $(call level_script,$(1),route) $(call level_script,$(1),clock),$(2))

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/9_detail_place.odb flow/write_def.tcl
	$$(call run_layout,$(1),flow/write_def.tcl,$(BUILD)/$(1)/logs/write_def.log,$(2))

# The ECO writes the final DEF and SPEF beside its database, and its log
# says what it changed.
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/13_eco.odb
	@test -f $(BUILD)/$(1)/final.def && test -f $(BUILD)/$(1)/final.spef

$(BUILD)/$(1)/reports/eco.txt: $(BUILD)/$(1)/13_eco.odb
	grep '^ECO ' $(BUILD)/$(1)/logs/13_eco.log > $$@ || { echo "$(BUILD)/$(1)/logs/13_eco.log says nothing of the ECO"; exit 1; }
	@cat $$@

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/write_gds.py $(4)
	klayout -zz -r flow/write_gds.py -rd def=$$< -rd out=$$@ -rd technology=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(3)" -rd layouts="$(KIT_GDS) $(4)" -rd blocks="$(basename $(notdir $(3)))" > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(KIT)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call level,gdec_lane,$(LANE_SETTINGS)))
$(eval $(call level,gdec,$(TOP_SETTINGS),$(LANE_VIEWS)/gdec_lane.lef,$(LANE)/final.gds,$(LANE_VIEWS)/gdec_lane.lef $(LANE_VIEWS)/gdec_lane_SS.lib $(LANE_VIEWS)/gdec_lane_FF.lib $(LANE_ARRIVALS)))
$(eval $(call level,gdec_x4,$(X4_SETTINGS),$(LANE_VIEWS)/gdec_lane.lef,$(LANE)/final.gds,$(LANE_VIEWS)/gdec_lane.lef $(LANE_VIEWS)/gdec_lane_SS.lib $(LANE_VIEWS)/gdec_lane_FF.lib $(LANE_ARRIVALS) $(LANE_VIEWS)/gdec_lane.content))

place-lane: $(LANE)/placed.def
place-top: $(TOP)/placed.def
place-x4: $(X4)/placed.def
route-lane: $(LANE)/final.def $(LANE)/reports/eco.txt
route-top: $(TOP)/final.def $(TOP)/reports/eco.txt
route-x4: $(X4)/final.def $(X4)/reports/eco.txt
gds-lane: $(LANE)/final.gds
gds-top: $(TOP)/final.gds
gds-x4: $(X4)/final.gds
gds: gds-lane gds-top gds-x4

# Lane views for the top from the lane after its ECO, one corner a session.
# The floorplan check counts each lane at the top as the placed lane's
# content, not as its outline.
abstract-lane: $(foreach corner,$(CORNERS),$(LANE_VIEWS)/gdec_lane_$(corner).lib) $(LANE_VIEWS)/gdec_lane.content

$(LANE_VIEWS)/gdec_lane_%.lib: $(LANE)/13_eco.odb $(LANE)/sums/abstract.sum
	$(call run_layout,gdec_lane,flow/abstract.tcl,$(LANE)/logs/abstract_$*.log,FLOW_CORNER=$* $(LANE_SETTINGS))
$(LANE_VIEWS)/gdec_lane.lef: $(LANE_VIEWS)/gdec_lane_SS.lib
	@test -f $@
$(LANE_VIEWS)/gdec_lane_%.arrival: $(LANE_VIEWS)/gdec_lane_%.lib
	@test -f $@
$(LANE)/sums/abstract.sum: FORCE
	@$(call stamp,$@,flow/abstract.tcl flow/common.tcl constraints/gdec_lane.func.sdc,$(LANE_SETTINGS) $(VERSIONS))

$(LANE_VIEWS)/gdec_lane.content: $(LANE)/9_detail_place.odb flow/content.tcl
	$(call run_layout,gdec_lane,flow/content.tcl,$(LANE)/logs/content.log,$(LANE_SETTINGS))

# Clock arrival and both sides' worst slack at each of the lane's SRAMs,
# and the bin loop's cycles: setup at SS, hold at FF
.PHONY: sram-timing
sram-timing: $(LANE)/reports/sram_timing_SS.txt $(LANE)/reports/sram_timing_FF.txt

$(LANE)/reports/sram_timing_%.txt: $(LANE)/13_eco.odb scripts/sram_timing.tcl
	$(call run_layout,gdec_lane,scripts/sram_timing.tcl,$(LANE)/logs/sram_timing_$*.log,FLOW_CORNER=$* FLOW_REPORT=$@)
	@cat $@

# Checks on the placed levels
early: $(LANE)/placed.def $(TOP)/placed.def $(X4)/placed.def
	signoff run $(SIGNOFF_CONFIGS)/gdec_lane.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --early $(LANE)/placed.def --out $(BUILD)/signoff/gdec_lane.early
	signoff run $(SIGNOFF_CONFIGS)/gdec.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --early $(TOP)/placed.def --out $(BUILD)/signoff/gdec.early
	signoff run $(SIGNOFF_CONFIGS)/gdec_x4.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --early $(X4)/placed.def --out $(BUILD)/signoff/gdec_x4.early

# The lane content that the top's utilization counts
FLOORPLAN_LANE_CONTENT ?= $(LANE_VIEWS)/gdec_lane.content

check-floorplan: $(LANE)/placed.def $(TOP)/placed.def $(X4)/placed.def $(FLOORPLAN_LANE_CONTENT)
	env BUILD=$(BUILD) LEVEL=gdec_lane $(LANE_SETTINGS) openroad -exit -no_splash scripts/check_floorplan.tcl > $(LANE)/reports/floorplan_check.txt 2>&1 \
	  || { grep -v '^\[INFO' $(LANE)/reports/floorplan_check.txt | grep -v '^PASS'; exit 1; }
	env BUILD=$(BUILD) LEVEL=gdec LANE_CONTENT=$(FLOORPLAN_LANE_CONTENT) $(TOP_SETTINGS) openroad -exit -no_splash scripts/check_floorplan.tcl > $(TOP)/reports/floorplan_check.txt 2>&1 \
	  || { grep -v '^\[INFO' $(TOP)/reports/floorplan_check.txt | grep -v '^PASS'; exit 1; }
	env BUILD=$(BUILD) LEVEL=gdec_x4 LANE_CONTENT=$(FLOORPLAN_LANE_CONTENT) $(X4_SETTINGS) openroad -exit -no_splash scripts/check_floorplan.tcl > $(X4)/reports/floorplan_check.txt 2>&1 \
	  || { grep -v '^\[INFO' $(X4)/reports/floorplan_check.txt | grep -v '^PASS'; exit 1; }
	@tail -n 1 $(LANE)/reports/floorplan_check.txt $(TOP)/reports/floorplan_check.txt $(X4)/reports/floorplan_check.txt

# Pictures of the routed levels, and of the placed ones on request
pictures: $(LANE)/final.png $(TOP)/final.png $(X4)/final.png

$(BUILD)/%.png: $(BUILD)/%.def scripts/layout_picture.tcl
	env QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) LEVEL=$(notdir $(*D)) DEF=$< PICTURE=$@ openroad -exit -no_splash scripts/layout_picture.tcl \
	  > $(dir $@)logs/picture_$(notdir $*).log 2>&1 || { tail -5 $(dir $@)logs/picture_$(notdir $*).log; exit 1; }

# Model, cases and the sign-off groups that need only the sources
.PHONY: ci cases model-test function

cases:
	python3 model/make_cases.py

model-test:
	python3 -m unittest discover -s tests/model
	python3 model/make_cases.py --check

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run signoff/gdec_lane.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/gdec_lane.function
	signoff run signoff/gdec.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/gdec.function
	signoff run signoff/gdec_x4.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/gdec_x4.function

# One bench run on the RTL of a top, by hand or with a bad input in place of
# its case, for example BENCH_LEVEL=gdec_x4 BENCH_ARGS="+test=sustained
# +case=sustained_3". The run must end with BENCH PASS.
BENCH_LEVEL ?= gdec
BENCH_ARGS ?= +test=sustained
BENCH_RUN := $(BUILD)/bench/$(BENCH_LEVEL)

.PHONY: bench-run
bench-run:
	mkdir -p $(BENCH_RUN)
	printf '%s\n' $(TOP_RTL) $(SRAM_MODELS) $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/gdec_tb_pkg.sv tb/gdec_tb_stream.sv tb/gdec_tb_ring.sv tb/gdec_tb.sv > $(BENCH_RUN)/files.f
	$(call run_cell_simulation,$(BENCH_RUN)/files.f,gdec_tb,1,$(DEFINES_$(BENCH_LEVEL))) $(BENCH_ARGS) \
	  > $(BENCH_RUN)/simulation.log 2>&1; status=$$?; grep -e '^FIGURE' -e '^ERROR' -e '^BENCH' $(BENCH_RUN)/simulation.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(BENCH_RUN)/simulation.log

# Everything that continuous integration runs
ci: model-test function ci-flow checks equivalence eco-flow eco-function eco-equivalence atpg-small-check \
  atpg-sram-check atpg-gate-check atpg-repeat atpg-repeat-bad coverage-block-bad route-checks-bad flat-timing-bad

# Levels that hold the lanes, and what sets them apart: the short name of
# their targets (check-scan-top, check-scan-x4) and of their variables
# (CHECK_TOP_DB, CHECK_X4_DB), the lane count with the defines that give it,
# and the scan chains, eight a lane and five of the top's own. Both are built
# from the RTL module of gdec, which the defines of gdec_x4 rename.
TOPS := gdec gdec_x4
SHORT_gdec := top
SHORT_gdec_x4 := x4
KEY_gdec := TOP
KEY_gdec_x4 := X4
LANES_gdec := 3
LANES_gdec_x4 := 4
DEFINES_gdec :=
DEFINES_gdec_x4 := $(X4_DEFINES)
SETTINGS_gdec = $(TOP_SETTINGS)
SETTINGS_gdec_x4 = $(X4_SETTINGS)
CHAINS_gdec := 29
CHAINS_gdec_x4 := 37

# $(call each_top,NAME): the target NAME of every top, as NAME-top NAME-x4
each_top = $(foreach level,$(TOPS),$(1)-$(SHORT_$(level)))

# $(call lane_indices,LEVEL): 0 1 2 for three lanes
lane_indices = $(wordlist 1,$(LANES_$(1)),0 1 2 3 4 5 6 7)

# Checks of our own that sign-off does not make. Each reads the database,
# netlist or report that its variable names, so that it runs on the placed
# levels now and on the final ones later.
CHECKS := $(BUILD)/checks
CHECK_LANE_DB ?= $(LANE)/13_eco.odb
CHECK_TOP_DB ?= $(TOP)/13_eco.odb
CHECK_X4_DB ?= $(X4)/13_eco.odb
CHECK_LANE_CHAINS ?= $(LANE)/reports/scan_chains.txt
CHECK_TOP_CHAINS ?= $(TOP)/reports/scan_chains.txt
CHECK_X4_CHAINS ?= $(X4)/reports/scan_chains.txt
CHECK_LANE_NETLIST ?=
CHECK_TOP_NETLIST ?=
CHECK_X4_NETLIST ?=
CHECK_LANE_REPORT ?=
RESET_RTL ?= $(TOP_RTL)

SRAM_MODELS := $(sort $(wildcard sim/*.sv))
LANE_NETLIST := $(or $(CHECK_LANE_NETLIST),$(CHECKS)/gdec_lane/netlist.v)
SCAN_INPUTS := $(foreach vt,R L SL,--lef $(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,--lef $(KIT)/lef/$(macro).lef) \
  $(foreach model,$(SRAM_MODELS),--model $(model)) --cells $(KIT)/verilog/stdcell --bench scripts/scan_shift_tb.sv

# Folders of the reset simulation
RESET_CHECK_gdec := $(CHECKS)/reset
RESET_CHECK_gdec_x4 := $(CHECKS)/reset_x4

CHECK_KINDS := gating slvt utilization

.PHONY: checks check-scan check-scan-lane check-reset check-reset-bypass
.PHONY: $(foreach kind,$(CHECK_KINDS),check-$(kind) check-$(kind)-lane $(call each_top,check-$(kind)))
.PHONY: $(call each_top,check-scan) $(call each_top,check-reset) $(call each_top,check-reset-bypass)

checks: $(foreach kind,$(CHECK_KINDS),check-$(kind)) check-scan check-reset check-reset-bypass check-gate-enables sram-timing

# The inferred bank gates of every level take their enables from the level's
# own registers of their clock, never from an input port or a lane output pin
# through logic alone, and gate no synchronizer flop. Case analysis of the
# functional constraints holds while the enables are traced.
GATE_ENABLE_INPUTS := --inferred $(INFERRED_GATE_PREFIX) \
  $(foreach group,AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122,--liberty $(KIT)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,--lef $(KIT)/lef/$(macro).lef)

.PHONY: check-gate-enables check-gate-enables-lane $(call each_top,check-gate-enables)
check-gate-enables: check-gate-enables-lane $(call each_top,check-gate-enables)

check-gate-enables-lane: $(LANE)/synth/synth.v scripts/check_gate_enables.py
	python3 scripts/check_gate_enables.py --netlist $(LANE)/synth/synth.v --level gdec_lane \
	  --constraints constraints/gdec_lane.func.sdc --clocks core_clk $(GATE_ENABLE_INPUTS)

# The lane first, then each top, which takes the lane's figures from its report
$(CHECK_KINDS:%=check-%): check-%: check-%-lane $(call each_top,check-%)

$(CHECK_KINDS:%=check-%-lane): check-%-lane:
	$(call run_check,scripts/check_$*.tcl,$(CHECKS)/gdec_lane/$*.txt,CHECK_LEVEL=gdec_lane CHECK_DB=$(CHECK_LANE_DB))

# $(call write_netlist,LEVEL,DATABASE,GIVEN): the level's netlist, unless one is given
write_netlist = $(if $(3),,$(call run_check,scripts/write_netlist.tcl,$(CHECKS)/$(1)/netlist.log,CHECK_DB=$(2) CHECK_NETLIST=$(CHECKS)/$(1)/netlist.v))

# $(call scan_shift,NAME,TOP,NETLISTS,REPORTS[,CHAINS]): chains traced, then shifted
define scan_shift
python3 scripts/scan_shift.py --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
  $(foreach report,$(4),--chains $(report)) $(SCAN_INPUTS) $(if $(5),--expect-chains $(5)) --out $(CHECKS)/$(1)
$(call run_cell_simulation,$(CHECKS)/$(1)/files.f,scan_shift_tb,1) > $(CHECKS)/$(1)/simulation.log 2>&1 \
  || { tail -40 $(CHECKS)/$(1)/simulation.log; exit 1; }
grep -e '^chain' $(CHECKS)/$(1)/simulation.log
grep '^SCAN SHIFT PASS' $(CHECKS)/$(1)/simulation.log
endef

# Scan shift through every chain of the lane alone, then of each top with the
# lanes linked in as their netlists
check-scan: check-scan-lane $(call each_top,check-scan)

check-scan-lane:
	$(call write_netlist,gdec_lane,$(CHECK_LANE_DB),$(CHECK_LANE_NETLIST))
	$(call scan_shift,scan_lane,gdec_lane,$(LANE_NETLIST),gdec_lane=$(CHECK_LANE_CHAINS))

# test_mode reaches every lane reset and every asynchronous reset of a top
# through one bypass cell, so that a change of mode cannot pulse a reset
check-reset-bypass: $(call each_top,check-reset-bypass)

# Four-state reset of the RTL top at each lane count: no control output
# unknown after both resets
check-reset: $(call each_top,check-reset)

# $(call top_checks,LEVEL,SHORT,KEY)
define top_checks
$(CHECK_KINDS:%=check-%-$(2)): check-%-$(2): check-%-lane
	$$(call run_check,scripts/check_$$*.tcl,$(CHECKS)/$(1)/$$*.txt,CHECK_LEVEL=$(1) CHECK_DB=$$(CHECK_$(3)_DB) \
	  CHECK_LANE_REPORT=$$(or $$(CHECK_LANE_REPORT),$(CHECKS)/gdec_lane/$$*.txt))

check-scan-$(2): check-scan-lane
	$$(call write_netlist,$(1),$$(CHECK_$(3)_DB),$$(CHECK_$(3)_NETLIST))
	$$(call scan_shift,scan_$(2),$(1),$$(or $$(CHECK_$(3)_NETLIST),$(CHECKS)/$(1)/netlist.v) $$(LANE_NETLIST), \
	  $(1)=$$(CHECK_$(3)_CHAINS) gdec_lane=$$(CHECK_LANE_CHAINS),$(CHAINS_$(1)))

check-gate-enables-$(2): $$(or $$(CHECK_$(3)_SYNTH),$(BUILD)/$(1)/synth/synth.v) $(LANE_VIEWS)/gdec_lane.lef scripts/check_gate_enables.py
	python3 scripts/check_gate_enables.py --netlist $$(or $$(CHECK_$(3)_SYNTH),$(BUILD)/$(1)/synth/synth.v) --level $(1) \
	  --constraints constraints/gdec.func.sdc --clocks core_clk,ring_clk $$(GATE_ENABLE_INPUTS) \
	  --lef $$(LANE_VIEWS)/gdec_lane.lef --block gdec_lane

check-reset-bypass-$(2):
	$$(call write_netlist,$(1),$$(CHECK_$(3)_DB),$$(CHECK_$(3)_NETLIST))
	python3 scripts/check_reset_bypass.py --top $(1) --netlist $$(or $$(CHECK_$(3)_NETLIST),$(CHECKS)/$(1)/netlist.v) \
	  $$(addprefix --lef ,$$(KIT_LEFS) $$(LANE_VIEWS)/gdec_lane.lef)

check-reset-$(2):
	mkdir -p $(RESET_CHECK_$(1))
	printf '%s\n' $$(RESET_RTL) $$(SRAM_MODELS) $$(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tb/gdec_tb_pkg.sv scripts/reset_check_tb.sv > $(RESET_CHECK_$(1))/files.f
	$$(call run_cell_simulation,$(RESET_CHECK_$(1))/files.f,reset_check_tb,1,$(DEFINES_$(1))) > $(RESET_CHECK_$(1))/simulation.log 2>&1 \
	  || { tail -20 $(RESET_CHECK_$(1))/simulation.log; exit 1; }
	grep '^RESET CHECK PASS' $(RESET_CHECK_$(1))/simulation.log
endef
$(foreach level,$(TOPS),$(eval $(call top_checks,$(level),$(SHORT_$(level)),$(KEY_$(level)))))

# Standard-cell power of the full-load, one-lane and idle runs at TT, at each
# top. Each run goes once through the bench on the netlists for its window,
# then again with activity recorded over that window, which every level then
# reads. The databases, netlists and parasitics are variables, by default the
# final routed databases after the ECO with their extracted parasitics. With
# -j3 the three runs of a top simulate side by side, one thread each.
POWER := $(BUILD)/power
POWER_RUNS := sustained one_lane idle

# Least share of the pins, clock pins included, that take their activity
# from the run (%)
POWER_MIN_ANNOTATED ?= 95

# Most full-load power at each top, 15% under release 1.2 (mW)
POWER_FULL_LOAD_MAX_gdec ?= 31.10
POWER_FULL_LOAD_MAX_gdec_x4 ?= 40.19

# Inputs, and the indices of each top's lane instances (g_lane[N].u_lane).
# POWER_LANES names those of gdec.
POWER_LANES ?= $(call lane_indices,gdec)
POWER_X4_LANES ?= $(call lane_indices,gdec_x4)
POWER_LANE_DB ?= $(LANE)/13_eco.odb
POWER_TOP_DB ?= $(TOP)/13_eco.odb
POWER_X4_DB ?= $(X4)/13_eco.odb
POWER_LANE_NETLIST ?=
POWER_TOP_NETLIST ?=
POWER_X4_NETLIST ?=
POWER_LANE_SPEF ?= $(LANE)/final.spef
POWER_TOP_SPEF ?= $(TOP)/final.spef
POWER_X4_SPEF ?= $(X4)/final.spef
POWER_LANE_LIB ?= $(LANE_VIEWS)/gdec_lane_TT.lib
POWER_TOP_LANES = $(POWER_LANES)

# Folder of each top's runs and summary
POWER_gdec := $(POWER)
POWER_gdec_x4 := $(POWER)/gdec_x4

# Typical-corner cells, whose functions the search for the top's load enables reads
POWER_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib,$(KIT)/lib/NLDM/asap7sc7p5t_$(group)))

POWER_LANE_INPUTS := $(POWER_LANE_DB) $(POWER_LANE_NETLIST) $(POWER_LANE_SPEF) $(POWER_LANE_LIB)
POWER_BENCH := tb/gdec_tb_pkg.sv tb/gdec_tb_stream.sv tb/gdec_tb_ring.sv tb/gdec_tb.sv scripts/power_window.sv
POWER_CASES := $(wildcard tests/cases/*/*.hex)

.PHONY: power $(call each_top,power)

power: $(call each_top,power)

$(POWER)/sums/lane.sum: FORCE
	@for file in $(POWER_LANE_INPUTS); do test -f $$file || { echo "power: input $$file does not exist"; exit 1; }; done
	@$(call stamp,$@,$(POWER_LANE_INPUTS),$(VERSIONS))

# The lane's netlist of its database, unless one is given
$(POWER)/gdec_lane/netlist.v: $(POWER)/sums/lane.sum scripts/write_netlist.tcl
	$(call run_check,scripts/write_netlist.tcl,$(POWER)/gdec_lane/netlist.log,CHECK_DB=$(POWER_LANE_DB) CHECK_NETLIST=$@)

# $(call power_top,LEVEL,SHORT,KEY,FOLDER)
define power_top
POWER_INPUTS_$(1) := $(POWER_LANE_INPUTS) $(POWER_$(3)_DB) $(POWER_$(3)_NETLIST) $(POWER_$(3)_SPEF)
POWER_NETLISTS_$(1) := $(or $(POWER_$(3)_NETLIST),$(POWER)/$(1)/netlist.v) $(or $(POWER_LANE_NETLIST),$(POWER)/gdec_lane/netlist.v)
POWER_REPORTS_$(1) := $(foreach run,$(POWER_RUNS),$(4)/$(run)/top.json $(foreach lane,$(POWER_$(3)_LANES),$(4)/$(run)/lane$(lane).json))

power-$(2): $(4)/summary.txt

# Every input must exist, and parasitics come for both levels or for neither
$(4)/sums/inputs.sum: FORCE
	@for file in $$(POWER_INPUTS_$(1)); do test -f $$$$file || { echo "power: input $$$$file does not exist"; exit 1; }; done
	@test "$(if $(POWER_LANE_SPEF),1)" = "$(if $(POWER_$(3)_SPEF),1)" \
	  || { echo "power: POWER_LANE_SPEF and POWER_$(3)_SPEF must be given together"; exit 1; }
	@$$(call stamp,$$@,$$(POWER_INPUTS_$(1)),$(POWER_$(3)_LANES) $(DEFINES_$(1)) $$(VERSIONS))

# The top's netlist of its database, unless one is given
$(POWER)/$(1)/netlist.v: $(4)/sums/inputs.sum scripts/write_netlist.tcl
	$$(call run_check,scripts/write_netlist.tcl,$(POWER)/$(1)/netlist.log,CHECK_DB=$(POWER_$(3)_DB) CHECK_NETLIST=$$@)

# The top's register banks: the flops that share a load enable, with the
# clock gate above them
$(4)/banks.txt: $$(firstword $$(POWER_NETLISTS_$(1))) scripts/power.py
	python3 scripts/power.py banks --top $(1) --netlist $$< $(addprefix --liberty ,$(POWER_CELL_LIBS)) --out $$@

$(4)/files.f: $(4)/sums/inputs.sum $$(POWER_NETLISTS_$(1)) $(POWER_BENCH) $(SRAM_MODELS) scripts/power.py scripts/scan_shift.py
	python3 scripts/power.py files --top $(1) $$(addprefix --netlist ,$$(POWER_NETLISTS_$(1))) --cells $(KIT)/verilog/stdcell \
	  $(addprefix --model ,$(SRAM_MODELS)) $(addprefix --bench ,$(POWER_BENCH)) --out $(4)

$(4)/summary.txt: $$(POWER_REPORTS_$(1)) FORCE
	python3 scripts/power.py summary --level $(1) $$(addprefix --report ,$$(POWER_REPORTS_$(1))) \
	  $(addprefix --activity ,$(foreach run,$(POWER_RUNS),$(4)/$(run)/pins.saif.json)) \
	  --min-annotated $(POWER_MIN_ANNOTATED) --full-load-max $(POWER_FULL_LOAD_MAX_$(1)) --out $$@
endef

# Load duty of the first lane's clock gates in the sustained run at gdec,
# with the power of the flops behind each gate, and at each top that of its
# clock gates and of its register banks
.PHONY: gate-duty $(call each_top,gate-duty)
gate-duty: $(POWER)/sustained/gate_duty.txt $(call each_top,gate-duty)

$(POWER)/sustained/gate_duty.txt: $(POWER)/sustained/pins.saif $(POWER)/sustained/lane0.json scripts/gate_duty.py
	python3 scripts/gate_duty.py --netlist $(or $(POWER_LANE_NETLIST),$(POWER)/gdec_lane/netlist.v) --level gdec_lane \
	  --saif $< --scope 'gdec_tb/dut/g_lane[0].u_lane' --report $(POWER)/sustained/lane0.json --out $@

# $(call gate_duty_top,LEVEL,SHORT,FOLDER)
define gate_duty_top
gate-duty-$(2): $(3)/sustained/top_gate_duty.txt

$(3)/sustained/top_gate_duty.txt: $(3)/sustained/pins.saif $(3)/sustained/top.json $(3)/banks.txt scripts/gate_duty.py
	python3 scripts/gate_duty.py --netlist $$(firstword $$(POWER_NETLISTS_$(1))) --level $(1) --saif $$< \
	  --scope gdec_tb/dut --report $(3)/sustained/top.json --banks $(3)/banks.txt --out $$@
endef
$(foreach level,$(TOPS),$(eval $(call gate_duty_top,$(level),$(SHORT_$(level)),$(POWER_$(level)))))

# $(call power_run,LEVEL,KEY,FOLDER,RUN)
define power_run
# The whole run, which must pass, gives the window
$(3)/$(4)/window.txt: $(3)/files.f $$(POWER_NETLISTS_$(1)) $(POWER_CASES)
	mkdir -p $$(@D)
	$$(call run_power_simulation,$$<,gdec_tb,1,,,,$(DEFINES_$(1))) +test=$(4) > $(3)/$(4)/full.log 2>&1 \
	  || { grep -v warning $(3)/$(4)/full.log | tail -20; exit 1; }
	python3 scripts/power.py window --log $(3)/$(4)/full.log --out $$@

# The same run again with the activity of the window, then each cell pin
# takes the activity of its net
$(3)/$(4)/activity.saif: $(3)/$(4)/window.txt
	set -- $$$$(cat $$<) && $$(call run_power_simulation,$(3)/files.f,gdec_tb power_window,1,$$@,gdec_tb.dut,$$$$1,$(DEFINES_$(1))) \
	  +test=$(4) +power_start_ps=$$$$1 +power_end_ps=$$$$2 > $(3)/$(4)/activity.log 2>&1 \
	  || { grep -v warning $(3)/$(4)/activity.log | tail -20; exit 1; }

$(3)/$(4)/pins.saif: $(3)/$(4)/activity.saif
	python3 scripts/power.py activity --test $(4) --window $(3)/$(4)/window.txt --log $(3)/$(4)/activity.log \
	  --saif $$< --scope gdec_tb/dut --top $(1) $$(addprefix --netlist ,$$(POWER_NETLISTS_$(1))) --out $$@

# Power of each level
$(3)/$(4)/top.json: $(3)/$(4)/pins.saif $(3)/banks.txt scripts/power.tcl
	$$(call run_check,scripts/power.tcl,$(3)/$(4)/top.log,CHECK_DB=$(POWER_$(2)_DB) POWER_SAIF=$$< \
	  POWER_SCOPE=gdec_tb/dut POWER_TEST=$(4) POWER_INSTANCE=top POWER_REPORT=$$@ POWER_BANKS=$(3)/banks.txt \
	  POWER_SDC=constraints/$(call base_of,$(1)).func.sdc POWER_LANE_LIB=$(POWER_LANE_LIB) POWER_SPEF=$(POWER_$(2)_SPEF))
endef

# $(call power_lane,LEVEL,FOLDER,RUN,LANE)
define power_lane
$(2)/$(3)/lane$(4).json: $(2)/$(3)/pins.saif scripts/power.tcl
	$$(call run_check,scripts/power.tcl,$(2)/$(3)/lane$(4).log,CHECK_DB=$(POWER_LANE_DB) POWER_SAIF=$$< \
	  POWER_SCOPE='gdec_tb/dut/g_lane[$(4)].u_lane' POWER_TEST=$(3) POWER_INSTANCE='g_lane[$(4)].u_lane' \
	  POWER_SDC=constraints/gdec_lane.func.sdc POWER_REPORT=$$@ POWER_SPEF=$(POWER_LANE_SPEF))
endef

$(foreach level,$(TOPS),$(eval $(call power_top,$(level),$(SHORT_$(level)),$(KEY_$(level)),$(POWER_$(level)))) \
  $(foreach run,$(POWER_RUNS),$(eval $(call power_run,$(level),$(KEY_$(level)),$(POWER_$(level)),$(run))) \
    $(foreach lane,$(POWER_$(KEY_$(level))_LANES),$(eval $(call power_lane,$(level),$(POWER_$(level)),$(run),$(lane))))))

# Equivalence of the last netlist of each level with its RTL. The databases
# are the last stage that ci-flow reaches at each level, and a netlist given
# in place of a database is compared as it stands. A top keeps the lanes as
# black boxes, compared at their pins. scan_en is held low, and the scan
# outputs are taken off both sides, since the RTL has no chains to drive them.
EQUIVALENCE_RUNS ?= $(BUILD)/equivalence
EQUIVALENCE_LANE_DB ?= $(LANE)/13_eco.odb
EQUIVALENCE_TOP_DB ?= $(TOP)/13_eco.odb
EQUIVALENCE_X4_DB ?= $(X4)/13_eco.odb
EQUIVALENCE_LANE_NETLIST ?=
EQUIVALENCE_TOP_NETLIST ?=
EQUIVALENCE_X4_NETLIST ?=
EQUIVALENCE_LANE_STAGES ?= $(LANE)/synth/stages
EQUIVALENCE_TOP_STAGES ?= $(TOP)/synth/stages
EQUIVALENCE_X4_STAGES ?= $(X4)/synth/stages

# The slow-corner libraries that synthesis maps to, by their real paths
KIT_SLOW_LIBS := $(realpath $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(KIT)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(KIT)/lib/NLDM/$(macro).lib))

.PHONY: equivalence equivalence-lane $(call each_top,equivalence)
.NOTPARALLEL: equivalence

equivalence: equivalence-lane $(call each_top,equivalence)

# $(call prove,LEVEL,MODULE,DATABASE,NETLIST,STAGES,FILES,CLOCKS[,BLACKBOX,DEFINES,CONSTANTS])
define prove
@test -n "$(4)" || test -f $(3) || { echo "equivalence: database $(3) does not exist"; exit 1; }
@test -d $(5) || { echo "equivalence: synthesis stages $(5) do not exist"; exit 1; }
rm -rf $(EQUIVALENCE_RUNS)/$(1)
mkdir -p $(EQUIVALENCE_RUNS)/$(1)/inputs
$(if $(4),cp $(4) $(EQUIVALENCE_RUNS)/$(1)/netlist.v,$(call run_check,scripts/write_netlist.tcl,$(EQUIVALENCE_RUNS)/$(1)/netlist.log,CHECK_DB=$(3) CHECK_NETLIST=$(EQUIVALENCE_RUNS)/$(1)/netlist.v))
python3 scripts/strip_netlist.py --remove-output scan_out $(EQUIVALENCE_RUNS)/$(1)/netlist.v $(EQUIVALENCE_RUNS)/$(1)/inputs/netlist.v
cp -r $(5) $(EQUIVALENCE_RUNS)/$(1)/inputs/stages
$(call write_reference,$(2),$(EQUIVALENCE_RUNS)/$(1)/inputs/reference.v,$(6),$(KIT_SLOW_LIBS),$(8),scan_out,$(9))
@echo "$(1): proof of the module $(2)"
$(call run_equivalence,$(EQUIVALENCE_RUNS)/$(1),$(2),$(7),$(or $(10),scan_en=0),$(KIT_SLOW_LIBS))
endef

# The lane's inferred gates open on test_mode, which the RTL's registers do
# not see, so the proof holds it low as well as scan_en.
equivalence-lane:
	$(call prove,gdec_lane,gdec_lane,$(EQUIVALENCE_LANE_DB),$(EQUIVALENCE_LANE_NETLIST),$(EQUIVALENCE_LANE_STAGES),$(LANE_RTL),core_clk,,,scan_en=0 test_mode=0)

# $(call equivalence_top,LEVEL,SHORT,KEY)
# With bank gates the tops' proof holds test_mode low too, as the lane's does.
define equivalence_top
equivalence-$(2):
	$$(call prove,$(1),$(1),$$(EQUIVALENCE_$(3)_DB),$$(EQUIVALENCE_$(3)_NETLIST),$$(EQUIVALENCE_$(3)_STAGES),$$(TOP_RTL), \
	  core_clk ring_clk,gdec_lane,$(DEFINES_$(1)),scan_en=0 $$(if $$(filter banks,$$(TOP_GATING)),test_mode=0))
endef
$(foreach level,$(TOPS),$(eval $(call equivalence_top,$(level),$(SHORT_$(level)),$(KEY_$(level)))))

# Flat timing, clock arrival across the levels, and pictures of the IR drop,
# at each top. Every input is a variable. The lane is read as its sign-off
# wrote it, and a top from its final database with the extraction of its ECO
# stage. The results of gdec go to $(FLAT), those of gdec_x4 to $(FLAT)/gdec_x4.
FLAT := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

FLAT_LANE_SIGNOFF ?= $(BUILD)/signoff/gdec_lane
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/gdec
FLAT_X4_SIGNOFF ?= $(BUILD)/signoff/gdec_x4
FLAT_LANE_NETLIST ?= $(FLAT_LANE_SIGNOFF)/layout/final.v
FLAT_LANE_SPEF_SS ?= $(FLAT_LANE_SIGNOFF)/parasitics/SS.spef
FLAT_LANE_SPEF_FF ?= $(FLAT_LANE_SIGNOFF)/parasitics/FF.spef
FLAT_TOP_DB ?= $(TOP)/13_eco.odb
FLAT_X4_DB ?= $(X4)/13_eco.odb
FLAT_TOP_NETLIST ?=
FLAT_X4_NETLIST ?=
FLAT_TOP_SPEF_SS ?= $(TOP)/final.spef
FLAT_TOP_SPEF_FF ?= $(TOP)/final.spef
FLAT_X4_SPEF_SS ?= $(X4)/final.spef
FLAT_X4_SPEF_FF ?= $(X4)/final.spef

# Sign-off folders whose ir/ and layout/final.def the pictures read
IR_LANE_SIGNOFF ?= $(FLAT_LANE_SIGNOFF)
IR_TOP_SIGNOFF ?= $(FLAT_TOP_SIGNOFF)
IR_X4_SIGNOFF ?= $(FLAT_X4_SIGNOFF)

# Arrival by gate level in a top's database, the lanes through their views.
# CLOCK_TREE_DB and CLOCK_TREE_PARASITICS name those of gdec.
CLOCK_TREE_DB ?= $(TOP)/13_eco.odb
CLOCK_TREE_PARASITICS ?= $(TOP)/final.spef
CLOCK_TREE_X4_DB ?= $(X4)/13_eco.odb
CLOCK_TREE_X4_PARASITICS ?= $(X4)/final.spef
CLOCK_TREE_TOP_DB = $(CLOCK_TREE_DB)
CLOCK_TREE_TOP_PARASITICS = $(CLOCK_TREE_PARASITICS)

FLAT_gdec := $(FLAT)
FLAT_gdec_x4 := $(FLAT)/gdec_x4

FLAT_TIMING_SECTIONS := inputs summary levels boundary "boundary paths" "worst paths" "failing paths"
CLOCK_LEVEL_SECTIONS := inputs registers gates "lane edges" "lane edge skew"

# A flat miss fails unless this file has a row LEVEL_flat_setup or
# LEVEL_flat_hold, the level named as in sign-off (gdec_eco for the ECO's)
FLAT_PENDING ?= signoff/pending
FLAT_SIGNOFF_SUFFIX ?=

# Static drop of each level, from the sign-off's voltage files at the
# workload's power, drawn at IR_LOAD times that power: the requirements judge
# the drop at 1.25 times full load, 3% over a top and its lanes together.
IR_LOAD ?= 1.25
IR_LIMIT := 3

.PHONY: flat-timing clock-levels clock-tree-levels ir-map ir-map-lane
.PHONY: $(foreach target,flat-timing clock-levels clock-tree-levels ir-map,$(call each_top,$(target)))

flat-timing: $(call each_top,flat-timing)
clock-levels: $(call each_top,clock-levels)
clock-tree-levels: $(call each_top,clock-tree-levels)
ir-map: ir-map-lane $(call each_top,ir-map)

# $(call require,NAME,FILE): the file that a variable names must exist
require = test -n "$(2)" -a -f "$(2)" || { echo "$(1): '$(2)' does not exist"; exit 1; }

# $(call sections,REPORT,SECTIONS): every section must be in the report
sections = for section in $(2); do grep -qx "\#\# $$section" $(1) \
  || { echo "$(1): section '$$section' is missing"; exit 1; }; done

# The top's netlist that flat runs read: the one given, else its database's
flat_netlist = $(or $(FLAT_$(KEY_$(1))_NETLIST),$(FLAT)/$(1)/netlist.v)

# $(call flat_inputs,LEVEL,CORNER): the netlists and parasitics of a session
flat_inputs = $(call require,FLAT_$(KEY_$(1))_NETLIST,$(call flat_netlist,$(1))) \
  && $(call require,FLAT_LANE_NETLIST,$(FLAT_LANE_NETLIST)) \
  && $(call require,FLAT_$(KEY_$(1))_SPEF_$(2),$(FLAT_$(KEY_$(1))_SPEF_$(2))) \
  && $(call require,FLAT_LANE_SPEF_$(2),$(FLAT_LANE_SPEF_$(2)))

# $(call flat_run,LEVEL,SCRIPT,LOG,CORNER,REPORT[,MODE])
flat_run = $(call run_check,$(2),$(3),FLAT_LEVEL=$(1) FLAT_MODULE=$(1) FLAT_CONSTRAINTS=constraints/$(call base_of,$(1)) \
  FLAT_SIGNOFF_NAME=$(1)$(FLAT_SIGNOFF_SUFFIX) FLAT_PENDING=$(FLAT_PENDING) \
  FLAT_LANES=$(LANES_$(1)) FLAT_CORNER=$(4) FLAT_MODE=$(6) FLAT_REPORT=$(5) \
  FLAT_TOP_NETLIST=$(call flat_netlist,$(1)) FLAT_TOP_SPEF=$(FLAT_$(KEY_$(1))_SPEF_$(4)) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(4)))

ir-map-lane:
	python3 scripts/ir_map.py --level gdec_lane --ir $(IR_LANE_SIGNOFF)/ir --def $(IR_LANE_SIGNOFF)/layout/final.def \
	  --load $(IR_LOAD) --out $(FLAT)/ir

# $(call flat_top,LEVEL,SHORT,KEY,FOLDER)
define flat_top
FLAT_TIMING_$(1) := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(4)/timing/$(mode)_$(corner).txt))
CLOCK_LEVELS_$(1) := $(foreach corner,$(FLAT_CORNERS),$(4)/clock/$(corner).txt)

# The top's netlist from its database, unless one is given
$(FLAT)/$(1)/netlist.v: FORCE
	@$$(call require,FLAT_$(3)_DB,$$(FLAT_$(3)_DB))
	$$(call run_check,scripts/flat_netlist.tcl,$(FLAT)/$(1)/netlist.log,CHECK_DB=$$(FLAT_$(3)_DB) FLAT_NETLIST=$$@)

# Setup and hold of each mode at each corner, one session each. A negative
# slack that signoff/pending does not list fails its session, whose report
# is kept for its paths.
.PRECIOUS: $$(FLAT_TIMING_$(1))
flat-timing-$(2): $$(FLAT_TIMING_$(1))
	grep -h -e '^[a-z]* [A-Z]*: setup' $$(FLAT_TIMING_$(1):.txt=.log) > $(4)/timing/summary.txt
	@test $$$$(wc -l < $(4)/timing/summary.txt) -eq $$(words $$(FLAT_TIMING_$(1))) \
	  || { echo "flat-timing: a session of $(1) gave no figures"; exit 1; }
	@cat $(4)/timing/summary.txt

# Arrival of core_clk at every register of every level, and at the registers
# on either side of each lane's edge
clock-levels-$(2): $$(CLOCK_LEVELS_$(1))
	grep -h -e '^[A-Z]*: [0-9]* registers' $$(CLOCK_LEVELS_$(1):.txt=.log) > $(4)/clock/summary.txt
	@test $$$$(wc -l < $(4)/clock/summary.txt) -eq $$(words $$(CLOCK_LEVELS_$(1))) \
	  || { echo "clock-levels: a session of $(1) gave no figures"; exit 1; }
	@cat $(4)/clock/summary.txt

clock-tree-levels-$(2):
	@$$(call require,CLOCK_TREE_$(3)_DB,$$(CLOCK_TREE_$(3)_DB))
	$$(foreach corner,$(FLAT_CORNERS),$$(call run_layout,$(1),scripts/clock_tree_levels.tcl,$(4)/clock/tree_$$(corner).log, \
	  CHECK_DB=$$(CLOCK_TREE_$(3)_DB) CLOCK_CORNER=$$(corner) CLOCK_REPORT=$(4)/clock/tree_$$(corner).txt \
	  CLOCK_PARASITICS=$$(CLOCK_TREE_$(3)_PARASITICS) CLOCK_LANES=$(LANES_$(1)) $$(SETTINGS_$(1))) && cat $(4)/clock/tree_$$(corner).txt &&) true

# The top's drop, then added to the lane's at a lane cell
ir-map-$(2): ir-map-lane
	python3 scripts/ir_map.py --level $(1) --ir $$(IR_$(3)_SIGNOFF)/ir --def $$(IR_$(3)_SIGNOFF)/layout/final.def \
	  --load $$(IR_LOAD) --out $(FLAT)/ir --partition $(FLAT)/ir/gdec_lane.txt --limit $(IR_LIMIT)
endef

# $(call flat_session,LEVEL,FOLDER,SCRIPT,REPORT,CORNER,SECTIONS[,MODE])
define flat_session
$(4): $(if $(FLAT_$(KEY_$(1))_NETLIST),,$(FLAT)/$(1)/netlist.v) scripts/$(3).tcl scripts/flat_design.tcl FORCE
	@rm -f $$@ && $$(call flat_inputs,$(1),$(5))
	$$(call flat_run,$(1),scripts/$(3).tcl,$(4:.txt=.log),$(5),$$@,$(7))
	@$$(call sections,$$@,$(6))
endef

$(foreach level,$(TOPS),$(eval $(call flat_top,$(level),$(SHORT_$(level)),$(KEY_$(level)),$(FLAT_$(level)))) \
  $(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(level),$(FLAT_$(level)),clock_levels,$(FLAT_$(level))/clock/$(corner).txt,$(corner),$(CLOCK_LEVEL_SECTIONS))) \
    $(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(level),$(FLAT_$(level)),flat_timing,$(FLAT_$(level))/timing/$(mode)_$(corner).txt,$(corner),$(FLAT_TIMING_SECTIONS),$(mode))))))

# Bad inputs of the verdicts of the route and ECO stages and of flat timing.
# Each bad case must fail on its own fault alone, and a miss with a pending
# row must pass.
ROUTE_CASES := tests/cases/route_checks
FLAT_CASES := tests/cases/flat_timing
CASE_RUNS := $(CHECKS)/cases
ROUTE_CASE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef
ANTENNA_CASE_LEFS := $(ROUTE_CASES)/antenna/tech.lef $(ROUTE_CASES)/antenna/cells.lef

# $(call route_case,NAME,DEF,DRC_REPORT[,SDC,PENDING,LEFS]): with an SDC the
# case is judged as an ECO stage, slack included
route_case = ( $(call run_check,scripts/route_case.tcl,$(CASE_RUNS)/$(1).log,CASE_OUT=$(CASE_RUNS)/$(1) \
  CASE_LEFS="$(or $(6),$(ROUTE_CASE_LEFS))" CASE_DEF=$(2) CASE_DRC=$(3) CASE_SDC=$(4) CASE_PENDING=$(5)) )

# $(call flat_case,NAME,PENDING): the flat timing script on a top with one small lane
flat_case = ( $(call run_check,scripts/flat_timing.tcl,$(CASE_RUNS)/$(1).log,FLAT_LEVEL=flat_case FLAT_MODULE=flat_case \
  FLAT_CONSTRAINTS=$(FLAT_CASES)/flat_case FLAT_SIGNOFF_NAME=flat_case FLAT_PENDING=$(2) FLAT_LANES=1 FLAT_CORNER=SS \
  FLAT_MODE=func FLAT_REPORT=$(CASE_RUNS)/$(1).txt FLAT_TOP_NETLIST=$(FLAT_CASES)/top.v FLAT_TOP_SPEF=$(FLAT_CASES)/top.spef \
  FLAT_LANE_NETLIST=$(FLAT_CASES)/lane.v FLAT_LANE_SPEF=$(FLAT_CASES)/lane.spef) )

# $(call expect_fault,NAME,RUN,PATTERN): the run fails, with one fault line, which PATTERN matches
expect_fault = if $(2) > /dev/null; then echo "$(1): the check passed a bad input"; exit 1; fi; \
  grep ' fault: ' $(CASE_RUNS)/$(1).log > $(CASE_RUNS)/$(1).faults; \
  test $$(wc -l < $(CASE_RUNS)/$(1).faults) -eq 1 && grep -Eq '$(3)' $(CASE_RUNS)/$(1).faults \
  || { echo "$(1): the check failed, but not on its bad input alone"; cat $(CASE_RUNS)/$(1).faults; exit 1; }; \
  echo "$(1): failed as expected, $$(sed 's/.* fault: //' $(CASE_RUNS)/$(1).faults)"

# $(call expect_listed,NAME,RUN): the run passes on a miss that its pending file lists
expect_listed = $(2) > /dev/null && grep -q ' pending: ' $(CASE_RUNS)/$(1).log \
  || { echo "$(1): a listed miss did not pass"; grep -e ' fault: ' -e '^Error' $(CASE_RUNS)/$(1).log; exit 1; }; \
  echo "$(1): passed as expected, $$(sed -n 's/.* pending: //p' $(CASE_RUNS)/$(1).log)"

.PHONY: route-checks-bad flat-timing-bad

route-checks-bad:
	@mkdir -p $(CASE_RUNS)
	@$(call route_case,route_clean,$(ROUTE_CASES)/route_case.def,$(ROUTE_CASES)/clean_drc.rpt,$(ROUTE_CASES)/relaxed.sdc,signoff/pending) > /dev/null \
	  || { echo "route_clean: the clean case failed"; grep -e ' fault: ' -e '^Error' $(CASE_RUNS)/route_clean.log; exit 1; }
	@echo "route_clean: passed as expected"
	@$(call expect_fault,route_drc,$(call route_case,route_drc,$(ROUTE_CASES)/route_case.def,$(ROUTE_CASES)/route_drc.rpt), \
	  4 router violations in $(ROUTE_CASES)/route_drc.rpt)
	@$(call expect_fault,route_no_report,$(call route_case,route_no_report,$(ROUTE_CASES)/route_case.def,$(ROUTE_CASES)/no_such.rpt), \
	  the router wrote no DRC report)
	@$(call expect_fault,route_antenna,$(call route_case,route_antenna,$(ROUTE_CASES)/antenna/long_wire.def,$(ROUTE_CASES)/clean_drc.rpt,,,$(ANTENNA_CASE_LEFS)), \
	  1 antenna violations in)
	@$(call expect_fault,route_open,$(call route_case,route_open,$(ROUTE_CASES)/open_net.def,$(ROUTE_CASES)/clean_drc.rpt), \
	  [0-9]+ wiring faults)
	@$(call expect_fault,eco_slack,$(call route_case,eco_slack,$(ROUTE_CASES)/route_case.def,$(ROUTE_CASES)/clean_drc.rpt,$(ROUTE_CASES)/short_period.sdc,signoff/pending), \
	  setup slack -[0-9.]+ ps at slow, and signoff/pending has no row route_case_routed_setup)
	@$(call expect_listed,eco_slack_listed,$(call route_case,eco_slack_listed,$(ROUTE_CASES)/route_case.def,$(ROUTE_CASES)/clean_drc.rpt,$(ROUTE_CASES)/short_period.sdc,$(ROUTE_CASES)/pending))
	@$(call expect_fault,eco_pending_unreadable,$(call route_case,eco_pending_unreadable,$(ROUTE_CASES)/route_case.def,$(ROUTE_CASES)/clean_drc.rpt,$(ROUTE_CASES)/relaxed.sdc,$(ROUTE_CASES)/pending_one_space), \
	  cannot read the row)

flat-timing-bad:
	@mkdir -p $(CASE_RUNS)
	@$(call expect_fault,flat_slack,$(call flat_case,flat_slack,signoff/pending), \
	  setup slack -[0-9.]+ ps at func SS, and signoff/pending has no row flat_case_flat_setup)
	@$(call expect_listed,flat_slack_listed,$(call flat_case,flat_slack_listed,$(FLAT_CASES)/pending))

# The ECO of every level, its sign-off and its checks
include eco/eco.mk

# Stuck-at coverage of the final netlists, and its check in the simulator
include atpg/atpg.mk
include atpg/check.mk

# Hand-off views, which use the rules and variables above: the base set
# from the levels in $(BUILD), then the ECO's from those in $(ECO)
VIEW_SET := base
VIEWS := $(BUILD)/views
VIEW_ROOT := $(BUILD)
include views.mk

VIEW_SET := eco
VIEWS := $(ECO_VIEWS)
VIEW_ROOT := $(ECO)
include views.mk

# Sign-off of every level on its GDS, then the project's scripts on the same
# build. The lane's run comes first, since the tops' runs read its verdict,
# and the ECO levels follow in the same order. Every run and script goes on
# whatever the others gave, its log and verdict are kept in $(SIGNOFF_LOGS),
# and the target fails if any of them failed. SIGNOFF_FLAGS takes --record
# or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS ?= gdec_lane gdec gdec_x4 gdec_lane_eco gdec_eco gdec_x4_eco
SIGNOFF_LOGS := $(BUILD)/signoff/scripts

# $(call signoff_run,LEVEL)
signoff_run = signoff run $(SIGNOFF_CONFIGS)/$(1).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)

# Scripts, the longest chains first, since make starts them in this order.
# A name with eco- is the same target on the ECO levels.
SIGNOFF_SCRIPTS ?= checks eco-checks coverage-lane eco-coverage-lane coverage-top coverage-x4 \
  eco-coverage-top eco-coverage-x4 atpg-check-lane atpg-check-top atpg-check-x4 coverage-block \
  eco-atpg-check-lane eco-atpg-check-top eco-atpg-check-x4 eco-coverage-block \
  power eco-power eco-gate-duty eco-equivalence flat-timing clock-levels ir-map \
  eco-flat-timing eco-clock-levels eco-ir-map

# The target and settings that run an ECO script
$(foreach target,$(ECO_CHECK_TARGETS),$(eval SIGNOFF_TARGET_eco-$(target) := eco-checks ECO_CHECK_TARGETS=$(target)))
$(foreach target,coverage-lane coverage-top coverage-x4 atpg-check-lane atpg-check-top atpg-check-x4 coverage-block, \
  $(eval SIGNOFF_TARGET_eco-$(target) := eco-coverage ECO_COVERAGE_TARGETS=$(target)))

# What a script waits for: the sign-off runs whose folders it reads, the
# results of another script, or another script that writes the same file.
# checks writes the base netlists and eco-checks the ECO's, and both write the
# lane's SRAM timing report. flat-timing and clock-levels both write the tops'
# flat netlists.
SIGNOFF_AFTER_eco-checks := checks
SIGNOFF_AFTER_coverage-lane := checks
SIGNOFF_AFTER_coverage-top := checks
SIGNOFF_AFTER_coverage-x4 := checks
SIGNOFF_AFTER_atpg-check-lane := coverage-lane
SIGNOFF_AFTER_atpg-check-top := coverage-top
SIGNOFF_AFTER_atpg-check-x4 := coverage-x4
SIGNOFF_AFTER_coverage-block := coverage-lane coverage-top coverage-x4
SIGNOFF_AFTER_eco-coverage-lane := eco-checks
SIGNOFF_AFTER_eco-coverage-top := eco-checks
SIGNOFF_AFTER_eco-coverage-x4 := eco-checks
SIGNOFF_AFTER_eco-atpg-check-lane := eco-coverage-lane
SIGNOFF_AFTER_eco-atpg-check-top := eco-coverage-top
SIGNOFF_AFTER_eco-atpg-check-x4 := eco-coverage-x4
SIGNOFF_AFTER_eco-coverage-block := eco-coverage-lane eco-coverage-top eco-coverage-x4
SIGNOFF_AFTER_eco-gate-duty := eco-power
SIGNOFF_AFTER_flat-timing := runs
SIGNOFF_AFTER_clock-levels := runs flat-timing
SIGNOFF_AFTER_ir-map := runs
SIGNOFF_AFTER_eco-flat-timing := runs
SIGNOFF_AFTER_eco-clock-levels := runs eco-flat-timing
SIGNOFF_AFTER_eco-ir-map := runs

# The six runs go one after another in one job of 8 threads, so that no
# script takes its turn between two runs. Beside it run two scripts of at most
# 4 threads each (the generator at ATPG_THREADS=4), about 15 threads in all.
SIGNOFF_PARALLEL ?= 3

# A script's make runs its parts one at a time, since parts of checks write
# the same netlist. It is called through this variable and not as $(MAKE),
# so that make -n prints the scripts and runs none of them.
script_make = $(MAKE) --no-print-directory -k --eval=.NOTPARALLEL:

# $(call keep_verdict,NAME): the verdict in $$result, kept and shown
keep_verdict = echo "$$result" > $(SIGNOFF_LOGS)/$(1).verdict && echo "signoff: $(1) $$result"

# $(call run_verdict,LEVEL): the sign-off's own verdict, PASS or OPEN, if it exits 0
run_verdict = mkdir -p $(SIGNOFF_LOGS) && result=; \
  if $(call signoff_run,$(1)) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
  result=$$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' $(SIGNOFF_LOGS)/$(1).log | tail -n 1); fi; \
  test -n "$$result" || result="FAIL (log $(SIGNOFF_LOGS)/$(1).log)"; $(call keep_verdict,$(1))

# $(call script_verdict,NAME)
script_verdict = mkdir -p $(SIGNOFF_LOGS) && if $(script_make) $(or $(SIGNOFF_TARGET_$(1)),$(1)) \
  > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=PASS; else result="FAIL (log $(SIGNOFF_LOGS)/$(1).log)"; fi; \
  $(call keep_verdict,$(1))

# Every verdict in order. A run or script that left none has failed.
signoff_report = failed=0; for name in $(SIGNOFF_LEVELS) $(SIGNOFF_SCRIPTS); do \
  result=$$(cat $(SIGNOFF_LOGS)/$$name.verdict 2>/dev/null); test -n "$$result" || result="FAIL (no verdict)"; \
  echo "signoff: $$name $$result"; case "$$result" in FAIL*) failed=1;; esac; done; exit $$failed

define newline


endef

.PHONY: signoff verdict-runs $(addprefix verdict-,$(SIGNOFF_SCRIPTS))

signoff: gds views eco $(ATPG)
	@rm -rf $(SIGNOFF_LOGS)
	-$(MAKE) --no-print-directory -k -j$(SIGNOFF_PARALLEL) verdict-runs $(addprefix verdict-,$(SIGNOFF_SCRIPTS))
	@echo "signoff: every verdict"
	@$(signoff_report)

verdict-runs:
	$(foreach level,$(SIGNOFF_LEVELS),@$(call run_verdict,$(level))$(newline))

$(foreach name,$(SIGNOFF_SCRIPTS),$(eval verdict-$(name): $(addprefix verdict-,$(SIGNOFF_AFTER_$(name)))))
$(addprefix verdict-,$(SIGNOFF_SCRIPTS)): verdict-%:
	@$(call script_verdict,$*)
