# Stuck-at coverage of the final netlists: the generator's build and one run
# a level. Included from the Makefile, whose KIT_SLOW_LIBS and KIT_LEFS it reads.

ATPG := $(BUILD)/atpg/bin/atpg
ATPG_SOURCES := $(sort $(wildcard atpg/*.cpp))
ATPG_HEADERS := $(sort $(wildcard atpg/*.hpp))
ATPG_OBJECTS := $(patsubst atpg/%.cpp,$(BUILD)/atpg/obj/%.o,$(ATPG_SOURCES))
ATPG_THREADS ?= 4
ATPG_FLAGS ?=

# Wall-clock limit of one run (s). The generator's own limits are counts, so
# its results repeat; this one only stops a run that has gone wrong, and a
# stopped run leaves no results.
ATPG_TIME_LIMIT ?= 7200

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

COVERAGE_SECTIONS := Inputs Faults Classes Coverage 'Enable faults by gate kind' Patterns 'SRAM shadow' \
  'Search limits' 'Run time'

.PHONY: coverage coverage-lane coverage-top coverage-x4 coverage-block coverage-block-bad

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
timeout $(ATPG_TIME_LIMIT) $(ATPG) --level $(1) $(addprefix --netlist ,$(2)) $(addprefix --liberty ,$(KIT_SLOW_LIBS)) \
  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --chains ,$(3)) $(addprefix --gate-kind ,$(4)) \
  --threads $(ATPG_THREADS) --out $(COVERAGE)/$(1) $(ATPG_FLAGS) > $(COVERAGE)/$(1)/atpg.log 2>&1; status=$$?; \
  if [ $$status -ne 0 ]; then tail -20 $(COVERAGE)/$(1)/atpg.log; \
  rm -f $(COVERAGE)/$(1)/report.txt $(COVERAGE)/$(1)/patterns.txt $(COVERAGE)/$(1)/faults.txt; \
  if [ $$status -eq 124 ]; then echo "$(COVERAGE)/$(1): the run passed its limit of $(ATPG_TIME_LIMIT) s"; fi; exit 1; fi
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

# Coverage of each whole block from its levels' runs, the lane's classes
# counted once for each lane
coverage-block:
	python3 scripts/block_coverage.py --block gdec --level $(LANES_gdec)=$(COVERAGE)/gdec_lane/report.txt \
	  --level 1=$(COVERAGE)/gdec/report.txt | tee $(COVERAGE)/gdec.block.txt
	python3 scripts/block_coverage.py --block gdec_x4 --level $(LANES_gdec_x4)=$(COVERAGE)/gdec_lane/report.txt \
	  --level 1=$(COVERAGE)/gdec_x4/report.txt | tee $(COVERAGE)/gdec_x4.block.txt

# A report whose classes do not add up must fail
coverage-block-bad:
	if python3 scripts/block_coverage.py --block bad --level 1=tests/cases/block_coverage/bad_report.txt; then \
	  echo "coverage-block-bad: a report whose classes do not add up passed"; exit 1; fi
	@echo "coverage-block-bad: failed as expected"
