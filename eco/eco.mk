# Metal-only ECO on the base levels' routed databases: every clock gate's test
# pin moves from test_mode to scan_en. rtl/, the flow and the constraints are
# the base levels' own, and the ECO leaves them alone. The ECO's RTL is a
# patched copy in $(ECO)/rtl, which the ECO's design files name
# as build/eco/rtl, so its sign-off runs with BUILD=build.

ECO := $(BUILD)/eco
ECO_LANE_VIEWS := $(ECO)/gdec_lane/abstract
ECO_VIEWS := $(ECO)/views
ECO_LEVELS := gdec_lane $(TOPS)
ECO_LANE_SETTINGS = $(LANE_SETTINGS)
ECO_SETTINGS_gdec_lane = $(LANE_SETTINGS)
ECO_SETTINGS_gdec = $(TOP_SETTINGS)
ECO_SETTINGS_gdec_x4 = $(X4_SETTINGS)

.PHONY: eco eco-flow eco-rtl

# Every ECO level to GDS, and what CI runs of it
eco: eco-rtl $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/reports/eco.txt $(ECO)/$(level)/final.gds) \
  $(foreach corner,$(CORNERS),$(ECO_LANE_VIEWS)/gdec_lane_$(corner).lib)
eco-flow: eco-rtl $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/reports/eco.txt) \
  $(foreach corner,$(CORNERS),$(ECO_LANE_VIEWS)/gdec_lane_$(corner).lib)

# The patched copy of the RTL
eco-rtl: $(ECO)/rtl/patched

$(ECO)/rtl/patched: $(ECO)/sums/rtl.sum
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	patch -p1 -s -d $(ECO) < eco/test_pins.patch
	touch $@
$(ECO)/sums/rtl.sum: FORCE
	@$(call stamp,$@,$(TOP_RTL) eco/test_pins.patch,)

# Each level's ECO starts from the database that make builds from the base
# sources, and stops unless that database, its DEF and its SPEF have the
# digests in eco/start.sha256: the lane's of release 1.4, the tops' of release
# 1.8. The tops' ECOs read the lane ECO's views.
# $(call eco_level,LEVEL[,INPUTS])
define eco_level
$(ECO)/$(1)/13_eco.odb: $(ECO)/sums/$(1).sum $(BUILD)/$(1)/13_eco.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef
	@cd $(BUILD) && grep ' $(1)/' $(CURDIR)/eco/start.sha256 | sha256sum --quiet --strict -c - \
	  || { echo "eco: $(BUILD)/$(1) is not the routed layout that the ECO starts from"; exit 1; }
	@echo "eco: $(BUILD)/$(1) has the digests that the ECO starts from"
	$$(call run_layout,$(1),eco/test_pins.tcl,$(ECO)/$(1)/logs/eco.log,FLOW_ROOT=$(ECO) \
	  ECO_START=$(BUILD)/$(1)/13_eco.odb ECO_START_SPEF=$(BUILD)/$(1)/final.spef $(ECO_SETTINGS_$(1)))
$(ECO)/sums/$(1).sum: FORCE $(if $(2),| $(2))
	@$$(call stamp,$$@,eco/test_pins.tcl flow/route_checks.tcl eco/start.sha256 flow/common.tcl $(call level_script,$(1),route) \
	  constraints/$(call base_of,$(1)).func.sdc $(2),$(ECO_SETTINGS_$(1)) $$(VERSIONS))

$(ECO)/$(1)/final.def $(ECO)/$(1)/final.spef &: $(ECO)/$(1)/13_eco.odb
	@test -f $(ECO)/$(1)/final.def && test -f $(ECO)/$(1)/final.spef

$(ECO)/$(1)/reports/eco.txt: $(ECO)/$(1)/13_eco.odb
	mkdir -p $$(@D)
	grep '^ECO ' $(ECO)/$(1)/logs/eco.log > $$@ || { echo "$(ECO)/$(1)/logs/eco.log says nothing of the ECO"; exit 1; }
	@grep -v '^ECO move' $$@
endef

$(eval $(call eco_level,gdec_lane))
$(foreach level,$(TOPS),$(eval $(call eco_level,$(level),$(ECO_LANE_VIEWS)/gdec_lane_SS.lib $(ECO_LANE_VIEWS)/gdec_lane_FF.lib)))

# The lane ECO's views, one corner a session, by the flow's own script
$(ECO_LANE_VIEWS)/gdec_lane_%.lib: $(ECO)/gdec_lane/13_eco.odb $(LANE)/sums/abstract.sum
	$(call run_layout,gdec_lane,flow/abstract.tcl,$(ECO)/gdec_lane/logs/abstract_$*.log,FLOW_ROOT=$(ECO) FLOW_CORNER=$* $(LANE_SETTINGS))
$(ECO_LANE_VIEWS)/gdec_lane.lef: $(ECO_LANE_VIEWS)/gdec_lane_SS.lib
	@test -f $@

# GDS of each ECO level, the tops with the lane ECO's layout
$(ECO)/gdec_lane/final.gds: $(ECO)/gdec_lane/final.def flow/write_gds.py
	klayout -zz -r flow/write_gds.py -rd def=$< -rd out=$@ -rd technology=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd layouts="$(KIT_GDS)" -rd blocks="" > $(ECO)/gdec_lane/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO)/gdec_lane/logs/gds.log; exit 1; }

$(foreach level,$(TOPS),$(ECO)/$(level)/final.gds): $(ECO)/%/final.gds: $(ECO)/%/final.def flow/write_gds.py \
  $(ECO_LANE_VIEWS)/gdec_lane.lef $(ECO)/gdec_lane/final.gds
	klayout -zz -r flow/write_gds.py -rd def=$< -rd out=$@ -rd technology=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(ECO_LANE_VIEWS)/gdec_lane.lef" -rd layouts="$(KIT_GDS) $(ECO)/gdec_lane/final.gds" \
	  -rd blocks="gdec_lane" > $(ECO)/$*/logs/gds.log 2>&1 || { tail -20 $(ECO)/$*/logs/gds.log; exit 1; }

# Sign-off of the three ECO levels, the lane first, on the same build
.PHONY: eco-signoff
eco-signoff: eco
	$(call signoff_run,gdec_lane_eco); lane=$$?; \
	  $(call signoff_run,gdec_eco); top=$$?; \
	  $(call signoff_run,gdec_x4_eco); x4=$$?; \
	  exit $$((lane || top || x4))

# The sign-off groups of the ECO that need only the sources, for CI
ECO_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: eco-function
eco-function: eco-rtl
	signoff run signoff/gdec_lane_eco.toml -j $(SIGNOFF_JOBS) --only $(ECO_FUNCTION_CHECKS) --out $(BUILD)/signoff/gdec_lane_eco.function
	signoff run signoff/gdec_eco.toml -j $(SIGNOFF_JOBS) --only $(ECO_FUNCTION_CHECKS) --out $(BUILD)/signoff/gdec_eco.function
	signoff run signoff/gdec_x4_eco.toml -j $(SIGNOFF_JOBS) --only $(ECO_FUNCTION_CHECKS) --out $(BUILD)/signoff/gdec_x4_eco.function

# Equivalence of each ECO netlist with the patched RTL, scan_en and
# test_mode held low as in the base proofs
.PHONY: eco-equivalence
eco-equivalence: eco-rtl $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/13_eco.odb)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_RUNS=$(ECO)/equivalence \
	  EQUIVALENCE_LANE_DB=$(ECO)/gdec_lane/13_eco.odb EQUIVALENCE_TOP_DB=$(ECO)/gdec/13_eco.odb \
	  EQUIVALENCE_X4_DB=$(ECO)/gdec_x4/13_eco.odb LANE_RTL="$(addprefix $(ECO)/,$(LANE_RTL))" \
	  TOP_RTL="$(addprefix $(ECO)/,$(TOP_RTL))"

# The project's checks, power, flat timing and IR pictures on the ECO levels,
# each with its results under $(ECO)
ECO_CHECK_SETTINGS = CHECKS=$(ECO)/checks POWER=$(ECO)/power FLAT=$(ECO)/flat FLAT_SIGNOFF_SUFFIX=_eco \
  CHECK_LANE_DB=$(ECO)/gdec_lane/13_eco.odb CHECK_TOP_DB=$(ECO)/gdec/13_eco.odb CHECK_X4_DB=$(ECO)/gdec_x4/13_eco.odb \
  POWER_LANE_DB=$(ECO)/gdec_lane/13_eco.odb POWER_TOP_DB=$(ECO)/gdec/13_eco.odb POWER_X4_DB=$(ECO)/gdec_x4/13_eco.odb \
  POWER_LANE_SPEF=$(ECO)/gdec_lane/final.spef POWER_TOP_SPEF=$(ECO)/gdec/final.spef POWER_X4_SPEF=$(ECO)/gdec_x4/final.spef \
  POWER_LANE_LIB=$(ECO_LANE_VIEWS)/gdec_lane_TT.lib \
  FLAT_LANE_SIGNOFF=$(BUILD)/signoff/gdec_lane_eco FLAT_TOP_SIGNOFF=$(BUILD)/signoff/gdec_eco \
  FLAT_X4_SIGNOFF=$(BUILD)/signoff/gdec_x4_eco FLAT_TOP_DB=$(ECO)/gdec/13_eco.odb FLAT_X4_DB=$(ECO)/gdec_x4/13_eco.odb \
  FLAT_TOP_SPEF_SS=$(ECO)/gdec/final.spef FLAT_TOP_SPEF_FF=$(ECO)/gdec/final.spef \
  FLAT_X4_SPEF_SS=$(ECO)/gdec_x4/final.spef FLAT_X4_SPEF_FF=$(ECO)/gdec_x4/final.spef \
  CLOCK_TREE_DB=$(ECO)/gdec/13_eco.odb CLOCK_TREE_PARASITICS=$(ECO)/gdec/final.spef \
  CLOCK_TREE_X4_DB=$(ECO)/gdec_x4/13_eco.odb CLOCK_TREE_X4_PARASITICS=$(ECO)/gdec_x4/final.spef \
  CHECK_LANE_CHAINS=$(LANE)/reports/scan_chains.txt CHECK_TOP_CHAINS=$(TOP)/reports/scan_chains.txt \
  CHECK_X4_CHAINS=$(X4)/reports/scan_chains.txt RESET_RTL="$(addprefix $(ECO)/,$(TOP_RTL))"
ECO_CHECK_TARGETS ?= checks power gate-duty flat-timing clock-levels ir-map

.PHONY: eco-checks
eco-checks: eco
	$(MAKE) --no-print-directory -k $(ECO_CHECK_TARGETS) $(ECO_CHECK_SETTINGS)

# Stuck-at coverage of the ECO's netlists, which eco-checks writes, and its
# check in the simulator. The check's results go under $(ECO), so that those
# of the base netlists stay beside them.
ECO_COVERAGE_SETTINGS = COVERAGE_NAME=eco ATPG_CHECKS=$(ECO)/checks/atpg \
  COVERAGE_LANE_NETLIST=$(ECO)/checks/gdec_lane/netlist.v COVERAGE_TOP_NETLIST=$(ECO)/checks/gdec/netlist.v \
  COVERAGE_X4_NETLIST=$(ECO)/checks/gdec_x4/netlist.v ATPG_CHECK_LANE_NETLIST=$(ECO)/checks/gdec_lane/netlist.v \
  ATPG_CHECK_TOP_NETLIST=$(ECO)/checks/gdec/netlist.v ATPG_CHECK_X4_NETLIST=$(ECO)/checks/gdec_x4/netlist.v
ECO_COVERAGE_TARGETS ?= coverage atpg-check

.PHONY: eco-coverage
eco-coverage:
	$(MAKE) --no-print-directory $(ECO_COVERAGE_TARGETS) $(ECO_COVERAGE_SETTINGS)
