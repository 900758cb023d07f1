# checks of a hand-off folder, one subfolder a level, as make handoff gathers it

HANDOFF_CHECK_DIR   ?= $(BUILD)/handoff
HANDOFF_CHECK_BUILD := $(CHECKS_BUILD)/handoff
HANDOFF_CHECKS := check-handoff-run check-handoff-link check-handoff-pieces check-handoff-liberty \
  check-handoff-gds check-handoff-sdc
HANDOFF_CHECK_FILES := checks/handoff.mk checks/handoff_run.py checks/handoff_link.tcl checks/handoff_pieces.tcl \
  checks/handoff_timing.tcl checks/handoff_liberty.py checks/handoff_gds.py checks/handoff_sdc_read.tcl \
  checks/handoff_bad.py
.PHONY: check-handoff check-handoff-bad $(HANDOFF_CHECKS)

# the files checked, each of which a bad input can replace
handoff_source          = $(HANDOFF_CHECK_DIR)/pxb_source
handoff_top             = $(HANDOFF_CHECK_DIR)/merida_pxb
HANDOFF_PARTITION_LEF  ?= $(handoff_source)/pxb_source.lef
HANDOFF_PARTITION_GDS  ?= $(handoff_source)/pxb_source.gds
HANDOFF_TOP_GDS        ?= $(handoff_top)/merida_pxb.gds
HANDOFF_SDC_FILES      ?= $(foreach level,pxb_source merida_pxb,\
  $(foreach mode,func shift bist,$(HANDOFF_CHECK_DIR)/$(level)/$(level)_$(mode).sdc))
# one Liberty view in place of every corner's own
HANDOFF_VIEW           ?=

# Each level's Liberty must give its routed timing within this figure at every port of the sample.
HANDOFF_TIMING_LIMIT_PS := 5
HANDOFF_TIMING_CORNERS  ?= slow fast
# The top derates the view's delays as those of any cell, 5% late and early, and not its constraints.
HANDOFF_VIEW_DERATES    := 1.05 0.95

corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_view = $(or $(HANDOFF_VIEW),$(handoff_source)/pxb_source_$(1).lib)
HANDOFF_TOP_VIEW       ?=
# The top's ports left out of its comparison: die_id (a two-cycle multicycle) and rst_n and trst_n
# (bounds to their synchronizers that ignore clock latency) hold exceptions that a view can't; the
# TAP's tdi, tms and tdo are timed against tck (40 ns), and tdo leaves on its falling edge, which
# the comparison does not read. On the views of the first 2:1 layout, tdi and tms read up to
# 10.6 ps more setup and hold in the slow view than in the layout.
HANDOFF_TOP_SKIP := die_id* rst_n trst_n tdi tms tdo
handoff_top_view = $(or $(HANDOFF_TOP_VIEW),$(handoff_top)/merida_pxb_$(1).lib)

# $(call handoff_check,NAME,COMMAND): a check passes only on its exit status and its own PASS line
handoff_check = mkdir -p $(HANDOFF_CHECK_BUILD) && { $(2); } > $(HANDOFF_CHECK_BUILD)/$(1).log 2>&1; \
  status=$$?; grep -h '^handoff ' $(HANDOFF_CHECK_BUILD)/$(1).log | grep -v -e ': PASS$$' -e ': FAIL' | head -12; \
  grep -h -e '^handoff [a-z]*: PASS$$' -e '^handoff [a-z]*: FAIL' $(HANDOFF_CHECK_BUILD)/$(1).log; \
  [ $$status -eq 0 ] && grep -q ': PASS$$' $(HANDOFF_CHECK_BUILD)/$(1).log \
  || { echo "$(1): failed, see $(HANDOFF_CHECK_BUILD)/$(1).log"; exit 1; }

check-handoff: $(HANDOFF_CHECKS)
	@echo "hand-off checks of $(HANDOFF_CHECK_DIR): $(HANDOFF_CHECKS) passed" | tee $(HANDOFF_CHECK_BUILD)/passed

check-handoff-run:
	@$(call handoff_check,run,python3 checks/handoff_run.py $(HANDOFF_CHECK_DIR) pxb_source merida_pxb)

# the top's netlist on the partition's LEF and slow Liberty, as the chip's flow reads them
check-handoff-link:
	@$(call handoff_check,link,\
	  LINK_TOP=merida_pxb LINK_PARTITION=pxb_source LINK_TECH_LEF=$(TECH_LEF) \
	  LINK_LEFS="$(call cell_lefs,$(TOP_VT)) $(MACRO_LEFS)" LINK_LIBS="$(call cell_libs,$(TOP_VT),SS) $(MACRO_LIBS)" \
	  LINK_PARTITION_LEF=$(HANDOFF_PARTITION_LEF) LINK_PARTITION_LIB=$(call handoff_view,slow) \
	  LINK_NETLIST=$(handoff_top)/merida_pxb.v \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/handoff_link.tcl)

check-handoff-pieces:
	@$(call handoff_check,pieces,\
	  LEVEL_SETTINGS=flow/pxb_source/settings.tcl PIECES_PARTITION=pxb_source PIECES_TECH_LEF=$(TECH_LEF) \
	  PIECES_LEF=$(HANDOFF_PARTITION_LEF) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit checks/handoff_pieces.tcl)

# Each level's Liberty against its routed netlist and parasitics, one corner a session; the top's
# routed timing reads the partition's view of the same corner, as the top's views were written.
check-handoff-liberty:
	@status=0; $(foreach corner,$(HANDOFF_TIMING_CORNERS),( $(call handoff_check,liberty_$(corner),\
	  TIMING_DESIGN=pxb_source TIMING_NETLIST=$(handoff_source)/pxb_source.v \
	  TIMING_SPEF=$(handoff_source)/pxb_source.spef TIMING_SDC=constraints/pxb_source/views.sdc \
	  TIMING_LIBS="$(call cell_libs,$(SOURCE_VT),$(call corner_code,$(corner))) $(MACRO_LIBS)" \
	  TIMING_OUT=$(HANDOFF_CHECK_BUILD)/timing_$(corner).txt $(STA) -no_init -exit checks/handoff_timing.tcl && \
	  python3 checks/handoff_liberty.py $(call handoff_view,$(corner)) pxb_source \
	    $(HANDOFF_CHECK_BUILD)/timing_$(corner).txt $(HANDOFF_TIMING_LIMIT_PS) $(HANDOFF_VIEW_DERATES)) ) || status=1; \
	  ( $(call handoff_check,liberty_top_$(corner),\
	  TIMING_DESIGN=merida_pxb TIMING_NETLIST=$(handoff_top)/merida_pxb.v \
	  TIMING_SKIP="$(HANDOFF_TOP_SKIP)" \
	  TIMING_SPEF=$(handoff_top)/merida_pxb.spef TIMING_SDC=constraints/merida_pxb/views.sdc \
	  TIMING_LIBS="$(call cell_libs,$(TOP_VT),$(call corner_code,$(corner))) $(MACRO_LIBS) \
	    $(handoff_source)/pxb_source_$(corner).lib" \
	  TIMING_OUT=$(HANDOFF_CHECK_BUILD)/timing_top_$(corner).txt $(STA) -no_init -exit checks/handoff_timing.tcl && \
	  python3 checks/handoff_liberty.py $(call handoff_top_view,$(corner)) merida_pxb \
	    $(HANDOFF_CHECK_BUILD)/timing_top_$(corner).txt $(HANDOFF_TIMING_LIMIT_PS) $(HANDOFF_VIEW_DERATES)) ) || status=1;) \
	exit $$status

check-handoff-gds:
	@status=0; \
	( $(call handoff_check,gds_pxb_source,python3 checks/handoff_gds.py $(HANDOFF_PARTITION_GDS) pxb_source M6) ) || status=1; \
	( $(call handoff_check,gds_merida_pxb,\
	  python3 checks/handoff_gds.py $(HANDOFF_TOP_GDS) merida_pxb M9 $(HANDOFF_PARTITION_GDS)) ) || status=1; \
	exit $$status

# each mode's SDC on its level's netlist, the top's with the partition's slow view
sdc_level = $(if $(findstring merida_pxb,$(notdir $(1))),merida_pxb,pxb_source)
sdc_libs = $(if $(filter merida_pxb,$(1)),$(call cell_libs,$(TOP_VT),SS) $(MACRO_LIBS) $(call handoff_view,slow),\
  $(call cell_libs,$(SOURCE_VT),SS) $(MACRO_LIBS))

check-handoff-sdc:
	@status=0; $(foreach sdc,$(HANDOFF_SDC_FILES),( $(call handoff_check,sdc_$(basename $(notdir $(sdc))),\
	  SDC_DESIGN=$(call sdc_level,$(sdc)) SDC_FILE=$(sdc) \
	  SDC_NETLIST=$(HANDOFF_CHECK_DIR)/$(call sdc_level,$(sdc))/$(call sdc_level,$(sdc)).v \
	  SDC_LIBS="$(call sdc_libs,$(call sdc_level,$(sdc)))" $(STA) -no_init -exit checks/handoff_sdc_read.tcl) ) || status=1;) \
	exit $$status

# Each check once on a bad copy of its input, made from the hand-off folder; this target passes
# only when every one of them fails.
HANDOFF_BAD := $(HANDOFF_CHECK_BUILD)/bad
handoff_bad_run = $(MAKE) --no-print-directory $(1) HANDOFF_CHECK_BUILD=$(HANDOFF_BAD)/logs $(2) \
  && { echo "$(1) passed a bad input"; status=1; } || echo "$(1) failed, as it must"

check-handoff-bad:
	@mkdir -p $(HANDOFF_BAD)
	python3 checks/handoff_bad.py $(HANDOFF_CHECK_DIR) $(HANDOFF_BAD)
	@status=0; \
	$(call handoff_bad_run,check-handoff-run,HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/handoff); \
	$(call handoff_bad_run,check-handoff-link,HANDOFF_PARTITION_LEF=$(HANDOFF_BAD)/pxb_source_no_err.lef); \
	$(call handoff_bad_run,check-handoff-pieces,HANDOFF_PARTITION_LEF=$(HANDOFF_BAD)/pxb_source_whole.lef); \
	$(call handoff_bad_run,check-handoff-liberty,HANDOFF_TIMING_CORNERS=slow HANDOFF_VIEW=$(handoff_source)/pxb_source_fast.lib); \
	$(call handoff_bad_run,check-handoff-liberty,HANDOFF_TIMING_CORNERS=slow HANDOFF_TOP_VIEW=$(handoff_top)/merida_pxb_fast.lib); \
	$(call handoff_bad_run,check-handoff-gds,HANDOFF_PARTITION_GDS=$(HANDOFF_BAD)/pxb_source_m7.gds); \
	$(call handoff_bad_run,check-handoff-gds,HANDOFF_PARTITION_GDS=$(HANDOFF_BAD)/pxb_source_layer31.gds); \
	$(call handoff_bad_run,check-handoff-gds,HANDOFF_TOP_GDS=$(HANDOFF_BAD)/merida_pxb_doubled.gds); \
	$(call handoff_bad_run,check-handoff-sdc,HANDOFF_SDC_FILES=$(HANDOFF_BAD)/pxb_source_func.sdc); \
	exit $$status
