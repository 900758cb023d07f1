# partition pxb_source

include flow/common/common.mk

SOURCE_BUILD  := $(BUILD)/pxb_source
# The partition is synthesized at the RTL's parameter defaults, which the sign-off compares against.
# Its files are those of the design description, so that edits at the top do not start it again.
SOURCE_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pxb_source.json"))["files"]))')
SOURCE_VT     ?= R L
SOURCE_EFFORT ?= medium

SOURCE_PICTURE ?= doc/images/pxb_source.png
SOURCE_SDC := constraints/pxb_source/layout.sdc
SOURCE_SDC_FILES := $(wildcard constraints/pxb_source/*.sdc)
SOURCE_FLOW := flow/pxb_source/settings.tcl flow/common/open.tcl $(CONSTRAINTS_HOOK) $(LAYOUT_HOOKS)

# the 128x64 register file's abstract, with its supply rails clear of the pins' line ends
SOURCE_MACRO_LEFS := $(SOURCE_BUILD)/views/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef

export TECH_LEF MACRO_LEFS MACRO_LIBS
source_env = DESIGN=pxb_source LEVEL_SETTINGS=flow/pxb_source/settings.tcl \
  MACRO_LEFS="$(SOURCE_MACRO_LEFS)" \
  LAYOUT_SDC=$(SOURCE_SDC) \
  CELL_LEFS="$(call cell_lefs,$(SOURCE_VT))" \
  SLOW_LIBS="$(call cell_libs,$(SOURCE_VT),SS)" \
  TYPICAL_LIBS="$(call cell_libs,$(SOURCE_VT),TT)" \
  FAST_LIBS="$(call cell_libs,$(SOURCE_VT),FF)"

.PHONY: views-source synth-source floorplan-source place-source spare-source cts-source route-source \
  eco-source final-source abstract-source picture-source check-floorplan-source
# The partition keeps its own thread count when the top's stages or the checks call for it, since
# the count enters every stage's digest and the layouts depend on it.
SOURCE_THREADS := $(THREADS)
views-source synth-source floorplan-source place-source spare-source cts-source route-source eco-source \
  final-source abstract-source picture-source check-floorplan-source: THREADS = $(SOURCE_THREADS)

synth-source: views-source $(SOURCE_RTL) tools/synth.tcl $(SOURCE_SDC_FILES)
	$(call run_stage,$(SOURCE_BUILD)/synth,\
	  $(SOURCE_RTL) tools/synth.tcl $(SOURCE_SDC_FILES),\
	  VT=$(SOURCE_VT) EFFORT=$(SOURCE_EFFORT) DONT_USE=$(SYNTH_DONT_USE),\
	  $(SOURCE_BUILD)/synth/pxb_source.v,\
	  $(source_env) SYNTH_DIR=$(SOURCE_BUILD)/synth RTL_FILES="$(SOURCE_RTL)" \
	    RTL_PARAMETERS="" SYNTH_SDC=$(SOURCE_SDC) \
	    SYNTH_EFFORT=$(SOURCE_EFFORT) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    $(call synthesize,$(SOURCE_BUILD)/synth/synth.log))

views-source:
	$(call run_stage,$(SOURCE_BUILD)/views,\
	  $(KIT_LEF)/fakeregfile_128x64.lef flow/pxb_source/register_file_lef.py,\
	  ,\
	  $(SOURCE_BUILD)/views/fakeregfile_128x64.lef,\
	  python3 flow/pxb_source/register_file_lef.py $(KIT_LEF)/fakeregfile_128x64.lef \
	    $(SOURCE_BUILD)/views/fakeregfile_128x64.lef)

floorplan-source: synth-source views-source
	$(call run_stage,$(SOURCE_BUILD)/floorplan,\
	  $(SOURCE_BUILD)/synth/pxb_source.v $(SOURCE_SDC_FILES) $(SOURCE_FLOW) $(SOURCE_MACRO_LEFS) \
	    flow/pxb_source/floorplan.tcl flow/pxb_source/macros.tcl flow/pxb_source/pins.tcl \
	    flow/pxb_source/power.tcl flow/common/scan_swap.tcl,\
	  VT=$(SOURCE_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(SOURCE_BUILD)/floorplan/pxb_source.odb $(SOURCE_BUILD)/floorplan/pxb_source.def,\
	  $(source_env) STAGE_DIR=$(SOURCE_BUILD)/floorplan NETLIST=$(SOURCE_BUILD)/synth/pxb_source.v \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/pxb_source/floorplan.tcl,$(SOURCE_BUILD)/floorplan/floorplan.log))

place-source: floorplan-source
	$(call run_stage,$(SOURCE_BUILD)/place,\
	  $(SOURCE_BUILD)/floorplan/pxb_source.odb $(SOURCE_SDC_FILES) $(SOURCE_FLOW) \
	    flow/common/place.tcl flow/common/scan_stitch.tcl,\
	  VT=$(SOURCE_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(SOURCE_BUILD)/place/pxb_source.odb $(SOURCE_BUILD)/place/pxb_source.def,\
	  $(source_env) STAGE_DIR=$(SOURCE_BUILD)/place START_DB=$(SOURCE_BUILD)/floorplan/pxb_source.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/common/place.tcl,$(SOURCE_BUILD)/place/place.log))

# spare cells for repairs in metal only, on the placed database
spare-source: place-source
	$(call run_stage,$(SOURCE_BUILD)/spare,\
	  $(SOURCE_BUILD)/place/pxb_source.odb $(SOURCE_SDC_FILES) $(SOURCE_FLOW) flow/common/spare_cells.tcl,\
	  VT=$(SOURCE_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(SOURCE_BUILD)/spare/pxb_source.odb $(SOURCE_BUILD)/spare/pxb_source.def,\
	  $(source_env) STAGE_DIR=$(SOURCE_BUILD)/spare START_DB=$(SOURCE_BUILD)/place/pxb_source.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/common/spare_cells.tcl,$(SOURCE_BUILD)/spare/spare.log))

# From the clock tree on, hold is repaired at the fast corner too.
cts-source: spare-source
	$(call run_stage,$(SOURCE_BUILD)/cts,\
	  $(SOURCE_BUILD)/spare/pxb_source.odb $(SOURCE_SDC_FILES) $(SOURCE_FLOW) flow/common/cts.tcl \
	    flow/common/scan_restitch.tcl,\
	  VT=$(SOURCE_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(SOURCE_BUILD)/cts/pxb_source.odb $(SOURCE_BUILD)/cts/pxb_source.def,\
	  $(source_env) STAGE_DIR=$(SOURCE_BUILD)/cts START_DB=$(SOURCE_BUILD)/spare/pxb_source.odb \
	    CORNERS="slow fast" DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/common/cts.tcl,$(SOURCE_BUILD)/cts/cts.log))

route-source: cts-source
	$(call run_stage,$(SOURCE_BUILD)/route,\
	  $(SOURCE_BUILD)/cts/pxb_source.odb $(SOURCE_SDC_FILES) $(SOURCE_FLOW) flow/common/route.tcl \
	    flow/common/leaf_padding.tcl,\
	  VT=$(SOURCE_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(SOURCE_BUILD)/route/pxb_source.odb $(SOURCE_BUILD)/route/pxb_source.def,\
	  $(source_env) STAGE_DIR=$(SOURCE_BUILD)/route START_DB=$(SOURCE_BUILD)/cts/pxb_source.odb \
	    CORNERS="slow fast" CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/common/route.tcl,$(SOURCE_BUILD)/route/route.log))

# the last repairs, on the routed database
eco-source: route-source
	$(call run_stage,$(SOURCE_BUILD)/eco,\
	  $(SOURCE_BUILD)/route/pxb_source.odb $(SOURCE_SDC_FILES) $(SOURCE_FLOW) flow/common/eco.tcl \
	    flow/common/leaf_padding.tcl,\
	  VT=$(SOURCE_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(SOURCE_BUILD)/eco/pxb_source.odb $(SOURCE_BUILD)/eco/pxb_source.def,\
	  $(source_env) STAGE_DIR=$(SOURCE_BUILD)/eco START_DB=$(SOURCE_BUILD)/route/pxb_source.odb \
	    CORNERS="slow fast" CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/common/eco.tcl,$(SOURCE_BUILD)/eco/eco.log))

# Final database, DEF, netlist and parasitics, a timing report for each mode at the slow and fast
# corners, and the GDS. The register files have no layout.
SOURCE_FINAL := $(SOURCE_BUILD)/final
SOURCE_MODES := func shift bist
SOURCE_GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

final_env = $(source_env) STAGE_DIR=$(SOURCE_FINAL) START_DB=$(SOURCE_FINAL)/pxb_source.odb \
  SPEF=$(SOURCE_FINAL)/pxb_source.spef CORNERS="slow fast" CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

final-source: eco-source
	$(call run_stage,$(SOURCE_FINAL),\
	  $(SOURCE_BUILD)/eco/pxb_source.odb $(SOURCE_SDC_FILES) $(SOURCE_FLOW) $(SOURCE_MACRO_LEFS) \
	    flow/common/final.tcl flow/common/report.tcl flow/common/gds.py flow/common/common.mk,\
	  VT=$(SOURCE_VT) MODES=$(SOURCE_MODES),\
	  $(SOURCE_FINAL)/pxb_source.odb $(SOURCE_FINAL)/pxb_source.def $(SOURCE_FINAL)/pxb_source.v \
	    $(SOURCE_FINAL)/pxb_source.spef $(SOURCE_FINAL)/pxb_source.gds,\
	  $(source_env) STAGE_DIR=$(SOURCE_FINAL) START_DB=$(SOURCE_BUILD)/eco/pxb_source.odb \
	    CORNERS="slow fast" CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/common/final.tcl,$(SOURCE_FINAL)/final.log) && \
	  $(foreach mode,$(SOURCE_MODES),\
	    $(final_env) MODE=$(mode) LAYOUT_SDC=constraints/pxb_source/$(mode).sdc \
	      $(call layout,flow/common/report.tcl,$(SOURCE_FINAL)/report_$(mode).log) && ) \
	  $(call stream,$(SOURCE_FINAL)/pxb_source.def,$(TECH_LEF) $(call cell_lefs,$(SOURCE_VT)) $(SOURCE_MACRO_LEFS),\
	    $(SOURCE_GDS_CELLS),fakeregfile_.*,$(SOURCE_FINAL)/pxb_source.gds,$(SOURCE_FINAL)/gds.log))

# Views for the top, from the final database and its parasitics. Each corner is written in a
# session of its own.
SOURCE_VIEWS := $(SOURCE_BUILD)/abstract
view_env = $(source_env) STAGE_DIR=$(SOURCE_VIEWS) START_DB=$(SOURCE_FINAL)/pxb_source.odb \
  SPEF=$(SOURCE_FINAL)/pxb_source.spef VIEW_SDC=constraints/pxb_source/views.sdc

abstract-source: final-source
	$(call run_stage,$(SOURCE_VIEWS),\
	  $(SOURCE_FINAL)/pxb_source.odb $(SOURCE_FINAL)/pxb_source.spef $(SOURCE_SDC_FILES) \
	    flow/pxb_source/settings.tcl flow/common/abstract.tcl flow/common/supply_pieces.tcl \
	    flow/common/supply_straps.tcl $(LAYOUT_HOOKS),\
	  VT=$(SOURCE_VT),\
	  $(SOURCE_VIEWS)/pxb_source.lef $(SOURCE_VIEWS)/pxb_source_slow.lib \
	    $(SOURCE_VIEWS)/pxb_source_typical.lib $(SOURCE_VIEWS)/pxb_source_fast.lib,\
	  $(view_env) VIEW_CORNER=slow VIEW_LIBS="$(call cell_libs,$(SOURCE_VT),SS)" \
	    $(call layout,flow/common/abstract.tcl,$(SOURCE_VIEWS)/slow.log) && \
	  $(view_env) VIEW_CORNER=typical VIEW_LIBS="$(call cell_libs,$(SOURCE_VT),TT)" \
	    $(call layout,flow/common/abstract.tcl,$(SOURCE_VIEWS)/typical.log) && \
	  $(view_env) VIEW_CORNER=fast VIEW_LIBS="$(call cell_libs,$(SOURCE_VT),FF)" \
	    $(call layout,flow/common/abstract.tcl,$(SOURCE_VIEWS)/fast.log))

picture-source: final-source
	$(call run_stage,$(SOURCE_BUILD)/picture,\
	  $(SOURCE_FINAL)/pxb_source.def flow/common/picture.tcl,\
	  VT=$(SOURCE_VT),\
	  $(SOURCE_PICTURE),\
	  $(source_env) PICTURE_DEF=$(SOURCE_FINAL)/pxb_source.def PICTURE=$(SOURCE_PICTURE) \
	    $(call draw,flow/common/picture.tcl,$(SOURCE_BUILD)/picture/picture.log))

# the starting utilization on the floorplan stage's netlist, then the placed block
check-floorplan-source: place-source
	@$(source_env) CHECK_STAGE=floorplan CHECK_DEF=$(SOURCE_BUILD)/floorplan/pxb_source.def \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/floorplan_check.tcl
	@$(source_env) CHECK_DEF=$(SOURCE_BUILD)/place/pxb_source.def \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/floorplan_check.tcl
