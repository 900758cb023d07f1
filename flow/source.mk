# partition pxb_source

include flow/common/common.mk

SOURCE_BUILD  := $(BUILD)/pxb_source
# a queue depth of 7 comes nearest the planned cell count (runs/pxb_source-queue-depth.rst)
QUEUE_DEPTH   ?= 7
SOURCE_RTL    ?= $(sort $(wildcard rtl/*.sv))
SOURCE_VT     ?= R L
SOURCE_EFFORT ?= medium

SOURCE_PICTURE ?= doc/images/pxb_source_placed.png
SOURCE_SDC := constraints/pxb_source/layout.sdc
SOURCE_SDC_FILES := $(wildcard constraints/pxb_source/*.sdc)
SOURCE_FLOW := flow/pxb_source/settings.tcl flow/common/open.tcl $(CONSTRAINTS_HOOK)

export TECH_LEF MACRO_LEFS MACRO_LIBS
source_env = DESIGN=pxb_source LEVEL_SETTINGS=flow/pxb_source/settings.tcl \
  LAYOUT_SDC=$(SOURCE_SDC) \
  CELL_LEFS="$(call cell_lefs,$(SOURCE_VT))" \
  SLOW_LIBS="$(call cell_libs,$(SOURCE_VT),SS)" \
  FAST_LIBS="$(call cell_libs,$(SOURCE_VT),FF)"

.PHONY: synth-source floorplan-source place-source abstract-source picture-source check-floorplan-source

synth-source: $(SOURCE_RTL) tools/synth.tcl $(SOURCE_SDC_FILES)
	$(call run_stage,$(SOURCE_BUILD)/synth,\
	  $(SOURCE_RTL) tools/synth.tcl $(SOURCE_SDC_FILES),\
	  QUEUE_DEPTH=$(QUEUE_DEPTH) VT=$(SOURCE_VT) EFFORT=$(SOURCE_EFFORT) DONT_USE=$(SYNTH_DONT_USE),\
	  $(SOURCE_BUILD)/synth/pxb_source.v,\
	  $(source_env) SYNTH_DIR=$(SOURCE_BUILD)/synth RTL_FILES="$(SOURCE_RTL)" \
	    RTL_PARAMETERS="QUEUE_DEPTH=$(QUEUE_DEPTH)" SYNTH_SDC=$(SOURCE_SDC) \
	    SYNTH_EFFORT=$(SOURCE_EFFORT) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    $(call synthesize,$(SOURCE_BUILD)/synth/synth.log))

floorplan-source: synth-source
	$(call run_stage,$(SOURCE_BUILD)/floorplan,\
	  $(SOURCE_BUILD)/synth/pxb_source.v $(SOURCE_SDC_FILES) $(SOURCE_FLOW) \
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

# Provisional views for the top, from the placed partition: ideal clock and estimated wires.
abstract-source: place-source
	$(call run_stage,$(SOURCE_BUILD)/abstract,\
	  $(SOURCE_BUILD)/place/pxb_source.odb $(SOURCE_SDC_FILES) flow/pxb_source/settings.tcl \
	    flow/common/abstract.tcl,\
	  VT=$(SOURCE_VT),\
	  $(SOURCE_BUILD)/abstract/pxb_source.lef $(SOURCE_BUILD)/abstract/pxb_source_slow.lib \
	    $(SOURCE_BUILD)/abstract/pxb_source_fast.lib,\
	  $(source_env) STAGE_DIR=$(SOURCE_BUILD)/abstract START_DB=$(SOURCE_BUILD)/place/pxb_source.odb \
	    VIEW_SDC=constraints/pxb_source/views.sdc \
	    VIEW_CORNER=slow VIEW_LIBS="$(call cell_libs,$(SOURCE_VT),SS)" \
	    $(call layout,flow/common/abstract.tcl,$(SOURCE_BUILD)/abstract/slow.log) && \
	  $(source_env) STAGE_DIR=$(SOURCE_BUILD)/abstract START_DB=$(SOURCE_BUILD)/place/pxb_source.odb \
	    VIEW_SDC=constraints/pxb_source/views.sdc \
	    VIEW_CORNER=fast VIEW_LIBS="$(call cell_libs,$(SOURCE_VT),FF)" \
	    $(call layout,flow/common/abstract.tcl,$(SOURCE_BUILD)/abstract/fast.log))

picture-source: place-source
	$(call run_stage,$(SOURCE_BUILD)/picture,\
	  $(SOURCE_BUILD)/place/pxb_source.def flow/common/picture.tcl,\
	  VT=$(SOURCE_VT),\
	  $(SOURCE_PICTURE),\
	  $(source_env) PICTURE_DEF=$(SOURCE_BUILD)/place/pxb_source.def PICTURE=$(SOURCE_PICTURE) \
	    $(call draw,flow/common/picture.tcl,$(SOURCE_BUILD)/picture/picture.log))

check-floorplan-source: place-source
	@$(source_env) CHECK_DEF=$(SOURCE_BUILD)/place/pxb_source.def \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit checks/floorplan_check.tcl
