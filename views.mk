# Hand-off views of the block gdec for chip integration, built into $(VIEWS)
# from the final routed database of each level. Included at the end of the
# Makefile, whose layout rules, kit files and lane views these use.

VIEWS_STAGE ?= 13_eco
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
KIT_SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_128x64

.PHONY: views

views: $(VIEWS)/gdec.gds $(VIEWS)/gdec.lef \
  $(foreach corner,$(CORNERS),$(VIEWS)/gdec_$(corner).lib) \
  $(foreach level,gdec gdec_lane,$(VIEWS)/$(level).v $(VIEWS)/$(level).physical.v $(VIEWS)/$(level).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(VIEWS)/gdec.$(mode).$(corner).sdc)) \
  $(VIEWS)/gdec_lane.lef $(foreach corner,$(CORNERS),$(VIEWS)/gdec_lane_$(corner).lib)

# $(call view_run,LEVEL,SCRIPT,LOG,ENVIRONMENT,SETTINGS)
view_run = $(call run_layout,$(1),$(2),$(VIEWS)/logs/$(3).log,FLOW_VIEWS=$(VIEWS) FLOW_VIEWS_STAGE=$(VIEWS_STAGE) $(4) $(5))

# Netlists, SPEF, the DEF for the GDS and, at the top, the LEF, in one
# session on the level's final database
# $(call view_level,LEVEL,SETTINGS[,INPUTS])
define view_level
$(VIEWS)/$(1).spef: $(BUILD)/$(1)/$(VIEWS_STAGE).odb $(VIEWS)/sums/$(1).sum $(3)
	$$(call view_run,$(1),flow/views.tcl,$(1),,$(2))
$(VIEWS)/$(1).v $(VIEWS)/$(1).physical.v $(VIEWS)/work/$(1).def: $(VIEWS)/$(1).spef
	@test -f $$@
$(VIEWS)/sums/$(1).sum: FORCE
	@$$(call stamp,$$@,flow/views.tcl flow/common.tcl constraints/$(1).func.sdc,$(VIEWS_STAGE) $(2) $$(VERSIONS))
endef
$(eval $(call view_level,gdec_lane,$(LANE_SETTINGS)))
$(eval $(call view_level,gdec,$(TOP_SETTINGS),$(LANE_VIEWS)/gdec_lane_SS.lib))

$(VIEWS)/gdec.lef: $(VIEWS)/gdec.spef
	@test -f $@

# Liberty of the top, one corner a session, with the lanes by their own views
define view_liberty
$(VIEWS)/gdec_$(1).lib: $(VIEWS)/gdec.spef $(LANE_VIEWS)/gdec_lane_$(1).lib flow/views_timing.tcl flow/common.tcl constraints/gdec.func.sdc
	$$(call view_run,gdec,flow/views_timing.tcl,gdec_$(1).lib,FLOW_CORNER=$(1),$(TOP_SETTINGS))
endef
$(foreach corner,$(CORNERS),$(eval $(call view_liberty,$(corner))))

# SDC of each mode at each corner, its budgets tied to the registers of this
# layout that stand nearest the mean clock arrival there
define view_sdc
$(VIEWS)/gdec.$(1).$(2).sdc: constraints/gdec.$(1).sdc $(VIEWS)/gdec.spef $(LANE_VIEWS)/gdec_lane_$(2).lib flow/views_sdc.tcl flow/common.tcl
	$$(call view_run,gdec,flow/views_sdc.tcl,gdec.$(1).$(2).sdc,FLOW_MODE=$(1) FLOW_CORNER=$(2),$(TOP_SETTINGS))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# The lane's LEF and Liberty as the top read them
$(addprefix $(VIEWS)/,gdec_lane.lef $(foreach corner,$(CORNERS),gdec_lane_$(corner).lib)): $(VIEWS)/%: $(LANE_VIEWS)/%
	mkdir -p $(@D) && cp $< $@

# GDS of each level with the kit's cells, and at the top the lane's GDS,
# merged in. The kit has no layouts of its SRAMs, so they stay empty cells,
# and any other empty cell fails the view.
# $(call view_gds,DEF,GDS,LOG,LEFS,LAYOUTS,BLOCKS)
define view_gds
mkdir -p $(dir $(3)) && klayout -zz -r flow/write_gds.py -rd def=$(1) -rd out=$(2) -rd technology=$(KIT)/KLayout/asap7.lyt \
  -rd lefs="$(KIT_LEFS) $(4)" -rd layouts="$(KIT_GDS) $(5)" -rd blocks="$(6)" > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
empty=$$(sed -n 's/^.*, empty: //p' $(3)); test -n "$$empty" || { echo "$(3): no list of empty cells"; exit 1; }; \
  for cell in $$empty; do case " $(KIT_SRAMS) none " in *" $$cell "*) ;; \
  *) echo "$(2): $$cell has no layout"; exit 1;; esac; done
endef

$(VIEWS)/work/gdec_lane.gds: $(VIEWS)/work/gdec_lane.def flow/write_gds.py
	$(call view_gds,$<,$@,$(VIEWS)/logs/gdec_lane.gds.log)

$(VIEWS)/gdec.gds: $(VIEWS)/work/gdec.def $(VIEWS)/work/gdec_lane.gds $(LANE_VIEWS)/gdec_lane.lef flow/write_gds.py
	$(call view_gds,$<,$@,$(VIEWS)/logs/gdec.gds.log,$(LANE_VIEWS)/gdec_lane.lef,$(VIEWS)/work/gdec_lane.gds,gdec_lane)
