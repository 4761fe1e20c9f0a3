# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile calls these and names no tool itself.

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

TOOL_VERSIONS = $(shell $(SYNTHESIS) --version; $(LAYOUT) --version)

# Instance names of the clock gates that synthesis infers begin with this
INFERRED_GATE_PREFIX := clockgate

# $(call run_synthesis,TOP,SDC,OUT,FILES[,BLACKBOX,MACRO_LIBS,DEFINES,GATING])
run_synthesis = mkdir -p $(3) && $(SYNTHESIS) tools/synth.tcl top $(1) sdc $(2) out $(3) files "$(4)" \
  $(if $(5),blackbox $(5)) $(if $(6),macro_libs "$(6)") $(if $(7),defines "$(7)") $(if $(8),gating $(8)) > $(3)/synthesis.log 2>&1 \
  || { tail -20 $(3)/synthesis.log; exit 1; }

# $(call run_layout,LEVEL,SCRIPT,LOG[,ENVIRONMENT])
run_layout = mkdir -p $(dir $(3)) && env FLOW_ROOT=$(BUILD) FLOW_DESIGN=$(1) $(4) \
  $(LAYOUT) -exit -threads 4 -no_splash $(2) > $(3) 2>&1 \
  || { grep -v '^read ' $(3) | tail -20; exit 1; }

# $(call run_simulation,FILE_LIST,TOP,SEED)
run_simulation = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# $(call run_check,SCRIPT,REPORT,ENVIRONMENT): a script on a level's database.
# The report keeps the whole log and is printed without the tool's own lines.
run_check = mkdir -p $(dir $(2)) && { env $(3) $(LAYOUT) -exit -threads 1 -no_splash $(1) > $(2) 2>&1; \
  status=$$?; grep -v -e '^read ' -e '^wrote ' -e '^generated-by' $(2); exit $$status; }

# $(call run_cell_simulation,FILE_LIST,TOP,SEED[,DEFINES]): RTL or netlists
# with the kit's cell models, in four states and without timing. DEFINES is a
# list of NAME=VALUE.
run_cell_simulation = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads 3 --build-threads 3 \
  $(addprefix -D ,$(4)) -f $(1) --top $(2) --seed $(3)

# $(call run_power_simulation,FILE_LIST,TOPS,SEED[,SAIF,SCOPE,FROM_PS,DEFINES]):
# a cell-level run as above on one thread, since recording activity gains
# nothing from more. With a SAIF it records the activity of every net below
# SCOPE from FROM_PS (in ps) to the end of the run.
run_power_simulation = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 \
  $(addprefix -D ,$(7)) -f $(1) $(addprefix --top ,$(2)) --seed $(3) \
  $(if $(4),--activity $(4) --activity-scope $(5) --activity-from $(6))

# $(call write_reference,TOP,OUT,FILES,LIBS[,BLACKBOXES,REMOVED_OUTPUTS,DEFINES]):
# the RTL as one flat module of word-level cells, the golden side of a proof.
# Black boxes keep their ports in OUT.boxes, and the findings (x, undriven
# nets, boxes) go to OUT.findings.
write_reference = mkdir -p $(dir $(2)) && $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(4)) \
  $(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(6)) $(addprefix -D ,$(7)) --ignore-assertions --threads 4 \
  --findings $(2).findings -o $(2) $(3) > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

# Separators for the lists of the job file
comma := ,
space := $(subst x,,x x)

# Wall-clock budget of one proof (s). The lane takes about ten seconds with
# the synthesis stages as hints and about a minute without them.
EQUIVALENCE_BUDGET ?= 300

# $(call run_equivalence,FOLDER,TOP,CLOCKS,CONSTANTS,LIBS): proves
# FOLDER/inputs/netlist.v equal to FOLDER/inputs/reference.v, guided by the
# synthesis stages in FOLDER/inputs/stages. CONSTANTS is a list of NAME=VALUE.
# The tool refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real FOLDER with its inputs one level down. With several
# clocks it asks for control_rule off, which leaves glitches on clocks and
# resets and the crossings to the sign-off. Only exit 0 is a proof: 1 is a
# difference and 2 no answer within the budget.
run_equivalence = cd -P $(1) && rm -f job.yaml report.json eqcheck.log && printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(3),'$(clock)'))]" \
  $(if $(word 2,$(3)),"control_rule: off") \
  "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(4)))}" \
  "hints: ['inputs/stages']" \
  "threads: 4" \
  "budget_wall_s: $(EQUIVALENCE_BUDGET)" \
  "budget_rss_gb: 8" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" > job.yaml \
  && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h -s -e 'Found difference for' -e 'diagnosis:' -e 'Verdict:' eqcheck.log run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | awk '!seen[$$0]++'; \
  echo "$(2): equivalence exit $$status"; exit $$status; }
