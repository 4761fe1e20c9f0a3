# Stuck-at coverage of the final netlists: the generator's build and one run
# a level. Included from the Makefile, whose KIT_SLOW_LIBS and KIT_LEFS it reads.

ATPG := $(BUILD)/atpg/bin/atpg
ATPG_SOURCES := $(sort $(wildcard atpg/*.cpp))
ATPG_HEADERS := $(sort $(wildcard atpg/*.hpp))
ATPG_OBJECTS := $(patsubst atpg/%.cpp,$(BUILD)/atpg/obj/%.o,$(ATPG_SOURCES))
ATPG_THREADS ?= 6
ATPG_FLAGS ?=

COVERAGE_NAME ?= base
COVERAGE := $(BUILD)/coverage/$(COVERAGE_NAME)
COVERAGE_LANE_NETLIST ?= $(BUILD)/checks/gdec_lane/netlist.v
COVERAGE_TOP_NETLIST ?= $(BUILD)/checks/gdec/netlist.v
COVERAGE_X4_NETLIST ?= $(BUILD)/checks/gdec_x4/netlist.v
COVERAGE_LANE_CHAINS ?= $(BUILD)/gdec_lane/reports/scan_chains.txt
COVERAGE_TOP_CHAINS ?= $(BUILD)/gdec/reports/scan_chains.txt
COVERAGE_X4_CHAINS ?= $(BUILD)/gdec_x4/reports/scan_chains.txt

# Gate kinds by instance name, the first match winning
COVERAGE_LANE_KINDS ?= unit='u_gate_*' bank='clockgate*' other='*'
COVERAGE_TOP_KINDS ?= block='u_clock_reset.u_gate_block.*' lane='g_lane[*].u_gate_lane.*' \
  port='u_merger.g_port[*].u_gate.*' bank='clockgate*' unit='*'

COVERAGE_SECTIONS := Inputs Faults Classes Coverage 'Enable faults by gate kind' Patterns 'Run time'

.PHONY: coverage coverage-lane coverage-top coverage-x4

$(BUILD)/atpg/obj/%.o: atpg/%.cpp $(ATPG_HEADERS)
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -pthread -c $< -o $@

$(ATPG): $(ATPG_OBJECTS)
	@mkdir -p $(dir $@)
	g++ -O2 -pthread $^ -o $@ -lcadical

# $(call coverage_run,LEVEL,NETLISTS,CHAIN REPORTS,GATE KINDS)
define coverage_run
@mkdir -p $(COVERAGE)/$(1)
rm -f $(COVERAGE)/$(1)/report.txt $(COVERAGE)/$(1)/patterns.txt $(COVERAGE)/$(1)/faults.txt
$(ATPG) --level $(1) $(addprefix --netlist ,$(2)) $(addprefix --liberty ,$(KIT_SLOW_LIBS)) \
  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --chains ,$(3)) $(addprefix --gate-kind ,$(4)) \
  --threads $(ATPG_THREADS) --out $(COVERAGE)/$(1) $(ATPG_FLAGS) > $(COVERAGE)/$(1)/atpg.log 2>&1 \
  || { tail -20 $(COVERAGE)/$(1)/atpg.log; exit 1; }
@for section in $(COVERAGE_SECTIONS); do \
  grep -qx "## $$section" $(COVERAGE)/$(1)/report.txt \
  || { echo "$(COVERAGE)/$(1)/report.txt has no section '$$section'"; exit 1; }; done
@grep -A 2 '^## Coverage' $(COVERAGE)/$(1)/report.txt | tail -1
endef

coverage: coverage-lane coverage-top coverage-x4

coverage-lane: $(ATPG)
	$(call coverage_run,gdec_lane,$(COVERAGE_LANE_NETLIST),gdec_lane=$(COVERAGE_LANE_CHAINS),$(COVERAGE_LANE_KINDS))

coverage-top: $(ATPG)
	$(call coverage_run,gdec,$(COVERAGE_TOP_NETLIST) $(COVERAGE_LANE_NETLIST),gdec=$(COVERAGE_TOP_CHAINS) \
	  gdec_lane=$(COVERAGE_LANE_CHAINS),$(COVERAGE_TOP_KINDS))

coverage-x4: $(ATPG)
	$(call coverage_run,gdec_x4,$(COVERAGE_X4_NETLIST) $(COVERAGE_LANE_NETLIST),gdec_x4=$(COVERAGE_X4_CHAINS) \
	  gdec_lane=$(COVERAGE_LANE_CHAINS),$(COVERAGE_TOP_KINDS))
