# Stuck-at results checked in an independent simulation of the final netlists

ATPG_CHECK_PATTERNS ?= 8
ATPG_CHECK_DETECTED ?= 40
ATPG_CHECK_UNDETECTABLE ?= 20
ATPG_CHECK_SEED ?= 1
COVERAGE_NAME ?= base

ATPG_CHECK_LANE_NETLIST ?= $(BUILD)/checks/gdec_lane/netlist.v
ATPG_CHECK_TOP_NETLIST ?= $(BUILD)/checks/gdec/netlist.v
ATPG_CHECK_X4_NETLIST ?= $(BUILD)/checks/gdec_x4/netlist.v
ATPG_CHECK_LANE_RESULTS ?= $(BUILD)/coverage/$(COVERAGE_NAME)/gdec_lane
ATPG_CHECK_TOP_RESULTS ?= $(BUILD)/coverage/$(COVERAGE_NAME)/gdec
ATPG_CHECK_X4_RESULTS ?= $(BUILD)/coverage/$(COVERAGE_NAME)/gdec_x4
ATPG_CHECK_LANE_CHAINS ?= $(CHECK_LANE_CHAINS)
ATPG_CHECK_TOP_CHAINS ?= $(CHECK_TOP_CHAINS)
ATPG_CHECK_X4_CHAINS ?= $(CHECK_X4_CHAINS)

ATPG_CHECKS := $(BUILD)/checks/atpg
ATPG_CHECK_INPUTS = $(addprefix --lef ,$(KIT_LEFS)) \
  --cells $(KIT)/verilog/stdcell $(addprefix --model ,$(SRAM_MODELS)) \
  --gate scripts/atpg_icg.sv --bench scripts/atpg_check_tb.sv

# $(call atpg_check_steps,NAME,TOP,NETLISTS,REPORTS,RESULTS,PATTERNS,DETECTED,UNDETECTABLE):
# one shell command, which ends in the verdict of the check
atpg_check_steps = python3 scripts/atpg_check.py prepare --top $(2) $(addprefix --netlist ,$(3)) \
  $(addprefix --chains ,$(4)) $(ATPG_CHECK_INPUTS) --results $(5) --out $(ATPG_CHECKS)/$(1) \
  --patterns $(6) --detected $(7) --undetectable $(8) --seed $(ATPG_CHECK_SEED) \
  && { $(call run_cell_simulation,$(ATPG_CHECKS)/$(1)/files.f,atpg_check_tb,1) > $(ATPG_CHECKS)/$(1)/simulation.log 2>&1 \
  || { tail -20 $(ATPG_CHECKS)/$(1)/simulation.log; echo "ATPG CHECK FAIL: the simulation of $(1) failed"; false; }; } \
  && python3 scripts/atpg_check.py judge --out $(ATPG_CHECKS)/$(1) --log $(ATPG_CHECKS)/$(1)/simulation.log

# $(call atpg_check,NAME,TOP,NETLISTS,REPORTS,RESULTS): a level's samples, with
# the verdict kept in NAME.log
atpg_check = mkdir -p $(ATPG_CHECKS)/$(1) && { $(call atpg_check_steps,$(1),$(2),$(3),$(4),$(5),$(ATPG_CHECK_PATTERNS),$(ATPG_CHECK_DETECTED),$(ATPG_CHECK_UNDETECTABLE)); } \
  > $(ATPG_CHECKS)/$(1).log 2>&1; status=$$?; cat $(ATPG_CHECKS)/$(1).log; exit $$status

.PHONY: atpg-check atpg-check-lane atpg-check-top atpg-check-x4
atpg-check: atpg-check-lane atpg-check-top atpg-check-x4

atpg-check-lane:
	$(call atpg_check,lane,gdec_lane,$(ATPG_CHECK_LANE_NETLIST),gdec_lane=$(ATPG_CHECK_LANE_CHAINS),$(ATPG_CHECK_LANE_RESULTS))

# A top is simulated flat with its lanes, and its faults are on its own cells
ATPG_CHECK_TOP_INPUTS = $(ATPG_CHECK_TOP_NETLIST) $(ATPG_CHECK_LANE_NETLIST)
ATPG_CHECK_TOP_REPORTS = gdec=$(ATPG_CHECK_TOP_CHAINS) gdec_lane=$(ATPG_CHECK_LANE_CHAINS)
ATPG_CHECK_X4_INPUTS = $(ATPG_CHECK_X4_NETLIST) $(ATPG_CHECK_LANE_NETLIST)
ATPG_CHECK_X4_REPORTS = gdec_x4=$(ATPG_CHECK_X4_CHAINS) gdec_lane=$(ATPG_CHECK_LANE_CHAINS)

atpg-check-top:
	$(call atpg_check,top,gdec,$(ATPG_CHECK_TOP_INPUTS),$(ATPG_CHECK_TOP_REPORTS),$(ATPG_CHECK_TOP_RESULTS))

atpg-check-x4:
	$(call atpg_check,x4,gdec_x4,$(ATPG_CHECK_X4_INPUTS),$(ATPG_CHECK_X4_REPORTS),$(ATPG_CHECK_X4_RESULTS))

# The small case: the generator's results on it, every pattern and fault
# checked, then the patterns and faults worked out by hand, and the same with
# one unload bit flipped and one redundant fault called detected, which must
# fail on exactly those two items.
ATPG_SMALL := tests/cases/atpg
ATPG_SMALL_ALL := 1000000
ATPG_SMALL_RESULTS ?= $(BUILD)/coverage/small/gdec_lane
# The generator's rules, read with the Makefile unless it includes them already
ATPG_GENERATOR_MAKEFILES ?= $(firstword $(MAKEFILE_LIST)) $(if $(filter atpg/atpg.mk,$(MAKEFILE_LIST)),,atpg/atpg.mk)

# $(call atpg_small,NAME,RESULTS)
ATPG_SMALL_REPORTS := gdec_lane=$(ATPG_SMALL)/scan_chains.txt
atpg_small = mkdir -p $(ATPG_CHECKS)/$(1) && { $(call atpg_check_steps,$(1),gdec_lane,$(ATPG_SMALL)/netlist.v,$(ATPG_SMALL_REPORTS),$(2),$(ATPG_SMALL_ALL),$(ATPG_SMALL_ALL),$(ATPG_SMALL_ALL)); } \
  > $(ATPG_CHECKS)/$(1).log 2>&1

.PHONY: atpg-small-check atpg-small-hand atpg-small-bad
atpg-small-check: atpg-small-hand atpg-small-bad
	$(MAKE) --no-print-directory $(addprefix -f ,$(ATPG_GENERATOR_MAKEFILES)) coverage-lane BUILD=$(BUILD) COVERAGE_NAME=small \
	  COVERAGE_LANE_NETLIST=$(ATPG_SMALL)/netlist.v COVERAGE_LANE_CHAINS=$(ATPG_SMALL)/scan_chains.txt
	$(call atpg_small,small,$(ATPG_SMALL_RESULTS)); status=$$?; cat $(ATPG_CHECKS)/small.log; exit $$status

atpg-small-hand:
	$(call atpg_small,small_hand,$(ATPG_SMALL)/hand); status=$$?; cat $(ATPG_CHECKS)/small_hand.log; exit $$status

atpg-small-bad:
	$(call atpg_small,small_bad,$(ATPG_SMALL)/bad); status=$$?; cat $(ATPG_CHECKS)/small_bad.log; \
	if [ $$status -eq 0 ]; then echo "atpg-small-bad: the check passed a bad input"; exit 1; fi; \
	grep -q '^pattern 1 capture core_clk 1: FAIL.*chain 0 sample 1: file 0, simulated 1' $(ATPG_CHECKS)/small_bad.log \
	  && grep -q '^fault DT u_redundant/A stuck-at-0, pattern 1: FAIL' $(ATPG_CHECKS)/small_bad.log \
	  && grep -q '^ATPG CHECK FAIL: 2 of 17 items' $(ATPG_CHECKS)/small_bad.log \
	  || { echo "atpg-small-bad: the check failed, but not on the two bad items alone"; exit 1; }
	@echo "atpg-small-bad: failed as expected"
