# top merida_pxb: synthesis on the partition's views, floorplan with the supply grid and bumps,
# drop of the grid alone, placement and global route

TOP_BUILD   := $(BUILD)/merida_pxb
TOP_VT      ?= R L
TOP_EFFORT  ?= medium
TOP_THREADS ?= 4
TOP_RTL     := rtl/merida_pxb.sv rtl/pxb_spine_stage.sv rtl/pxb_arbiter.sv rtl/pxb_credit_counter.sv \
  rtl/pxb_crossbar.sv rtl/pxb_output_stage.sv rtl/pxb_tap.sv rtl/pxb_bist_control.sv \
  rtl/pxb_reset_tree.sv rtl/pxb_error_status.sv rtl/pxb_sync.sv rtl/pxb_clock_gate.sv

# the partition's abstract and timing views, from its own flow; PARTITION_VIEWS=$(BUILD)/merida_pxb/views
# takes the early ones that views-top writes from the partition's clock tree stage
PARTITION_VIEWS ?= $(BUILD)/pxb_source/abstract
PARTITION_LEF ?= $(BUILD)/pxb_source/abstract/pxb_source.lef
PARTITION_LIB ?= $(PARTITION_VIEWS)/pxb_source_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/pxb_source_fast.lib
PARTITION_GDS ?= $(BUILD)/pxb_source/final/pxb_source.gds

TOP_SDC       := constraints/merida_pxb/func.sdc
TOP_LAYOUT_SDC := constraints/merida_pxb/layout.sdc
TOP_SDC_FILES := $(wildcard constraints/merida_pxb/*.sdc)
TOP_FLOW      := flow/merida_pxb/settings.tcl flow/common/supply_straps.tcl flow/common/open.tcl $(LAYOUT_HOOKS)
TOP_VIEWS     := $(PARTITION_LEF) $(PARTITION_LIB)

top_env = DESIGN=merida_pxb LEVEL_SETTINGS=flow/merida_pxb/settings.tcl LAYOUT_SDC=$(TOP_LAYOUT_SDC) \
  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) \
  CELL_LEFS="$(call cell_lefs,$(TOP_VT))" \
  SLOW_LIBS="$(call cell_libs,$(TOP_VT),SS)" \
  FAST_LIBS="$(call cell_libs,$(TOP_VT),FF)"

TOP_TARGETS := views-top synth-top floorplan-top place-top spare-top grt-top irgrid-top bumps-top check-bumps-top \
  picture-top cts-top \
  groute-top route-top eco-top ports-top final-top picture-final-top
.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS): THREADS = $(TOP_THREADS)

# the stage that writes the partition's views; views-top for the early ones
PARTITION_VIEWS_STAGE ?= abstract-source

synth-top: $(PARTITION_VIEWS_STAGE) $(TOP_RTL) tools/synth.tcl $(TOP_SDC_FILES)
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
	    flow/merida_pxb/bumps.tcl flow/common/scan_swap.tcl,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(TOP_BUILD)/floorplan/merida_pxb.odb $(TOP_BUILD)/floorplan/merida_pxb.def \
	    $(TOP_BUILD)/floorplan/merida_pxb.bumps.toml,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/floorplan NETLIST=$(TOP_BUILD)/synth/merida_pxb.v \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/merida_pxb/floorplan.tcl,$(TOP_BUILD)/floorplan/floorplan.log))

# the bump feed points for sign-off, written by the floorplan stage
bumps-top: floorplan-top
	cp $(TOP_BUILD)/floorplan/merida_pxb.bumps.toml signoff/merida_pxb.bumps.toml

# the sign-off's committed bump sources against the floorplan's own, which follow the outline
check-bumps-top: floorplan-top
	@cmp -s $(TOP_BUILD)/floorplan/merida_pxb.bumps.toml signoff/merida_pxb.bumps.toml || \
	  { echo "FAIL signoff/merida_pxb.bumps.toml differs from the floorplan's bump sources (make bumps-top)"; exit 1; }
	@echo "bump sources: signoff/merida_pxb.bumps.toml matches the floorplan"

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
	    flow/merida_pxb/place.tcl flow/merida_pxb/scan_stitch.tcl flow/merida_pxb/spine_straps.tcl,\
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

# spare cells for repairs in metal only, in the spine
spare-top: place-top
	$(call run_stage,$(TOP_BUILD)/spare,\
	  $(TOP_BUILD)/place/merida_pxb.odb $(TOP_SDC_FILES) $(TOP_FLOW) $(TOP_VIEWS) flow/common/spare_cells.tcl,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(TOP_BUILD)/spare/merida_pxb.odb $(TOP_BUILD)/spare/merida_pxb.def,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/spare START_DB=$(TOP_BUILD)/place/merida_pxb.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/common/spare_cells.tcl,$(TOP_BUILD)/spare/spare.log))

TOP_LATE_FLOW := $(TOP_FLOW) flow/merida_pxb/open_corners.tcl flow/merida_pxb/skew.tcl \
  flow/merida_pxb/clock_leaves.tcl flow/merida_pxb/spread_clock.tcl \
  $(PARTITION_FAST_LIB) $(CONSTRAINTS_HOOK)

cts-top: spare-top
	$(call run_stage,$(TOP_BUILD)/cts,\
	  $(TOP_BUILD)/spare/merida_pxb.odb $(TOP_SDC_FILES) $(TOP_LATE_FLOW) $(TOP_VIEWS) \
	    flow/merida_pxb/cts.tcl,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(TOP_BUILD)/cts/merida_pxb.odb $(TOP_BUILD)/cts/merida_pxb.def,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/cts START_DB=$(TOP_BUILD)/spare/merida_pxb.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/merida_pxb/cts.tcl,$(TOP_BUILD)/cts/cts.log))

# early partition views, from its clock tree stage
views-top:
	$(call run_stage,$(TOP_BUILD)/views,\
	  $(BUILD)/pxb_source/cts/pxb_source.odb constraints/pxb_source/views.sdc constraints/pxb_source/clock.sdc \
	    constraints/pxb_source/ports.sdc flow/merida_pxb/early_views.tcl,\
	  VT=$(SOURCE_VT),\
	  $(foreach corner,slow typical fast,$(TOP_BUILD)/views/pxb_source_$(corner).lib),\
	  for view in slow:SS typical:TT fast:FF; do \
	    corner=$${view%%:*}; libs="$(call cell_libs,$(SOURCE_VT),SS)"; \
	    [ $$corner = typical ] && libs="$(call cell_libs,$(SOURCE_VT),TT)"; \
	    [ $$corner = fast ] && libs="$(call cell_libs,$(SOURCE_VT),FF)"; \
	    STAGE_DIR=$(TOP_BUILD)/views PARTITION_DB=$(BUILD)/pxb_source/cts/pxb_source.odb VIEW_CORNER=$$corner \
	      VIEW_LIBS="$$libs" $(call layout,flow/merida_pxb/early_views.tcl,$(TOP_BUILD)/views/$$corner.log) || exit 1; \
	  done)

# Global route and repair on its wires; judged before the detailed route is started.
groute-top: cts-top
	$(call run_stage,$(TOP_BUILD)/groute,\
	  $(TOP_BUILD)/cts/merida_pxb.odb $(TOP_SDC_FILES) $(TOP_LATE_FLOW) $(TOP_VIEWS) \
	    flow/merida_pxb/groute.tcl,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(TOP_BUILD)/groute/merida_pxb.odb $(TOP_BUILD)/groute/merida_pxb.def $(TOP_BUILD)/groute/merida_pxb.guide,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/groute START_DB=$(TOP_BUILD)/cts/merida_pxb.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/merida_pxb/groute.tcl,$(TOP_BUILD)/groute/groute.log))

route-top: groute-top
	$(call run_stage,$(TOP_BUILD)/route,\
	  $(TOP_BUILD)/groute/merida_pxb.odb $(TOP_BUILD)/groute/merida_pxb.guide $(TOP_SDC_FILES) \
	    $(TOP_LATE_FLOW) $(TOP_VIEWS) flow/merida_pxb/route.tcl,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(TOP_BUILD)/route/merida_pxb.odb $(TOP_BUILD)/route/merida_pxb.def,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/route START_DB=$(TOP_BUILD)/groute/merida_pxb.odb \
	    GUIDES=$(TOP_BUILD)/groute/merida_pxb.guide DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/merida_pxb/route.tcl,$(TOP_BUILD)/route/route.log))

# scripted repair on the routed database, on extracted wires
eco-top: route-top
	$(call run_stage,$(TOP_BUILD)/eco,\
	  $(TOP_BUILD)/route/merida_pxb.odb $(TOP_SDC_FILES) $(TOP_LATE_FLOW) $(TOP_VIEWS) flow/merida_pxb/eco.tcl,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(TOP_BUILD)/eco/merida_pxb.odb $(TOP_BUILD)/eco/merida_pxb.def,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/eco START_DB=$(TOP_BUILD)/route/merida_pxb.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/merida_pxb/eco.tcl,$(TOP_BUILD)/eco/eco.log))

# delay cells at the geometry pins, chosen on the sign-off's timing engine
ports-top: eco-top
	$(call run_stage,$(TOP_BUILD)/ports,\
	  $(TOP_BUILD)/eco/merida_pxb.odb $(TOP_SDC_FILES) $(TOP_LATE_FLOW) $(TOP_VIEWS) \
	    flow/merida_pxb/ports.tcl flow/merida_pxb/port_slack.tcl,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(TOP_BUILD)/ports/merida_pxb.odb $(TOP_BUILD)/ports/merida_pxb.def,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/ports START_DB=$(TOP_BUILD)/eco/merida_pxb.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/merida_pxb/ports.tcl,$(TOP_BUILD)/ports/ports.log))

# final DEF, netlist and parasitics, timing by mode and corner, and the GDS with the partition's
# own GDS where the partition's flow has written it; the register files have no layout of their own
TOP_MODES := func shift bist
TOP_GDS_LEFS = $(TECH_LEF) $(call cell_lefs,$(TOP_VT)) $(PARTITION_LEF)
TOP_GDS_CELLS = $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PARTITION_GDS)

final-top: ports-top
	$(call run_stage,$(TOP_BUILD)/final,\
	  $(TOP_BUILD)/ports/merida_pxb.odb $(TOP_SDC_FILES) $(TOP_LATE_FLOW) $(TOP_VIEWS) \
	    flow/merida_pxb/final.tcl flow/merida_pxb/timing.tcl flow/merida_pxb/gds.py \
	    $(wildcard $(PARTITION_GDS)),\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(TOP_BUILD)/final/merida_pxb.def $(TOP_BUILD)/final/merida_pxb.v $(TOP_BUILD)/final/merida_pxb.spef \
	    $(TOP_BUILD)/final/merida_pxb.gds,\
	  $(top_env) STAGE_DIR=$(TOP_BUILD)/final START_DB=$(TOP_BUILD)/ports/merida_pxb.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/merida_pxb/final.tcl,$(TOP_BUILD)/final/final.log) && \
	  $(foreach mode,$(TOP_MODES),\
	    $(top_env) STAGE_DIR=$(TOP_BUILD)/final MODE=$(mode) CORNER=slow CORNER_LIBS="$(call cell_libs,$(TOP_VT),SS)" \
	      CORNER_PARTITION_LIB=$(PARTITION_LIB) NETLIST=$(TOP_BUILD)/final/merida_pxb.v SPEF=$(TOP_BUILD)/final/merida_pxb.spef \
	      $(STA) -no_init -exit flow/merida_pxb/timing.tcl > $(TOP_BUILD)/final/timing_$(mode)_slow.log 2>&1 && \
	    $(top_env) STAGE_DIR=$(TOP_BUILD)/final MODE=$(mode) CORNER=fast CORNER_LIBS="$(call cell_libs,$(TOP_VT),FF)" \
	      CORNER_PARTITION_LIB=$(PARTITION_FAST_LIB) NETLIST=$(TOP_BUILD)/final/merida_pxb.v SPEF=$(TOP_BUILD)/final/merida_pxb.spef \
	      $(STA) -no_init -exit flow/merida_pxb/timing.tcl > $(TOP_BUILD)/final/timing_$(mode)_fast.log 2>&1 && ) \
	  cat $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/final/timing/$(mode).slow.summary $(TOP_BUILD)/final/timing/$(mode).fast.summary) && \
	  KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TOP_GDS_LEFS)" GDS_CELLS="$(TOP_GDS_CELLS)" \
	    GDS_DEF=$(TOP_BUILD)/final/merida_pxb.def GDS_OUT=$(TOP_BUILD)/final/merida_pxb.gds \
	    GDS_ALLOW_EMPTY="fakeregfile $(if $(wildcard $(PARTITION_GDS)),,pxb_source)" \
	    python3 flow/merida_pxb/gds.py > $(TOP_BUILD)/final/gds.log 2>&1)

# the routed top
picture-final-top: final-top
	$(call run_stage,$(TOP_BUILD)/picture_final,\
	  $(TOP_BUILD)/final/merida_pxb.def flow/common/picture.tcl flow/merida_pxb/settings.tcl,\
	  VT=$(TOP_VT),\
	  doc/images/merida_pxb.png,\
	  $(top_env) PICTURE_DEF=$(TOP_BUILD)/final/merida_pxb.def PICTURE=doc/images/merida_pxb.png \
	    $(call draw,flow/common/picture.tcl,$(TOP_BUILD)/picture_final/picture.log))
