# memory BIST of the routed netlists, clean and with the vertex register files' stuck bit

BIST_BUILD          := $(BUILD)/checks/bist_netlist
BIST_SOURCE_NETLIST ?= $(CHECK_SOURCE_NETLIST)
BIST_TOP_NETLIST    ?= $(CHECK_TOP_NETLIST)
BIST_SEED           ?= 1
BIST_TIMEOUT_S      := 1800
BIST_MODELS         := $(BIST_BUILD)/cells/cells_R.v $(BIST_BUILD)/cells/cells_L.v $(BIST_BUILD)/cells/cells_SL.v \
  models/pxb_macro_fault_pkg.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
BIST_BENCH          := $(BENCH_MODEL) $(BENCH_TB) checks/bist_netlist_tb.sv
BIST_SOURCE_FILES    = $(BIST_MODELS) $(TOP_RTL) $(BIST_BUILD)/pxb_source.v $(BIST_BENCH)
BIST_TOP_FILES       = $(BIST_MODELS) $(BIST_BUILD)/pxb_source.v $(BIST_BUILD)/merida_pxb.v $(BIST_BENCH)

.PHONY: check-bist-netlist
check-bist-netlist: THREADS = $(CHECK_THREADS)

$(BIST_BUILD)/cells/cells_R.v: checks/cell_models.py
	@python3 checks/cell_models.py $(@D)

# $(call bist_run,LEVEL,FILES,NETLISTS,FAULT)
# A faulted run takes the wrapper as its top, which sets the stuck bit.
define bist_run
run=$(BIST_BUILD)/$(1)_fault_$(4); top=$(if $(filter yes,$(4)),bist_netlist_tb,merida_pxb_tb); \
{ echo "--threads $(CHECK_THREADS)"; echo "+nospecify"; printf '%s\n' $(2); echo "+test=bist"; } > $$run.f; \
start=$$(date +%s); \
timeout $(BIST_TIMEOUT_S) $(call simulate_netlist,$$run.f,$$top,$(BIST_SEED),$$run.log); status=$$?; \
result=$$(python3 checks/bist_netlist.py judge $$run.log $$status $(4)) || failed=1; \
echo "bist: $(1), $(3), fault $(4): $$result, $$(( $$(date +%s) - start )) s";
endef

# The netlists are copied first, so that a netlist written again during the runs cannot mix two layouts.
check-bist-netlist: $(BIST_BUILD)/cells/cells_R.v $(BENCH_TB)
	$(if $(value simulate_netlist),,$(error check-bist-netlist: tools/tools.mk has no simulate_netlist))
	@python3 checks/bist_netlist.py copy $(BIST_SOURCE_NETLIST) $(BIST_BUILD)/pxb_source.v pxb_source
	@python3 checks/bist_netlist.py copy $(BIST_TOP_NETLIST) $(BIST_BUILD)/merida_pxb.v merida_pxb
	@failed=0; \
	$(call bist_run,pxb_source,$(BIST_SOURCE_FILES),$(BIST_SOURCE_NETLIST),no) \
	$(call bist_run,pxb_source,$(BIST_SOURCE_FILES),$(BIST_SOURCE_NETLIST),yes) \
	$(call bist_run,merida_pxb,$(BIST_TOP_FILES),$(BIST_TOP_NETLIST) with $(BIST_SOURCE_NETLIST),no) \
	$(call bist_run,merida_pxb,$(BIST_TOP_FILES),$(BIST_TOP_NETLIST) with $(BIST_SOURCE_NETLIST),yes) \
	if [ $$failed -eq 0 ]; then echo "bist: pass"; else echo "bist: failed, see $(BIST_BUILD)"; exit 1; fi
