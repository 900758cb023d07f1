# hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, parasitics and one
# flat SDC for each mode, gathered under build/handoff

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift bist

.PHONY: handoff handoff-source handoff-top abstract-top

handoff: handoff-source handoff-top

handoff-source: abstract-source
	$(call run_stage,$(HANDOFF)/pxb_source,\
	  $(SOURCE_FINAL)/pxb_source.odb $(SOURCE_FINAL)/pxb_source.spef $(SOURCE_FINAL)/pxb_source.v \
	    $(SOURCE_FINAL)/pxb_source.gds $(SOURCE_VIEWS)/pxb_source.lef $(wildcard $(SOURCE_VIEWS)/*.lib) \
	    $(SOURCE_SDC_FILES) flow/common/handoff_sdc.tcl,\
	  VT=$(SOURCE_VT),\
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/pxb_source/pxb_source_$(mode).sdc),\
	  cp $(SOURCE_FINAL)/pxb_source.gds $(SOURCE_FINAL)/pxb_source.v $(SOURCE_FINAL)/pxb_source.spef \
	    $(SOURCE_VIEWS)/pxb_source.lef $(SOURCE_VIEWS)/pxb_source_*.lib $(HANDOFF)/pxb_source/ && \
	  $(foreach mode,$(HANDOFF_MODES),\
	    $(source_env) START_DB=$(SOURCE_FINAL)/pxb_source.odb SPEF=$(SOURCE_FINAL)/pxb_source.spef MODE=$(mode) \
	      MODE_SDC=constraints/pxb_source/$(mode).sdc HANDOFF_DIR=$(HANDOFF)/pxb_source \
	      $(call layout,flow/common/handoff_sdc.tcl,$(HANDOFF)/pxb_source/sdc_$(mode).log) && ) true)

# The top's own views, one corner a session, on the partition's view of the same corner.
TOP_ABSTRACT = $(TOP_BUILD)/abstract
top_view_env = $(top_env) STAGE_DIR=$(TOP_ABSTRACT) START_DB=$(TOP_BUILD)/final/merida_pxb.odb \
  SPEF=$(TOP_BUILD)/final/merida_pxb.spef VIEW_SDC=constraints/merida_pxb/views.sdc

abstract-top: final-top
	$(call run_stage,$(TOP_ABSTRACT),\
	  $(TOP_BUILD)/final/merida_pxb.odb $(TOP_BUILD)/final/merida_pxb.spef $(TOP_SDC_FILES) \
	    $(wildcard $(PARTITION_VIEWS)/*.lib) flow/merida_pxb/settings.tcl flow/common/abstract.tcl,\
	  VT=$(TOP_VT),\
	  $(TOP_ABSTRACT)/merida_pxb.lef $(TOP_ABSTRACT)/merida_pxb_slow.lib \
	    $(TOP_ABSTRACT)/merida_pxb_typical.lib $(TOP_ABSTRACT)/merida_pxb_fast.lib,\
	  $(foreach corner,slow typical fast,\
	    $(top_view_env) VIEW_CORNER=$(corner) PARTITION_LIB=$(PARTITION_VIEWS)/pxb_source_$(corner).lib \
	      VIEW_LIBS="$(call cell_libs,$(TOP_VT),$(if $(filter slow,$(corner)),SS,$(if $(filter fast,$(corner)),FF,TT)))" \
	      $(call layout,flow/common/abstract.tcl,$(TOP_ABSTRACT)/$(corner).log) && ) true)

handoff-top: abstract-top
	$(call run_stage,$(HANDOFF)/merida_pxb,\
	  $(TOP_BUILD)/final/merida_pxb.odb $(TOP_BUILD)/final/merida_pxb.spef $(TOP_BUILD)/final/merida_pxb.v \
	    $(TOP_BUILD)/final/merida_pxb.gds $(TOP_ABSTRACT)/merida_pxb.lef $(wildcard $(TOP_ABSTRACT)/*.lib) \
	    $(TOP_SDC_FILES) flow/common/handoff_sdc.tcl,\
	  VT=$(TOP_VT),\
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/merida_pxb/merida_pxb_$(mode).sdc),\
	  cp $(TOP_BUILD)/final/merida_pxb.gds $(TOP_BUILD)/final/merida_pxb.v $(TOP_BUILD)/final/merida_pxb.spef \
	    $(TOP_ABSTRACT)/merida_pxb.lef $(TOP_ABSTRACT)/merida_pxb_*.lib $(HANDOFF)/merida_pxb/ && \
	  $(foreach mode,$(HANDOFF_MODES),\
	    $(top_env) START_DB=$(TOP_BUILD)/final/merida_pxb.odb SPEF=$(TOP_BUILD)/final/merida_pxb.spef MODE=$(mode) \
	      MODE_SDC=constraints/merida_pxb/$(mode).sdc HANDOFF_DIR=$(HANDOFF)/merida_pxb \
	      $(call layout,flow/common/handoff_sdc.tcl,$(HANDOFF)/merida_pxb/sdc_$(mode).log) && ) true)
