# hand-off views of both levels from the final databases that make signoff checked, one folder a
# level under build/handoff, checked once gathered

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow typical fast
SIGNOFF_REPORTS ?= $(BUILD)/signoff

.PHONY: handoff handoff-source handoff-top abstract-top

# $(call handoff_files,LEVEL): what a level's folder delivers
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) \
  signoff.json SHA256SUMS)

# $(call gather,LEVEL,FINAL_DIR,VIEWS_DIR,ENV)
# The extraction has one RC corner, so its one SPEF serves every corner. The sign-off's report goes
# with the views, since it records the digests of the layout and views that it checked.
define gather
cp $(2)/$(1).gds $(2)/$(1).v $(2)/$(1).spef $(3)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/ && \
cp $(SIGNOFF_REPORTS)/$(1)/report.json $(HANDOFF)/$(1)/signoff.json && \
$(foreach mode,$(HANDOFF_MODES),\
  $(4) START_DB=$(2)/$(1).odb SPEF=$(2)/$(1).spef MODE=$(mode) MODE_SDC=constraints/$(1)/$(mode).sdc \
    HANDOFF_DIR=$(HANDOFF)/$(1) $(call layout,flow/common/handoff_sdc.tcl,$(HANDOFF)/$(1)/sdc_$(mode).log) && ) \
( cd $(HANDOFF)/$(1) && sha256sum $(notdir $(filter-out %/SHA256SUMS,$(call handoff_files,$(1)))) > SHA256SUMS )
endef

handoff: handoff-source handoff-top
	$(call run_stage,$(HANDOFF_CHECK_BUILD),\
	  $(call handoff_files,pxb_source) $(call handoff_files,merida_pxb) $(HANDOFF_CHECK_FILES),\
	  CORNERS=$(HANDOFF_TIMING_CORNERS) LIMIT=$(HANDOFF_TIMING_LIMIT_PS) DERATES=$(HANDOFF_VIEW_DERATES),\
	  $(HANDOFF_CHECK_BUILD)/passed,\
	  $(MAKE) --no-print-directory -k check-handoff HANDOFF_CHECK_DIR=$(HANDOFF))

handoff-source: abstract-source
	$(call run_stage,$(HANDOFF)/pxb_source,\
	  $(SOURCE_FINAL)/pxb_source.odb $(SOURCE_FINAL)/pxb_source.spef $(SOURCE_FINAL)/pxb_source.v \
	    $(SOURCE_FINAL)/pxb_source.gds $(SOURCE_VIEWS)/pxb_source.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(SOURCE_VIEWS)/pxb_source_$(corner).lib) \
	    $(SIGNOFF_REPORTS)/pxb_source/report.json $(SOURCE_SDC_FILES) flow/pxb_source/settings.tcl \
	    flow/common/handoff_sdc.tcl,\
	  VT=$(SOURCE_VT),\
	  $(call handoff_files,pxb_source),\
	  $(call gather,pxb_source,$(SOURCE_FINAL),$(SOURCE_VIEWS),$(source_env)))

# The top's own views, one corner a session, on the partition's view of the same corner.
TOP_ABSTRACT = $(TOP_BUILD)/abstract
top_view_env = $(top_env) STAGE_DIR=$(TOP_ABSTRACT) START_DB=$(TOP_BUILD)/final/merida_pxb.odb \
  SPEF=$(TOP_BUILD)/final/merida_pxb.spef VIEW_SDC=constraints/merida_pxb/views.sdc

abstract-top: final-top
	$(call run_stage,$(TOP_ABSTRACT),\
	  $(TOP_BUILD)/final/merida_pxb.odb $(TOP_BUILD)/final/merida_pxb.spef $(TOP_SDC_FILES) \
	    $(wildcard $(PARTITION_VIEWS)/*.lib) flow/merida_pxb/settings.tcl flow/common/abstract.tcl $(LAYOUT_HOOKS),\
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
	    $(TOP_BUILD)/final/merida_pxb.gds $(TOP_ABSTRACT)/merida_pxb.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(TOP_ABSTRACT)/merida_pxb_$(corner).lib) \
	    $(SIGNOFF_REPORTS)/merida_pxb/report.json $(TOP_SDC_FILES) flow/merida_pxb/settings.tcl \
	    flow/common/handoff_sdc.tcl,\
	  VT=$(TOP_VT),\
	  $(call handoff_files,merida_pxb),\
	  $(call gather,merida_pxb,$(TOP_BUILD)/final,$(TOP_ABSTRACT),$(top_env)))
