# top merida_pxb: synthesis on the partition's views, floorplan with the supply grid and bumps,
# drop of the grid alone, placement and global route

TOP_BUILD   := $(BUILD)/merida_pxb
TOP_VT      ?= R L
TOP_EFFORT  ?= medium
TOP_THREADS ?= 2
TOP_RTL     := rtl/merida_pxb.sv rtl/pxb_spine_stage.sv rtl/pxb_arbiter.sv rtl/pxb_credit_counter.sv \
  rtl/pxb_crossbar.sv rtl/pxb_output_stage.sv rtl/pxb_tap.sv rtl/pxb_bist_control.sv \
  rtl/pxb_reset_tree.sv rtl/pxb_error_status.sv rtl/pxb_sync.sv rtl/pxb_clock_gate.sv

# the partition's abstract and slow timing view, from its own flow
PARTITION_LEF ?= $(BUILD)/pxb_source/abstract/pxb_source.lef
PARTITION_LIB ?= $(BUILD)/pxb_source/abstract/pxb_source_slow.lib

TOP_SDC       := constraints/merida_pxb/func.sdc
TOP_SDC_FILES := $(wildcard constraints/merida_pxb/*.sdc)
TOP_FLOW      := flow/merida_pxb/settings.tcl flow/common/open.tcl
TOP_VIEWS     := $(PARTITION_LEF) $(PARTITION_LIB)

top_env = DESIGN=merida_pxb LEVEL_SETTINGS=flow/merida_pxb/settings.tcl LAYOUT_SDC=$(TOP_SDC) \
  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) \
  CELL_LEFS="$(call cell_lefs,$(TOP_VT))" \
  SLOW_LIBS="$(call cell_libs,$(TOP_VT),SS)" \
  FAST_LIBS="$(call cell_libs,$(TOP_VT),FF)"

TOP_TARGETS := synth-top floorplan-top place-top grt-top irgrid-top bumps-top picture-top
.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS): THREADS = $(TOP_THREADS)

synth-top: $(TOP_RTL) tools/synth.tcl $(TOP_SDC_FILES) $(TOP_VIEWS)
	$(call run_stage,$(TOP_BUILD)/synth,\
	  $(TOP_RTL) tools/synth.tcl $(TOP_SDC_FILES) $(TOP_VIEWS),\
	  VT=$(TOP_VT) EFFORT=$(TOP_EFFORT) DONT_USE=$(SYNTH_DONT_USE),\
	  $(TOP_BUILD)/synth/merida_pxb.v,\
	  $(top_env) SYNTH_DIR=$(TOP_BUILD)/synth RTL_FILES="$(TOP_RTL)" RTL_PARAMETERS="" \
	    SYNTH_SDC=$(TOP_SDC) SYNTH_EFFORT=$(TOP_EFFORT) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    MACRO_LIBS="$(MACRO_LIBS) $(PARTITION_LIB)" MACRO_LEFS="$(MACRO_LEFS) $(PARTITION_LEF)" \
	    $(call synthesize,$(TOP_BUILD)/synth/synth.log))

floorplan-top: synth-top
	$(call run_stage,$(TOP_BUILD)/floorplan,\
	  $(TOP_BUILD)/synth/merida_pxb.v $(TOP_SDC_FILES) $(TOP_FLOW) $(TOP_VIEWS) \
	    flow/merida_pxb/floorplan.tcl flow/merida_pxb/pins.tcl flow/merida_pxb/power.tcl \
	    flow/merida_pxb/bumps.tcl,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(TOP_BUILD)/floorplan/merida_pxb.odb $(TOP_BUILD)/floorplan/merida_pxb.def \
	    $(TOP_BUILD)/floorplan/merida_pxb.bumps.toml,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/floorplan NETLIST=$(TOP_BUILD)/synth/merida_pxb.v \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/merida_pxb/floorplan.tcl,$(TOP_BUILD)/floorplan/floorplan.log))

# the bump feed points for sign-off, written by the floorplan stage
bumps-top: floorplan-top
	cp $(TOP_BUILD)/floorplan/merida_pxb.bumps.toml signoff/merida_pxb.bumps.toml

irgrid-top: floorplan-top
	$(call run_stage,$(TOP_BUILD)/irgrid,\
	  $(TOP_BUILD)/floorplan/merida_pxb.odb $(TOP_BUILD)/floorplan/merida_pxb.bumps.toml \
	    flow/merida_pxb/settings.tcl flow/merida_pxb/irgrid.tcl,\
	  ,\
	  $(TOP_BUILD)/irgrid/VDD.voltage.csv $(TOP_BUILD)/irgrid/VSS.voltage.csv,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/irgrid START_DB=$(TOP_BUILD)/floorplan/merida_pxb.odb \
	    BUMPS=$(TOP_BUILD)/floorplan/merida_pxb.bumps.toml \
	    $(call layout,flow/merida_pxb/irgrid.tcl,$(TOP_BUILD)/irgrid/irgrid.log))

place-top: floorplan-top
	$(call run_stage,$(TOP_BUILD)/place,\
	  $(TOP_BUILD)/floorplan/merida_pxb.odb $(TOP_SDC_FILES) $(TOP_FLOW) $(TOP_VIEWS) \
	    flow/merida_pxb/place.tcl,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(TOP_BUILD)/place/merida_pxb.odb $(TOP_BUILD)/place/merida_pxb.def,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/place START_DB=$(TOP_BUILD)/floorplan/merida_pxb.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/merida_pxb/place.tcl,$(TOP_BUILD)/place/place.log))

grt-top: place-top
	$(call run_stage,$(TOP_BUILD)/grt,\
	  $(TOP_BUILD)/place/merida_pxb.odb $(TOP_SDC_FILES) $(TOP_FLOW) $(TOP_VIEWS) \
	    flow/merida_pxb/grt.tcl,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(TOP_BUILD)/grt/merida_pxb.odb $(TOP_BUILD)/grt/merida_pxb.def,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/grt START_DB=$(TOP_BUILD)/place/merida_pxb.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/merida_pxb/grt.tcl,$(TOP_BUILD)/grt/grt.log))

# the placed top, and its congestion after a global route of the same placement
picture-top: grt-top
	$(call run_stage,$(TOP_BUILD)/picture,\
	  $(TOP_BUILD)/place/merida_pxb.def flow/common/picture.tcl flow/merida_pxb/congestion.tcl \
	    flow/merida_pxb/settings.tcl,\
	  VT=$(TOP_VT),\
	  doc/images/merida_pxb_placed.png doc/images/merida_pxb_congestion.png,\
	  $(top_env) PICTURE_DEF=$(TOP_BUILD)/place/merida_pxb.def PICTURE=doc/images/merida_pxb_placed.png \
	    $(call draw,flow/common/picture.tcl,$(TOP_BUILD)/picture/placed.log) && \
	  $(top_env) PICTURE_DEF=$(TOP_BUILD)/place/merida_pxb.def PICTURE=doc/images/merida_pxb_congestion.png \
	    $(call draw,flow/merida_pxb/congestion.tcl,$(TOP_BUILD)/picture/congestion.log))
