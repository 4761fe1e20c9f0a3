# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile calls these and names no tool itself.

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

TOOL_VERSIONS = $(shell $(SYNTHESIS) --version; $(LAYOUT) --version)

# $(call run_synthesis,TOP,SDC,OUT,FILES[,BLACKBOX,MACRO_LIBS])
run_synthesis = mkdir -p $(3) && $(SYNTHESIS) tools/synth.tcl top $(1) sdc $(2) out $(3) files "$(4)" \
  $(if $(5),blackbox $(5)) $(if $(6),macro_libs "$(6)") > $(3)/synthesis.log 2>&1 \
  || { tail -20 $(3)/synthesis.log; exit 1; }

# $(call run_layout,LEVEL,SCRIPT,LOG[,ENVIRONMENT])
run_layout = mkdir -p $(dir $(3)) && env FLOW_ROOT=$(BUILD) FLOW_DESIGN=$(1) $(4) \
  $(LAYOUT) -exit -threads 4 -no_splash $(2) > $(3) 2>&1 \
  || { grep -v '^read ' $(3) | tail -20; exit 1; }

# $(call run_simulation,FILE_LIST,TOP,SEED)
run_simulation = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# $(call run_equivalence,JOB)
run_equivalence = $(EQUIVALENCE) --config $(1)

# $(call run_check,SCRIPT,REPORT,ENVIRONMENT): a script on a level's database.
# The report keeps the whole log and is printed without the tool's own lines.
run_check = mkdir -p $(dir $(2)) && { env $(3) $(LAYOUT) -exit -threads 1 -no_splash $(1) > $(2) 2>&1; \
  status=$$?; grep -v -e '^read ' -e '^wrote ' -e '^generated-by' $(2); exit $$status; }

# $(call run_cell_simulation,FILE_LIST,TOP,SEED): RTL or netlists with the
# kit's cell models, in four states and without timing
run_cell_simulation = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads 3 --build-threads 3 \
  -f $(1) --top $(2) --seed $(3)

# $(call run_power_simulation,FILE_LIST,TOPS,SEED[,SAIF,SCOPE,FROM_PS]): a
# cell-level run as above on one thread, since recording activity gains
# nothing from more. With a SAIF it records the activity of every net below
# SCOPE from FROM_PS (in ps) to the end of the run.
run_power_simulation = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 \
  -f $(1) $(addprefix --top ,$(2)) --seed $(3) $(if $(4),--activity $(4) --activity-scope $(5) --activity-from $(6))
