# own checks beside the sign-off

CHECKS_BUILD  := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_TARGETS := check-scan check-scan-source check-scan-top check-xprop check-flat-timing check-vt \
  check-ir check-top-drop prove-source prove-top check-netlists check-top-floorplan
.PHONY: $(CHECK_TARGETS) check-force
$(CHECK_TARGETS): THREADS = $(CHECK_THREADS)

# A level's layout is its final DEF once the flow writes one, and the placed DEF until then.
layout_def = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).def) $(BUILD)/$(1)/place/$(1).def)
CHECK_SOURCE_DEF     ?= $(call layout_def,pxb_source)
CHECK_TOP_DEF        ?= $(call layout_def,merida_pxb)
CHECK_SOURCE_NETLIST ?= $(CHECKS_BUILD)/netlist/pxb_source.v
CHECK_TOP_NETLIST    ?= $(CHECKS_BUILD)/netlist/merida_pxb.v
CHECK_PARTITION_LEF  ?= $(BUILD)/pxb_source/abstract/pxb_source.lef
ALL_VT := R L SL

# netlists, written again on every call
netlist_lefs = $(TECH_LEF) $(call cell_lefs,$(ALL_VT)) $(MACRO_LEFS)

$(CHECKS_BUILD)/netlist/pxb_source.v: $(CHECK_SOURCE_DEF) checks/netlist.tcl check-force
	@mkdir -p $(@D)
	@echo "netlist of $(CHECK_SOURCE_DEF)"
	@NETLIST_LEFS="$(netlist_lefs)" NETLIST_DEF=$(CHECK_SOURCE_DEF) NETLIST_OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/netlist.tcl > $@.log 2>&1 \
	  || { echo "netlist: failed, see $@.log"; exit 1; }

$(CHECKS_BUILD)/netlist/merida_pxb.v: $(CHECK_TOP_DEF) $(CHECK_PARTITION_LEF) checks/netlist.tcl check-force
	@mkdir -p $(@D)
	@echo "netlist of $(CHECK_TOP_DEF)"
	@NETLIST_LEFS="$(netlist_lefs) $(CHECK_PARTITION_LEF)" NETLIST_DEF=$(CHECK_TOP_DEF) NETLIST_OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/netlist.tcl > $@.log 2>&1 \
	  || { echo "netlist: failed, see $@.log"; exit 1; }

check-netlists: $(CHECK_SOURCE_NETLIST) $(CHECK_TOP_NETLIST)

# scan shift, with the kit's cell models and the register files' own
CELL_MODELS := $(CHECKS_BUILD)/cells
SCAN_BUILD  := $(CHECKS_BUILD)/scan
scan_flops   = grep -cE '^\s*SDFH' $(1)
scan_models  = $(addprefix $(CELL_MODELS)/cells_,$(addsuffix .v,$(ALL_VT))) \
  models/pxb_macro_fault_pkg.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv

$(CELL_MODELS)/cells_R.v: checks/cell_models.py
	@python3 checks/cell_models.py $(CELL_MODELS)

# $(call scan_run,DESIGN,NETLISTS,SCAN_FLOPS)
# Chains are allowed twice the mean length before the pattern counts as lost.
define scan_run
@mkdir -p $(SCAN_BUILD)
@flops=$$(( $(3) )) && [ $$flops -gt 0 ] && \
{ echo "--threads $(CHECK_THREADS)"; echo "+nospecify"; echo "+define+DESIGN=$(1)"; \
  printf '%s\n' $(scan_models) $(2) checks/scan_tb.sv; \
  echo "+scan_flops=$$flops"; echo "+length_max=$$(( 2 * flops / 16 + 16 ))"; } > $(SCAN_BUILD)/$(1).f
@echo "scan $(1): $(2)"
@$(call simulate,$(SCAN_BUILD)/$(1).f,scan_tb,1,$(SCAN_BUILD)/$(1).log); status=$$?; \
  grep '^scan:' $(SCAN_BUILD)/$(1).log | grep -v ': [0-9]* flops$$'; \
  [ $$status -eq 0 ] && grep -q '^scan: pass' $(SCAN_BUILD)/$(1).log \
  || { echo "scan $(1): failed, see $(SCAN_BUILD)/$(1).log"; exit 1; }
endef

check-scan: check-scan-source check-scan-top

check-scan-source: $(CELL_MODELS)/cells_R.v $(CHECK_SOURCE_NETLIST)
	$(call scan_run,pxb_source,$(CHECK_SOURCE_NETLIST),$$($(call scan_flops,$(CHECK_SOURCE_NETLIST))))

check-scan-top: $(CELL_MODELS)/cells_R.v $(CHECK_SOURCE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call scan_run,merida_pxb,$(CHECK_SOURCE_NETLIST) $(CHECK_TOP_NETLIST),\
	  $$($(call scan_flops,$(CHECK_TOP_NETLIST))) + 6 * $$($(call scan_flops,$(CHECK_SOURCE_NETLIST))))

# four-state reset of the top RTL
XPROP_BUILD := $(CHECKS_BUILD)/xprop
XPROP_RTL   ?= $(sort $(wildcard rtl/*.sv))
XPROP_FILES := models/pxb_macro_fault_pkg.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv \
  models/ICGx1_ASAP7_75t_R.sv

check-xprop: $(XPROP_RTL) checks/xprop_tb.sv
	@mkdir -p $(XPROP_BUILD)
	@{ echo "--threads $(CHECK_THREADS)"; printf '%s\n' $(XPROP_FILES) $(XPROP_RTL) checks/xprop_tb.sv; } > $(XPROP_BUILD)/xprop.f
	@$(call simulate,$(XPROP_BUILD)/xprop.f,xprop_tb,1,$(XPROP_BUILD)/xprop.log); status=$$?; \
	  grep '^xprop:' $(XPROP_BUILD)/xprop.log | head -12; \
	  [ $$status -eq 0 ] && grep -q '^xprop: pass' $(XPROP_BUILD)/xprop.log \
	  || { echo "xprop: failed, see $(XPROP_BUILD)/xprop.log"; exit 1; }

# flat timing of both levels, from the final netlists and their extracted parasitics
FLAT_BUILD       := $(CHECKS_BUILD)/flat_timing
FLAT_SOURCE_SPEF ?= $(BUILD)/pxb_source/final/pxb_source.spef
FLAT_TOP_SPEF    ?= $(BUILD)/merida_pxb/final/merida_pxb.spef

check-flat-timing: $(CHECK_SOURCE_NETLIST) $(CHECK_TOP_NETLIST) $(FLAT_SOURCE_SPEF) $(FLAT_TOP_SPEF)
	@mkdir -p $(FLAT_BUILD); status=0; \
	for mode in func shift bist; do \
	  rm -f $(FLAT_BUILD)/$$mode.txt; \
	  FLAT_MODE=$$mode FLAT_DIR=$(FLAT_BUILD) FLAT_SDC=constraints/merida_pxb/$$mode.sdc \
	  FLAT_SOURCE_NETLIST=$(CHECK_SOURCE_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_SOURCE_SPEF=$(FLAT_SOURCE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_LEFS="$(netlist_lefs) $(CHECK_PARTITION_LEF)" \
	  SLOW_LIBS="$(call cell_libs,$(ALL_VT),SS)" FAST_LIBS="$(call cell_libs,$(ALL_VT),FF)" \
	  $(call layout,checks/flat_timing.tcl,$(FLAT_BUILD)/$$mode.log) || status=1; \
	  if grep -qE 'STA-(1647|1654)' $(FLAT_BUILD)/$$mode.log; then \
	    echo "flat timing: $$mode: the parasitics do not match the netlists"; status=1; fi; \
	  cat $(FLAT_BUILD)/$$mode.txt 2>/dev/null || { echo "flat timing: $$mode gave no figures"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || { echo "flat timing: failed, see $(FLAT_BUILD)"; exit 1; }

# share of SLVT cells
VT_LIMIT_PCT := 35

check-vt: $(CHECK_SOURCE_NETLIST) $(CHECK_TOP_NETLIST)
	@python3 checks/vt_share.py $(VT_LIMIT_PCT) $(CHECK_SOURCE_NETLIST) $(CHECK_TOP_NETLIST)

# drop maps and hot spots from the sign-off's drop files
IR_BUILD   := $(CHECKS_BUILD)/ir
IR_SIGNOFF ?= $(BUILD)/signoff
# the sign-off runs of each level, by configuration name
IR_SOURCE_RUN ?= pxb_source
IR_TOP_RUN    ?= merida_pxb

check-ir:
	@status=0; \
	for level in $(IR_SOURCE_RUN) $(IR_TOP_RUN); do \
	  python3 checks/ir_map.py $(IR_SIGNOFF)/$$level/ir $(IR_BUILD) $$level || status=1; \
	done; \
	exit $$status

# equivalence of the routed netlists with the RTL, where only a proof passes
PROVE_BUILD := $(CHECKS_BUILD)/prove
# parameters of the partition's synthesis, none while it runs at the RTL's defaults
PROVE_SOURCE_PARAMETERS ?=
# partitions in the order of the top RTL's scan chain
PROVE_TOP_SCAN_CHAIN := u_source0 u_source1 u_source2 u_source5 u_source4 u_source3

# $(call prove_run,DESIGN)
define prove_run
@work=$$(readlink -f $(BUILD))/checks/prove/$(1); \
cd $$work && { $(call prove,job.yaml,prove.log); status=$$?; tail -1 prove.log; \
  [ $$status -eq 0 ] || { echo "prove $(1): failed (exit $$status), see $$work/prove.log"; exit 1; }; }
endef

# synthesis's stages guide the partition's proof, while the top's cannot read them
prove-source: final-source
	@mkdir -p $(PROVE_BUILD)
	@RTL_FILES="$(SOURCE_RTL)" RTL_PARAMETERS="$(PROVE_SOURCE_PARAMETERS)" BLACKBOXES="" SCAN_CHAIN="" \
	  LIBS="$(call cell_libs,$(SOURCE_VT),SS) $(MACRO_LIBS)" \
	  tools/equivalence/prepare.sh pxb_source $$(readlink -f $(BUILD))/checks/prove/pxb_source \
	  $(SOURCE_BUILD)/final/pxb_source.v $(SOURCE_BUILD)/synth/stages
	$(call prove_run,pxb_source)

prove-top: final-top
	@mkdir -p $(PROVE_BUILD)
	@RTL_FILES="$(TOP_RTL) rtl/pxb_source.sv" RTL_PARAMETERS="" BLACKBOXES="pxb_source" \
	  SCAN_CHAIN="$(PROVE_TOP_SCAN_CHAIN)" LIBS="$(call cell_libs,$(TOP_VT),SS) $(MACRO_LIBS)" \
	  tools/equivalence/prepare.sh merida_pxb $$(readlink -f $(BUILD))/checks/prove/merida_pxb \
	  $(TOP_BUILD)/final/merida_pxb.v
	$(call prove_run,merida_pxb)

# The top's static drop with each partition's current drawn along its supply pins, at the
# sign-off's instance powers of both levels, its bump feed points and its typical supply (0.7 V).
# It stands in for the sign-off's drop check at the top, which loads each partition's pins at
# their middles (signoff/pending). DROP_SCALE=2 doubles the partitions' power, as a bad input.
DROP_BUILD := $(CHECKS_BUILD)/top_drop
DROP_SCALE ?= 1
DROP_DB    ?= $(BUILD)/merida_pxb/final/merida_pxb.odb
check-top-drop:
	@mkdir -p $(DROP_BUILD)
	@DROP_DB=$(DROP_DB) \
	  DROP_TOP_POWER=$(IR_SIGNOFF)/$(IR_TOP_RUN)/power/instances.tsv \
	  DROP_PARTITION_MW="$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["power_mw"]["value"])' $(IR_SIGNOFF)/$(IR_SOURCE_RUN)/report.json)" \
	  DROP_BUMPS=signoff/merida_pxb.bumps.toml DROP_LIMITS=signoff/merida_pxb.limits.toml \
	  DROP_VOLTS=0.7 DROP_SCALE=$(DROP_SCALE) DROP_DIR=$(DROP_BUILD) \
	  $(call layout,checks/top_drop.tcl,$(DROP_BUILD)/top_drop.log); status=$$?; \
	  grep -E "^(power:|VDD:|VSS:|TOP DROP)" $(DROP_BUILD)/top_drop.log || echo "TOP DROP FAIL: no result in $(DROP_BUILD)/top_drop.log"; \
	  grep -q "^TOP DROP PASS" $(DROP_BUILD)/top_drop.log && exit $$status || exit 1

# The top's outline against the specification's limits, and the partition's supply-pin pieces
# against the top's M6 to M7 via arrays, one array whole in each piece. TOP_FLOORPLAN_LEF names
# another abstract, such as the one of whole straps that the flow wrote before, as a bad input.
TOP_FLOORPLAN_DEF ?= $(call layout_def,merida_pxb)
TOP_FLOORPLAN_LEF ?= $(CHECK_PARTITION_LEF)
STRAP_PITCH = $(shell sed -n 's/^set top_strap_pitch //p' flow/common/supply_straps.tcl)

check-top-floorplan:
	@python3 checks/top_floorplan.py $(TOP_FLOORPLAN_DEF) $(TOP_FLOORPLAN_LEF) \
	  signoff/merida_pxb.limits.toml signoff/pxb_source.limits.toml $(STRAP_PITCH)
