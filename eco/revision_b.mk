# Release 1.2's change, outside the build since release 1.3, which lays out revision B from its RTL.
# It runs, included by the Makefile, at commit "README: the commit of the release 1.2 CI run".
# Revision B: a metal-only change on the spare cells of both levels' released layouts. The RTL and
# testbench patches are applied to copies under the build folder, and the revision is synthesized
# afresh from them for the proofs; rtl/, tb/, constraints/ and flow/ stay those of revision A.

REVB          := $(BUILD)/revision_b
REVB_TREE     := $(REVB)/tree
REVB_PATCHES  := eco/revision_b_rtl.patch eco/revision_b_tb.patch
REVB_SOURCE   := $(REVB)/pxb_source
REVB_TOP      := $(REVB)/merida_pxb
REVB_SOURCE_RTL := $(patsubst rtl/%,$(REVB_TREE)/rtl/%,$(SOURCE_RTL))
REVB_TOP_RTL  := $(patsubst rtl/%,$(REVB_TREE)/rtl/%,$(TOP_RTL))

.PHONY: revb-tree revb-synth-source revb-eco-source revb-final-source revb-abstract-source \
  revb-synth-top revb-eco-top revb-final-top revb-picture-source revb-picture-top check-eco-base \
  signoff-source-eco signoff-top-eco signoff-eco checks-eco
revb-synth-source revb-eco-source revb-final-source revb-abstract-source revb-picture-source: THREADS = $(SOURCE_THREADS)
revb-synth-top revb-eco-top revb-final-top revb-picture-top: THREADS = $(TOP_THREADS)

revb-tree:
	$(call run_stage,$(REVB_TREE),\
	  $(sort $(wildcard rtl/*.sv tb/*)) $(REVB_PATCHES),\
	  ,\
	  $(REVB_TREE)/rtl/pxb_ingress.sv $(REVB_TREE)/tb/merida_pxb_tb.sv,\
	  rm -rf $(REVB_TREE)/rtl $(REVB_TREE)/tb && cp -r rtl tb $(REVB_TREE)/ && \
	    patch -s -p1 -d $(REVB_TREE) < eco/revision_b_rtl.patch && \
	    patch -s -p1 -d $(REVB_TREE) < eco/revision_b_tb.patch)

# the partition

revb-synth-source: revb-tree views-source
	$(call run_stage,$(REVB_SOURCE)/synth,\
	  $(REVB_SOURCE_RTL) tools/synth.tcl $(SOURCE_SDC_FILES),\
	  VT=$(SOURCE_VT) EFFORT=$(SOURCE_EFFORT) DONT_USE=$(SYNTH_DONT_USE),\
	  $(REVB_SOURCE)/synth/pxb_source.v,\
	  $(source_env) SYNTH_DIR=$(REVB_SOURCE)/synth RTL_FILES="$(REVB_SOURCE_RTL)" \
	    RTL_PARAMETERS="" SYNTH_SDC=$(SOURCE_SDC) \
	    SYNTH_EFFORT=$(SOURCE_EFFORT) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    $(call synthesize,$(REVB_SOURCE)/synth/synth.log))

# the change itself, on the released partition's final database
revb-eco-source: final-source
	$(call run_stage,$(REVB_SOURCE)/eco,\
	  $(SOURCE_FINAL)/pxb_source.odb $(SOURCE_SDC_FILES) $(SOURCE_FLOW) eco/spares.tcl eco/pxb_source.tcl,\
	  VT=$(SOURCE_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(REVB_SOURCE)/eco/pxb_source.odb $(REVB_SOURCE)/eco/pxb_source.def $(REVB_SOURCE)/eco/rerouted.txt,\
	  $(source_env) STAGE_DIR=$(REVB_SOURCE)/eco START_DB=$(SOURCE_FINAL)/pxb_source.odb \
	    CORNERS="slow fast" CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,eco/pxb_source.tcl,$(REVB_SOURCE)/eco/eco.log))

REVB_SOURCE_FINAL := $(REVB_SOURCE)/final
revb_final_env = $(source_env) STAGE_DIR=$(REVB_SOURCE_FINAL) START_DB=$(REVB_SOURCE_FINAL)/pxb_source.odb \
  SPEF=$(REVB_SOURCE_FINAL)/pxb_source.spef CORNERS="slow fast" CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

revb-final-source: revb-eco-source
	$(call run_stage,$(REVB_SOURCE_FINAL),\
	  $(REVB_SOURCE)/eco/pxb_source.odb $(SOURCE_SDC_FILES) $(SOURCE_FLOW) $(SOURCE_MACRO_LEFS) \
	    flow/common/final.tcl flow/common/report.tcl flow/common/gds.py flow/common/common.mk,\
	  VT=$(SOURCE_VT) MODES=$(SOURCE_MODES),\
	  $(REVB_SOURCE_FINAL)/pxb_source.odb $(REVB_SOURCE_FINAL)/pxb_source.def $(REVB_SOURCE_FINAL)/pxb_source.v \
	    $(REVB_SOURCE_FINAL)/pxb_source.spef $(REVB_SOURCE_FINAL)/pxb_source.gds,\
	  $(source_env) STAGE_DIR=$(REVB_SOURCE_FINAL) START_DB=$(REVB_SOURCE)/eco/pxb_source.odb \
	    CORNERS="slow fast" CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/common/final.tcl,$(REVB_SOURCE_FINAL)/final.log) && \
	  $(foreach mode,$(SOURCE_MODES),\
	    $(revb_final_env) MODE=$(mode) LAYOUT_SDC=constraints/pxb_source/$(mode).sdc \
	      $(call layout,flow/common/report.tcl,$(REVB_SOURCE_FINAL)/report_$(mode).log) && ) \
	  $(call stream,$(REVB_SOURCE_FINAL)/pxb_source.def,$(TECH_LEF) $(call cell_lefs,$(SOURCE_VT)) $(SOURCE_MACRO_LEFS),\
	    $(SOURCE_GDS_CELLS),fakeregfile_.*,$(REVB_SOURCE_FINAL)/pxb_source.gds,$(REVB_SOURCE_FINAL)/gds.log))

# views for the top, each corner in a session of its own
REVB_SOURCE_VIEWS := $(REVB_SOURCE)/abstract
revb_view_env = $(source_env) STAGE_DIR=$(REVB_SOURCE_VIEWS) START_DB=$(REVB_SOURCE_FINAL)/pxb_source.odb \
  SPEF=$(REVB_SOURCE_FINAL)/pxb_source.spef VIEW_SDC=constraints/pxb_source/views.sdc

revb-abstract-source: revb-final-source
	$(call run_stage,$(REVB_SOURCE_VIEWS),\
	  $(REVB_SOURCE_FINAL)/pxb_source.odb $(REVB_SOURCE_FINAL)/pxb_source.spef $(SOURCE_SDC_FILES) \
	    flow/pxb_source/settings.tcl flow/common/abstract.tcl flow/common/supply_pieces.tcl \
	    flow/common/supply_straps.tcl $(LAYOUT_HOOKS),\
	  VT=$(SOURCE_VT),\
	  $(REVB_SOURCE_VIEWS)/pxb_source.lef $(REVB_SOURCE_VIEWS)/pxb_source_slow.lib \
	    $(REVB_SOURCE_VIEWS)/pxb_source_typical.lib $(REVB_SOURCE_VIEWS)/pxb_source_fast.lib,\
	  $(revb_view_env) VIEW_CORNER=slow VIEW_LIBS="$(call cell_libs,$(SOURCE_VT),SS)" \
	    $(call layout,flow/common/abstract.tcl,$(REVB_SOURCE_VIEWS)/slow.log) && \
	  $(revb_view_env) VIEW_CORNER=typical VIEW_LIBS="$(call cell_libs,$(SOURCE_VT),TT)" \
	    $(call layout,flow/common/abstract.tcl,$(REVB_SOURCE_VIEWS)/typical.log) && \
	  $(revb_view_env) VIEW_CORNER=fast VIEW_LIBS="$(call cell_libs,$(SOURCE_VT),FF)" \
	    $(call layout,flow/common/abstract.tcl,$(REVB_SOURCE_VIEWS)/fast.log))

# the top, on the partition's revision B views

REVB_PARTITION_LEF := $(REVB_SOURCE_VIEWS)/pxb_source.lef
REVB_PARTITION_LIB := $(REVB_SOURCE_VIEWS)/pxb_source_slow.lib
REVB_PARTITION_FAST_LIB := $(REVB_SOURCE_VIEWS)/pxb_source_fast.lib
REVB_PARTITION_GDS := $(REVB_SOURCE_FINAL)/pxb_source.gds
revb_top_env = $(top_env) PARTITION_LEF=$(REVB_PARTITION_LEF) PARTITION_LIB=$(REVB_PARTITION_LIB) \
  PARTITION_FAST_LIB=$(REVB_PARTITION_FAST_LIB)

revb-synth-top: revb-tree revb-abstract-source
	$(call run_stage,$(REVB_TOP)/synth,\
	  $(REVB_TOP_RTL) tools/synth.tcl $(TOP_SDC_FILES) $(REVB_PARTITION_LEF) $(REVB_PARTITION_LIB),\
	  VT=$(TOP_VT) EFFORT=$(TOP_EFFORT) DONT_USE=$(SYNTH_DONT_USE),\
	  $(REVB_TOP)/synth/merida_pxb.v,\
	  $(revb_top_env) SYNTH_DIR=$(REVB_TOP)/synth RTL_FILES="$(REVB_TOP_RTL)" RTL_PARAMETERS="" \
	    SYNTH_SDC=$(TOP_SDC) SYNTH_EFFORT=$(TOP_EFFORT) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    MACRO_LIBS="$(MACRO_LIBS) $(REVB_PARTITION_LIB)" MACRO_LEFS="$(MACRO_LEFS) $(REVB_PARTITION_LEF)" \
	    $(call synthesize,$(REVB_TOP)/synth/synth.log))

revb-eco-top: final-top revb-abstract-source
	$(call run_stage,$(REVB_TOP)/eco,\
	  $(TOP_BUILD)/final/merida_pxb.odb $(TOP_SDC_FILES) $(TOP_LATE_FLOW) $(REVB_PARTITION_LEF) \
	    $(REVB_PARTITION_LIB) $(REVB_PARTITION_FAST_LIB) eco/spares.tcl eco/merida_pxb.tcl,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(REVB_TOP)/eco/merida_pxb.odb $(REVB_TOP)/eco/merida_pxb.def $(REVB_TOP)/eco/rerouted.txt,\
	  $(revb_top_env) STAGE_DIR=$(REVB_TOP)/eco START_DB=$(TOP_BUILD)/final/merida_pxb.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,eco/merida_pxb.tcl,$(REVB_TOP)/eco/eco.log))

REVB_TOP_GDS_LEFS = $(TECH_LEF) $(call cell_lefs,$(TOP_VT)) $(REVB_PARTITION_LEF)
REVB_TOP_GDS_CELLS = $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(REVB_PARTITION_GDS)

revb-final-top: revb-eco-top
	$(call run_stage,$(REVB_TOP)/final,\
	  $(REVB_TOP)/eco/merida_pxb.odb $(TOP_SDC_FILES) $(TOP_LATE_FLOW) $(REVB_PARTITION_LEF) \
	    $(REVB_PARTITION_LIB) $(REVB_PARTITION_FAST_LIB) $(REVB_PARTITION_GDS) \
	    flow/merida_pxb/final.tcl flow/merida_pxb/timing.tcl flow/merida_pxb/gds.py,\
	  VT=$(TOP_VT) DONT_USE=$(LAYOUT_DONT_USE),\
	  $(REVB_TOP)/final/merida_pxb.def $(REVB_TOP)/final/merida_pxb.v $(REVB_TOP)/final/merida_pxb.spef \
	    $(REVB_TOP)/final/merida_pxb.gds,\
	  $(revb_top_env) STAGE_DIR=$(REVB_TOP)/final START_DB=$(REVB_TOP)/eco/merida_pxb.odb \
	    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(call layout,flow/merida_pxb/final.tcl,$(REVB_TOP)/final/final.log) && \
	  $(foreach mode,$(TOP_MODES),\
	    $(revb_top_env) STAGE_DIR=$(REVB_TOP)/final MODE=$(mode) CORNER=slow CORNER_LIBS="$(call cell_libs,$(TOP_VT),SS)" \
	      CORNER_PARTITION_LIB=$(REVB_PARTITION_LIB) NETLIST=$(REVB_TOP)/final/merida_pxb.v SPEF=$(REVB_TOP)/final/merida_pxb.spef \
	      $(STA) -no_init -exit flow/merida_pxb/timing.tcl > $(REVB_TOP)/final/timing_$(mode)_slow.log 2>&1 && \
	    $(revb_top_env) STAGE_DIR=$(REVB_TOP)/final MODE=$(mode) CORNER=fast CORNER_LIBS="$(call cell_libs,$(TOP_VT),FF)" \
	      CORNER_PARTITION_LIB=$(REVB_PARTITION_FAST_LIB) NETLIST=$(REVB_TOP)/final/merida_pxb.v SPEF=$(REVB_TOP)/final/merida_pxb.spef \
	      $(STA) -no_init -exit flow/merida_pxb/timing.tcl > $(REVB_TOP)/final/timing_$(mode)_fast.log 2>&1 && ) \
	  cat $(foreach mode,$(TOP_MODES),$(REVB_TOP)/final/timing/$(mode).slow.summary $(REVB_TOP)/final/timing/$(mode).fast.summary) && \
	  KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(REVB_TOP_GDS_LEFS)" GDS_CELLS="$(REVB_TOP_GDS_CELLS)" \
	    GDS_DEF=$(REVB_TOP)/final/merida_pxb.def GDS_OUT=$(REVB_TOP)/final/merida_pxb.gds \
	    GDS_ALLOW_EMPTY="fakeregfile" python3 flow/merida_pxb/gds.py > $(REVB_TOP)/final/gds.log 2>&1)

# The change starts from the released layouts: the rebuilt base must be release 1.1's byte for byte.
check-eco-base: final-source final-top
	@sha256sum -c eco/release_1.1.sha256

# sign-off of revision B, and of revision A again on the same base
signoff-source-eco: revb-abstract-source revb-synth-source revb-tree
	$(SIGNOFF) run signoff/pxb_source_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top-eco: revb-final-top revb-synth-top signoff-source-eco check-bumps-top
	$(SIGNOFF) run signoff/merida_pxb_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-eco: check-eco-base signoff-top-eco

# the own checks on revision B's layouts and runs, in a checks folder of their own
REVB_CHECKS = CHECKS_BUILD=$(BUILD)/checks-revision-b \
  CHECK_SOURCE_DEF=$(REVB_SOURCE_FINAL)/pxb_source.def CHECK_TOP_DEF=$(REVB_TOP)/final/merida_pxb.def \
  CHECK_PARTITION_LEF=$(REVB_PARTITION_LEF) TOP_FLOORPLAN_DEF=$(REVB_TOP)/final/merida_pxb.def \
  FLAT_SOURCE_SPEF=$(REVB_SOURCE_FINAL)/pxb_source.spef FLAT_TOP_SPEF=$(REVB_TOP)/final/merida_pxb.spef \
  XPROP_RTL="$(patsubst rtl/%,$(REVB_TREE)/rtl/%,$(sort $(wildcard rtl/*.sv)))" \
  IR_SOURCE_RUN=pxb_source_eco IR_TOP_RUN=merida_pxb_eco DROP_DB=$(REVB_TOP)/final/merida_pxb.odb \
  BIST_BUILD=$(BUILD)/checks-revision-b/bist_netlist TOP_RTL="$(REVB_TOP_RTL)" \
  BIST_BENCH="$(REVB_TREE)/tb/pxb_ref_pkg.sv $(REVB_TREE)/tb/merida_pxb_tb.sv checks/bist_netlist_tb.sv"

checks-eco:
	$(MAKE) $(OWN_CHECKS) $(REVB_CHECKS)

# the changed area of each level, the rerouted nets bright over the cells' outlines, read by KLayout
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

revb-picture-source: revb-final-source
	$(call run_stage,$(REVB_SOURCE)/picture,\
	  $(REVB_SOURCE_FINAL)/pxb_source.def $(REVB_SOURCE)/eco/rerouted.txt eco/picture.py,\
	  VT=$(SOURCE_VT),\
	  doc/images/pxb_source_revision_b.png,\
	  $(PICTURE_PYTHON) eco/picture.py $(REVB_SOURCE_FINAL)/pxb_source.def $(REVB_SOURCE)/eco/rerouted.txt \
	    doc/images/pxb_source_revision_b.png $(TECH_LEF) $(call cell_lefs,$(SOURCE_VT)) $(SOURCE_MACRO_LEFS) \
	    > $(REVB_SOURCE)/picture/picture.log 2>&1)

revb-picture-top: revb-final-top
	$(call run_stage,$(REVB_TOP)/picture,\
	  $(REVB_TOP)/final/merida_pxb.def $(REVB_TOP)/eco/rerouted.txt eco/picture.py,\
	  VT=$(TOP_VT),\
	  doc/images/merida_pxb_revision_b.png,\
	  $(PICTURE_PYTHON) eco/picture.py $(REVB_TOP)/final/merida_pxb.def $(REVB_TOP)/eco/rerouted.txt \
	    doc/images/merida_pxb_revision_b.png $(TECH_LEF) $(call cell_lefs,$(TOP_VT)) $(MACRO_LEFS) $(REVB_PARTITION_LEF) \
	    > $(REVB_TOP)/picture/picture.log 2>&1)

# Revision B's bench beside revision A's in CI; its mutants and coverage run in its whole sign-off.
.PHONY: bench-source-eco bench-top-eco
bench-source-eco: revb-tree
	$(SIGNOFF) run signoff/pxb_source_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/pxb_source_eco

bench-top-eco: revb-tree
	$(SIGNOFF) run signoff/merida_pxb_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/merida_pxb_eco

# hand-off views of revision B beside revision A's, one folder a level under build/handoff/revision_b,
# with the sign-off report of the level's revision B run
REVB_HANDOFF := $(HANDOFF)/revision_b
revb_handoff_files = $(addprefix $(REVB_HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) \
  signoff.json SHA256SUMS)

# $(call revb_gather,LEVEL,FINAL_DIR,VIEWS_DIR,ENV)
define revb_gather
mkdir -p $(REVB_HANDOFF)/$(1) && \
cp $(2)/$(1).gds $(2)/$(1).v $(2)/$(1).spef $(3)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib) $(REVB_HANDOFF)/$(1)/ && \
cp $(SIGNOFF_REPORTS)/$(1)_eco/report.json $(REVB_HANDOFF)/$(1)/signoff.json && \
$(foreach mode,$(HANDOFF_MODES),\
  $(4) START_DB=$(2)/$(1).odb SPEF=$(2)/$(1).spef MODE=$(mode) MODE_SDC=constraints/$(1)/$(mode).sdc \
    HANDOFF_DIR=$(REVB_HANDOFF)/$(1) $(call layout,flow/common/handoff_sdc.tcl,$(REVB_HANDOFF)/$(1)/sdc_$(mode).log) && ) \
( cd $(REVB_HANDOFF)/$(1) && sha256sum $(notdir $(filter-out %/SHA256SUMS,$(call revb_handoff_files,$(1)))) > SHA256SUMS )
endef

.PHONY: handoff-eco handoff-source-eco handoff-top-eco revb-abstract-top check-handoff-eco-pins check-handoff-eco-pins-bad
handoff-source-eco: revb-abstract-source
	$(call run_stage,$(REVB_HANDOFF)/pxb_source,\
	  $(REVB_SOURCE_FINAL)/pxb_source.odb $(REVB_SOURCE_FINAL)/pxb_source.spef $(REVB_SOURCE_FINAL)/pxb_source.v \
	    $(REVB_SOURCE_FINAL)/pxb_source.gds $(REVB_SOURCE_VIEWS)/pxb_source.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(REVB_SOURCE_VIEWS)/pxb_source_$(corner).lib) \
	    $(SIGNOFF_REPORTS)/pxb_source_eco/report.json $(SOURCE_SDC_FILES) flow/pxb_source/settings.tcl \
	    flow/common/handoff_sdc.tcl,\
	  VT=$(SOURCE_VT),\
	  $(call revb_handoff_files,pxb_source),\
	  $(call revb_gather,pxb_source,$(REVB_SOURCE_FINAL),$(REVB_SOURCE_VIEWS),$(source_env)))

REVB_TOP_ABSTRACT = $(REVB_TOP)/abstract
revb_top_view_env = $(revb_top_env) STAGE_DIR=$(REVB_TOP_ABSTRACT) START_DB=$(REVB_TOP)/final/merida_pxb.odb \
  SPEF=$(REVB_TOP)/final/merida_pxb.spef VIEW_SDC=constraints/merida_pxb/views.sdc

revb-abstract-top: revb-final-top
	$(call run_stage,$(REVB_TOP_ABSTRACT),\
	  $(REVB_TOP)/final/merida_pxb.odb $(REVB_TOP)/final/merida_pxb.spef $(TOP_SDC_FILES) \
	    $(wildcard $(REVB_SOURCE_VIEWS)/*.lib) flow/merida_pxb/settings.tcl flow/common/abstract.tcl $(LAYOUT_HOOKS),\
	  VT=$(TOP_VT),\
	  $(REVB_TOP_ABSTRACT)/merida_pxb.lef $(REVB_TOP_ABSTRACT)/merida_pxb_slow.lib \
	    $(REVB_TOP_ABSTRACT)/merida_pxb_typical.lib $(REVB_TOP_ABSTRACT)/merida_pxb_fast.lib,\
	  $(foreach corner,slow typical fast,\
	    $(revb_top_view_env) VIEW_CORNER=$(corner) PARTITION_LIB=$(REVB_SOURCE_VIEWS)/pxb_source_$(corner).lib \
	      VIEW_LIBS="$(call cell_libs,$(TOP_VT),$(if $(filter slow,$(corner)),SS,$(if $(filter fast,$(corner)),FF,TT)))" \
	      $(call layout,flow/common/abstract.tcl,$(REVB_TOP_ABSTRACT)/$(corner).log) && ) true)

handoff-top-eco: revb-abstract-top
	$(call run_stage,$(REVB_HANDOFF)/merida_pxb,\
	  $(REVB_TOP)/final/merida_pxb.odb $(REVB_TOP)/final/merida_pxb.spef $(REVB_TOP)/final/merida_pxb.v \
	    $(REVB_TOP)/final/merida_pxb.gds $(REVB_TOP_ABSTRACT)/merida_pxb.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(REVB_TOP_ABSTRACT)/merida_pxb_$(corner).lib) \
	    $(SIGNOFF_REPORTS)/merida_pxb_eco/report.json $(TOP_SDC_FILES) flow/merida_pxb/settings.tcl \
	    flow/common/handoff_sdc.tcl,\
	  VT=$(TOP_VT),\
	  $(call revb_handoff_files,merida_pxb),\
	  $(call revb_gather,merida_pxb,$(REVB_TOP)/final,$(REVB_TOP_ABSTRACT),$(revb_top_env)))

# The partition's pins in revision B's LEF equal revision A's (its abstract, which make handoff
# copies), so the chip's floorplan stands.
REVB_PINS_LEF ?= $(REVB_HANDOFF)/pxb_source/pxb_source.lef
check-handoff-eco-pins:
	@python3 checks/lef_pins.py $(SOURCE_VIEWS)/pxb_source.lef $(REVB_PINS_LEF)

# the same check on a copy with one pin moved, which must fail
check-handoff-eco-pins-bad:
	@mkdir -p $(CHECKS_BUILD)/handoff-revision-b
	@python3 checks/lef_pins.py --bad $(REVB_PINS_LEF) $(CHECKS_BUILD)/handoff-revision-b/moved_pin.lef
	@$(MAKE) --no-print-directory check-handoff-eco-pins REVB_PINS_LEF=$(CHECKS_BUILD)/handoff-revision-b/moved_pin.lef \
	  && { echo "check-handoff-eco-pins passed a bad input"; exit 1; } || echo "check-handoff-eco-pins failed, as it must"

# the hand-off checks on revision B's folder, and its pins against revision A's
handoff-eco: handoff-source-eco handoff-top-eco
	$(MAKE) --no-print-directory -k check-handoff HANDOFF_CHECK_DIR=$(REVB_HANDOFF) \
	  HANDOFF_CHECK_BUILD=$(CHECKS_BUILD)/handoff-revision-b
	$(MAKE) --no-print-directory check-handoff-eco-pins

# the hand-off checks' bad inputs on revision B's folder, and the pin check's
.PHONY: handoff-eco-bad
handoff-eco-bad:
	$(MAKE) --no-print-directory check-handoff-bad HANDOFF_CHECK_DIR=$(REVB_HANDOFF) \
	  HANDOFF_CHECK_BUILD=$(CHECKS_BUILD)/handoff-revision-b
	$(MAKE) --no-print-directory check-handoff-eco-pins-bad
