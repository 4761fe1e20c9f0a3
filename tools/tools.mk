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
