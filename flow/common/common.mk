# kit files and the stage runner

KIT_LEF    := $(PLATFORM_DIR)/lef
KIT_LIB    := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF   := $(KIT_LEF)/asap7_tech_1x_201209.lef
MACRO_LEFS := $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef
# the register files ship a typical view only, which every corner reads
MACRO_LIBS := $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_64x64.lib

# $(call cell_lefs,VTS) and $(call cell_libs,VTS,CORNER) for threshold letters R, L, SL and corners SS, TT, FF
cell_lefs = $(foreach vt,$(1),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_libs = $(foreach vt,$(1),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib)

# Synthesis maps flops only to cells with a scan twin (DFFHQN to SDFH) and leaves scan flops,
# clock gates and latches to the RTL and the scan swap. The test access port's registers, which
# scan leaves out, are reset asynchronously and take DFFASRHQN. The fractional-drive cells (xp)
# are left out to ease routing.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
# layout may resize the scan flops that the swap puts in
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# $(call stream,DEF,LEFS,CELL_GDS,ALLOW_EMPTY,GDS,LOG): a routed DEF to GDS in KLayout, with the cells' own
# layouts; cells named by the ALLOW_EMPTY expression may have none
KLAYOUT ?= klayout
# the open timing engine, for the top's geometry pins
STA ?= sta
export STA
stream = $(KLAYOUT) -b -r flow/common/gds.py -rd layout_def=$(1) -rd lefs="$(abspath $(2))" -rd layouts="$(abspath $(3))" \
  -rd allow_empty='$(4)' -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(5) > $(6) 2>&1

# $(call run_stage,DIR,INPUTS,SETTINGS,OUTPUTS,COMMAND)
# A stage runs again only when the digest of its input files and settings differs from the one that
# its last good run left in DIR/inputs.sha256, or when one of its outputs is missing. File dates do not count.
# The thread count is a setting of every stage, since the placer and router give other results at another.
define run_stage
@set -o pipefail; mkdir -p $(1); \
digest=$$( { echo '$(strip $(3)) threads=$(THREADS)'; sha256sum $(2); } | sha256sum | cut -c1-64 ) || exit 1; \
if [ "$$(cat $(1)/inputs.sha256 2>/dev/null)" = "$$digest" ] && ls $(4) >/dev/null 2>&1; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(1)/inputs.sha256; \
  echo "$(1): running"; \
  $(5) || { echo "$(1): failed, see the log there"; exit 1; }; \
  echo "$$digest" > $(1)/inputs.sha256; \
fi
endef
