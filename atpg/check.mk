# Stuck-at results checked in an independent simulation of the final netlists

ATPG_CHECK_PATTERNS ?= 8
ATPG_CHECK_DETECTED ?= 40
ATPG_CHECK_UNDETECTABLE ?= 20
ATPG_CHECK_SRAM_PATTERNS ?= 20
ATPG_CHECK_SRAM_DETECTED ?= 20
ATPG_CHECK_SRAM_UNDETECTED ?= 10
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

# Sample sizes: the level checks' own, and every item for the small cases
ATPG_CHECK_SAMPLES = --patterns $(ATPG_CHECK_PATTERNS) --detected $(ATPG_CHECK_DETECTED) \
  --undetectable $(ATPG_CHECK_UNDETECTABLE) --sram-patterns $(ATPG_CHECK_SRAM_PATTERNS) \
  --shadow-detected $(ATPG_CHECK_SRAM_DETECTED) --shadow-undetected $(ATPG_CHECK_SRAM_UNDETECTED)
ATPG_SMALL_ALL := 1000000
ATPG_SMALL_SAMPLES := $(foreach option,patterns detected undetectable sram-patterns shadow-detected shadow-undetected, \
  --$(option) $(ATPG_SMALL_ALL))

# $(call atpg_check_steps,NAME,TOP,NETLISTS,REPORTS,RESULTS,SAMPLES):
# one shell command, which ends in the verdict of the check
atpg_check_steps = python3 scripts/atpg_check.py prepare --top $(2) $(addprefix --netlist ,$(3)) \
  $(addprefix --chains ,$(4)) $(ATPG_CHECK_INPUTS) --results $(5) --out $(ATPG_CHECKS)/$(1) \
  $(6) --seed $(ATPG_CHECK_SEED) \
  && { $(call run_cell_simulation,$(ATPG_CHECKS)/$(1)/files.f,atpg_check_tb,1) > $(ATPG_CHECKS)/$(1)/simulation.log 2>&1 \
  || { tail -20 $(ATPG_CHECKS)/$(1)/simulation.log; echo "ATPG CHECK FAIL: the simulation of $(1) failed"; false; }; } \
  && python3 scripts/atpg_check.py judge --out $(ATPG_CHECKS)/$(1) --log $(ATPG_CHECKS)/$(1)/simulation.log

# $(call atpg_check,NAME,TOP,NETLISTS,REPORTS,RESULTS): a level's samples, with
# the verdict kept in NAME.log
atpg_check = mkdir -p $(ATPG_CHECKS)/$(1) && { $(call atpg_check_steps,$(1),$(2),$(3),$(4),$(5),$(ATPG_CHECK_SAMPLES)); } \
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
ATPG_SMALL_RESULTS ?= $(BUILD)/coverage/small/gdec_lane
# The generator's rules, read with the Makefile unless it includes them already
ATPG_GENERATOR_MAKEFILES ?= $(firstword $(MAKEFILE_LIST)) $(if $(filter atpg/atpg.mk,$(MAKEFILE_LIST)),,atpg/atpg.mk)

# $(call atpg_case,NAME,CASE,RESULTS): every item of a case folder's results
atpg_case = mkdir -p $(ATPG_CHECKS)/$(1) && { $(call atpg_check_steps,$(1),gdec_lane,$(2)/netlist.v,gdec_lane=$(2)/scan_chains.txt,$(3),$(ATPG_SMALL_SAMPLES)); } \
  > $(ATPG_CHECKS)/$(1).log 2>&1; status=$$?; cat $(ATPG_CHECKS)/$(1).log

# $(call atpg_generate,CASE,NAME): the generator's run on a case folder
atpg_generate = $(MAKE) --no-print-directory $(addprefix -f ,$(ATPG_GENERATOR_MAKEFILES)) coverage-lane BUILD=$(BUILD) \
  COVERAGE_NAME=$(2) COVERAGE_LANE_NETLIST=$(1)/netlist.v COVERAGE_LANE_CHAINS=$(1)/scan_chains.txt

# $(call atpg_expect_failure,TARGET,LOG,PATTERNS): the check must have
# failed, and each extended regular expression must match a line of LOG
atpg_expect_failure = if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
  for expected in $(3); do grep -Eq "$$expected" $(2) \
  || { echo "$(1): the check failed, but not on the bad items alone"; exit 1; }; done; \
  echo "$(1): failed as expected"

.PHONY: atpg-small-check atpg-small-hand atpg-small-bad
atpg-small-check: atpg-small-hand atpg-small-bad
	$(call atpg_generate,$(ATPG_SMALL),small)
	$(call atpg_case,small,$(ATPG_SMALL),$(ATPG_SMALL_RESULTS)); exit $$status

atpg-small-hand:
	$(call atpg_case,small_hand,$(ATPG_SMALL),$(ATPG_SMALL)/hand); exit $$status

ATPG_SMALL_BAD_LINES := '^pattern 1 capture core_clk 1: FAIL.*chain 0 sample 1: file 0, simulated 1' \
  '^fault DT u_redundant/A stuck-at-0, pattern 1: FAIL' '^ATPG CHECK FAIL: 2 of 17 items'

atpg-small-bad:
	$(call atpg_case,small_bad,$(ATPG_SMALL),$(ATPG_SMALL)/bad); \
	$(call atpg_expect_failure,$@,$(ATPG_CHECKS)/small_bad.log,$(ATPG_SMALL_BAD_LINES))

# The SRAM case: patterns of several pulses that write a word, read it and
# capture it, checked as the small case is. Its bad input claims a read of a
# word that was never written and calls a detected fault SR.
ATPG_SRAM := tests/cases/atpg_sram
ATPG_SRAM_RESULTS ?= $(BUILD)/coverage/small_sram/gdec_lane

.PHONY: atpg-sram-check atpg-sram-hand atpg-sram-bad
atpg-sram-check: atpg-sram-hand atpg-sram-bad
	$(call atpg_generate,$(ATPG_SRAM),small_sram)
	$(call atpg_case,sram,$(ATPG_SRAM),$(ATPG_SRAM_RESULTS)); exit $$status

atpg-sram-hand:
	$(call atpg_case,sram_hand,$(ATPG_SRAM),$(ATPG_SRAM)/hand); exit $$status

ATPG_SRAM_BAD_LINES := '^pattern 2 capture core_clk 3 \(reads u_ram\.u_macro\): FAIL, the read data of u_ram\.u_macro is unknown' \
  '^fault SR u_ram\.u_macro/wd_in\[1\] stuck-at-1 shadow, 3 patterns: FAIL, pattern 1 chain 1 sample 0' \
  '^ATPG CHECK FAIL: 2 of 18 items'

atpg-sram-bad:
	$(call atpg_case,sram_bad,$(ATPG_SRAM),$(ATPG_SRAM)/bad); \
	$(call atpg_expect_failure,$@,$(ATPG_CHECKS)/sram_bad.log,$(ATPG_SRAM_BAD_LINES))

# The gate case: a flop behind a clock gate whose enable is the SRAM's read
# data, unknown until a written word is read back. The generator's results on
# it must agree with the simulation in every item. Its bad input flips one
# unload bit of a six-pulse pattern, and release 1.6's results expect the
# gated flop to hold through a pulse of unknown clock; each must fail on that
# pattern alone.
ATPG_GATE := tests/cases/atpg_gate
ATPG_GATE_RESULTS ?= $(BUILD)/coverage/small_gate/gdec_lane

.PHONY: atpg-gate-check atpg-gate-bad atpg-gate-release16
atpg-gate-check: atpg-gate-bad atpg-gate-release16
	$(call atpg_generate,$(ATPG_GATE),small_gate)
	$(call atpg_case,gate,$(ATPG_GATE),$(ATPG_GATE_RESULTS)); exit $$status

ATPG_GATE_BAD_LINES := '^pattern 7 capture core_clk 6 \(reads u_ram\.u_macro\): FAIL.*chain 1 sample 0: file 0, simulated 1' \
  '^ATPG CHECK FAIL: 1 of'

atpg-gate-bad:
	$(call atpg_case,gate_bad,$(ATPG_GATE),$(ATPG_GATE)/bad); \
	$(call atpg_expect_failure,$@,$(ATPG_CHECKS)/gate_bad.log,$(ATPG_GATE_BAD_LINES))

ATPG_GATE_RELEASE16_LINES := '^pattern 1 capture core_clk 1: FAIL.*chain 1 sample 0: file 0, simulated x' \
  '^ATPG CHECK FAIL: 1 of'

atpg-gate-release16:
	$(call atpg_case,gate_release16,$(ATPG_GATE),$(ATPG_GATE)/release16); \
	$(call atpg_expect_failure,$@,$(ATPG_CHECKS)/gate_release16.log,$(ATPG_GATE_RELEASE16_LINES))

# Two runs of the generator on one netlist at one thread count must write
# the same results, the report's run time aside. By default it runs on the
# SRAM case. For the lane, for example:
#   make atpg-repeat ATPG_REPEAT_NETLIST=build/checks/gdec_lane/netlist.v \
#     ATPG_REPEAT_CHAINS=build/gdec_lane/reports/scan_chains.txt ATPG_THREADS=4
ATPG_REPEAT_NETLIST ?= $(ATPG_SRAM)/netlist.v
ATPG_REPEAT_CHAINS ?= $(ATPG_SRAM)/scan_chains.txt
ATPG_REPEAT_NAME ?= repeat
ATPG_REPEAT_PAIR := tests/cases/atpg_repeat

.PHONY: atpg-repeat atpg-repeat-bad
atpg-repeat:
	for run in 1 2; do \
	  $(MAKE) --no-print-directory $(addprefix -f ,$(ATPG_GENERATOR_MAKEFILES)) coverage-lane BUILD=$(BUILD) \
	    COVERAGE_NAME=$(ATPG_REPEAT_NAME)_$$run COVERAGE_LANE_NETLIST=$(ATPG_REPEAT_NETLIST) \
	    COVERAGE_LANE_CHAINS=$(ATPG_REPEAT_CHAINS) || exit 1; \
	done
	python3 scripts/atpg_compare.py $(BUILD)/coverage/$(ATPG_REPEAT_NAME)_1/gdec_lane \
	  $(BUILD)/coverage/$(ATPG_REPEAT_NAME)_2/gdec_lane

# A pair whose run times differ and whose fault lists differ in one byte
ATPG_REPEAT_BAD_LINES := '^report\.txt without its run time: same' '^patterns\.txt: same' \
  "^faults\.txt: differs, first at line 5 of what is compared: 'DT u_mix/A 0 1' against 'DT u_mix/A 0 2'" \
  '^ATPG REPEAT FAIL: 1 of 3 results differ'

atpg-repeat-bad:
	@mkdir -p $(ATPG_CHECKS)
	python3 scripts/atpg_compare.py $(ATPG_REPEAT_PAIR)/first $(ATPG_REPEAT_PAIR)/second > $(ATPG_CHECKS)/repeat_bad.log 2>&1; \
	status=$$?; cat $(ATPG_CHECKS)/repeat_bad.log; \
	$(call atpg_expect_failure,$@,$(ATPG_CHECKS)/repeat_bad.log,$(ATPG_REPEAT_BAD_LINES))
