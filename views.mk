# Hand-off views of the block's levels for chip integration, built into
# $(VIEWS) from the final routed database of each level under $(VIEW_ROOT).
# The Makefile reads this file once for each set of levels, the base set
# and the ECO's, with VIEW_SET naming the set's targets. The next reading
# changes VIEWS and VIEW_ROOT, so every rule takes their values as the file
# is read, never when its recipe runs.

VIEWS_STAGE ?= 13_eco
VIEW_MODES := func shift
KIT_SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_128x64

# The layout scripts take VIEW_ROOT as their root and find the lane's views
# below it, so the tops of a set read the lane of the same set.
VIEW_LANE := $(VIEW_ROOT)/gdec_lane/abstract
view_environment := FLOW_ROOT=$(VIEW_ROOT) FLOW_VIEWS=$(VIEWS) FLOW_VIEWS_STAGE=$(VIEWS_STAGE)

# $(call top_views,LEVEL): the files of a top
top_views = $(VIEWS)/$(1).gds $(VIEWS)/$(1).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(1)_$(corner).lib) \
  $(VIEWS)/$(1).v $(VIEWS)/$(1).physical.v $(VIEWS)/$(1).spef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(VIEWS)/$(1).$(mode).$(corner).sdc))
LANE_VIEW_FILES := $(VIEWS)/gdec_lane.v $(VIEWS)/gdec_lane.physical.v $(VIEWS)/gdec_lane.spef \
  $(VIEWS)/gdec_lane.lef $(foreach corner,$(CORNERS),$(VIEWS)/gdec_lane_$(corner).lib)

# Targets of the set (eco-views, eco-views-top), and of every set together
# (views, views-top)
.PHONY: views $(call each_top,views) $(VIEW_SET)-views $(call each_top,$(VIEW_SET)-views)

views: $(VIEW_SET)-views
$(VIEW_SET)-views: $(VIEWS)/gdec_lane.names $(foreach level,$(TOPS),$(VIEWS)/$(level).names)
$(foreach level,$(TOPS),$(eval views-$(SHORT_$(level)): $(VIEW_SET)-views-$(SHORT_$(level))) \
  $(eval $(VIEW_SET)-views-$(SHORT_$(level)): $(VIEWS)/gdec_lane.names $(VIEWS)/$(level).names))

# Each view of a level must carry the level's name, so that a chip library
# can hold both tops. VIEW_NAME_FILES replaces the lane's or a top's list
# (VIEW_NAME_LEVEL names which), to show the check failing on a given file.
VIEW_NAME_LEVEL ?=
VIEW_NAME_FILES ?=

# $(call view_names,LEVEL,FILES)
define view_names
$(VIEWS)/$(1).names: $(2) scripts/check_view_names.py FORCE
	rm -f $$@ && klayout -zz -r scripts/check_view_names.py -rd name=$(1) \
	  -rd views="$$(if $$(and $$(VIEW_NAME_FILES),$$(filter $(1),$$(VIEW_NAME_LEVEL))),$$(VIEW_NAME_FILES),$(2))" \
	  > $$@.log 2>&1; status=$$$$?; cat $$@.log; \
	  test $$$$status -eq 0 && grep -q '^VIEW NAMES PASS' $$@.log && mv $$@.log $$@
endef
$(eval $(call view_names,gdec_lane,$(LANE_VIEW_FILES)))
$(foreach level,$(TOPS),$(eval $(call view_names,$(level),$(call top_views,$(level)))))

# Netlists, SPEF, the DEF for the GDS and, at a top, the LEF, in one session
# on the level's final database
# $(call view_level,LEVEL,SETTINGS[,INPUTS])
define view_level
$(VIEWS)/$(1).spef: $(VIEW_ROOT)/$(1)/$(VIEWS_STAGE).odb $(VIEWS)/sums/$(1).sum $(3)
	$$(call run_layout,$(1),flow/views.tcl,$(VIEWS)/logs/$(1).log,$(view_environment) $(2))
$(VIEWS)/$(1).v $(VIEWS)/$(1).physical.v $(VIEWS)/work/$(1).def: $(VIEWS)/$(1).spef
	@test -f $$@
$(VIEWS)/sums/$(1).sum: FORCE
	@$$(call stamp,$$@,flow/views.tcl flow/common.tcl constraints/$(call base_of,$(1)).func.sdc,$(VIEWS_STAGE) $(2) $$(VERSIONS))
endef
$(eval $(call view_level,gdec_lane,$(LANE_SETTINGS)))
$(foreach level,$(TOPS),$(eval $(call view_level,$(level),$(SETTINGS_$(level)),$(VIEW_LANE)/gdec_lane_SS.lib)))

# The lane's LEF and Liberty as the tops read them
$(addprefix $(VIEWS)/,gdec_lane.lef $(foreach corner,$(CORNERS),gdec_lane_$(corner).lib)): $(VIEWS)/%: $(VIEW_LANE)/%
	mkdir -p $(@D) && cp $< $@

# GDS of each level with the kit's cells, and at a top the lane's GDS,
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

# $(call view_layout,GDS,DEF,LOG[,LEFS,LAYOUTS,BLOCKS])
define view_layout
$(1): $(2) flow/write_gds.py $(4) $(5)
	$$(call view_gds,$$<,$$@,$(3),$(4),$(5),$(6))
endef
$(eval $(call view_layout,$(VIEWS)/work/gdec_lane.gds,$(VIEWS)/work/gdec_lane.def,$(VIEWS)/logs/gdec_lane.gds.log))

# $(call view_top,LEVEL)
define view_top
$(VIEWS)/$(1).lef: $(VIEWS)/$(1).spef
	@test -f $$@

$(call view_layout,$(VIEWS)/$(1).gds,$(VIEWS)/work/$(1).def,$(VIEWS)/logs/$(1).gds.log,$(VIEW_LANE)/gdec_lane.lef,$(VIEWS)/work/gdec_lane.gds,gdec_lane)
endef

# Liberty of a top, one corner a session, with the lanes by their own views
# $(call view_liberty,LEVEL,SETTINGS,CORNER)
define view_liberty
$(VIEWS)/$(1)_$(3).lib: $(VIEWS)/$(1).spef $(VIEW_LANE)/gdec_lane_$(3).lib flow/views_timing.tcl flow/common.tcl \
  constraints/$(call base_of,$(1)).func.sdc
	$$(call run_layout,$(1),flow/views_timing.tcl,$(VIEWS)/logs/$(1)_$(3).lib.log,$(view_environment) FLOW_CORNER=$(3) $(2))
endef

# SDC of each mode at each corner, its budgets tied to the registers of this
# layout that stand nearest the mean clock arrival there
# $(call view_sdc,LEVEL,SETTINGS,MODE,CORNER)
define view_sdc
$(VIEWS)/$(1).$(3).$(4).sdc: constraints/$(call base_of,$(1)).$(3).sdc $(VIEWS)/$(1).spef $(VIEW_LANE)/gdec_lane_$(4).lib \
  flow/views_sdc.tcl flow/common.tcl
	$$(call run_layout,$(1),flow/views_sdc.tcl,$(VIEWS)/logs/$(1).$(3).$(4).sdc.log,$(view_environment) FLOW_MODE=$(3) FLOW_CORNER=$(4) $(2))
endef

$(foreach level,$(TOPS),$(eval $(call view_top,$(level))) \
  $(foreach corner,$(CORNERS),$(eval $(call view_liberty,$(level),$(SETTINGS_$(level)),$(corner))) \
    $(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(level),$(SETTINGS_$(level)),$(mode),$(corner))))))
