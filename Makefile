# merida-pxb build
# every stage writes under build/, which is a link to a cache folder on a
# working machine and a plain folder in a fresh checkout

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

# the testbench and its reference model: the locked files with the project's patch, applied to copies
BENCH_TB    := $(BUILD)/bench/tb/merida_pxb_tb.sv
BENCH_MODEL := $(BUILD)/bench/tb/pxb_ref_pkg.sv

include tools/tools.mk
include $(wildcard flow/*.mk)
include $(wildcard protocol/*.mk)
include $(wildcard checks/*.mk)

.PHONY: help
help:
	@echo "targets: synth-source place-source route-source synth-top place-top route-top"
	@echo "         model bench signoff handoff ci"

# sign-off command, one output folder for each partial run
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: lock bench-tb bench-source bench-top early-source early-top layout-gate-source layout-gate-top ci signoff signoff-source signoff-top \
  check-ci-top-floorplan check-ci-bist

lock:
	$(SIGNOFF) lock

bench-tb: $(BENCH_TB)
$(BENCH_MODEL): $(BENCH_TB)
$(BENCH_TB): tb/merida_pxb_tb.sv tb/pxb_ref_pkg.sv tb/testbench.patch
	$(call run_stage,$(BUILD)/bench,\
	  tb/merida_pxb_tb.sv tb/pxb_ref_pkg.sv tb/testbench.patch,\
	  ,\
	  $(BENCH_TB) $(BENCH_MODEL),\
	  rm -rf $(BUILD)/bench/tb && mkdir -p $(BUILD)/bench/tb && \
	    cp tb/merida_pxb_tb.sv tb/pxb_ref_pkg.sv $(BUILD)/bench/tb/ && \
	    patch -s -p1 -d $(BUILD)/bench < tb/testbench.patch)

bench-source: $(BENCH_TB)
	$(SIGNOFF) run signoff/pxb_source.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/pxb_source

bench-top: $(BENCH_TB)
	$(SIGNOFF) run signoff/merida_pxb.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/merida_pxb

early-source: place-source
	$(SIGNOFF) run signoff/pxb_source.toml --early $(BUILD)/pxb_source/place/pxb_source.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early/pxb_source

early-top: place-top
	$(SIGNOFF) run signoff/merida_pxb.toml --early $(BUILD)/merida_pxb/place/merida_pxb.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early/merida_pxb

# The routed layouts held to the sign-off's macro, supply, routing and slack checks; a miss that
# signoff/pending lists leaves the run open. The constraints' own checks (an unconstrained endpoint,
# a constraint that matches nothing, exceptions) are left to the early runs on the placed layouts,
# which read the same constraint files while the routing still runs; in the layout gate they were
# the last checks to end (make check-ci-faults plants each fault once where CI judges it).
LAYOUT_GATE := macros,grid,routing,slack

layout-gate-source: abstract-source
	$(SIGNOFF) run signoff/pxb_source.toml --only $(LAYOUT_GATE) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-gate/pxb_source

layout-gate-top: final-top
	$(SIGNOFF) run signoff/merida_pxb.toml --only $(LAYOUT_GATE) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-gate/merida_pxb

OWN_CHECKS := check-scan check-xprop check-flat-timing check-vt check-ir check-top-drop check-top-floorplan \
  check-bist-netlist

# continuous integration: the README's test command
# The partition's layout is the longest chain, so it starts first with its eight threads, and the
# benches, the early runs and the checks on each stage run beside
# it as soon as their stage is built.
CI_CHECKS := layout-gate-source bench-source bench-top early-source check-floorplan-source prove-source \
  early-top check-ci-top-floorplan prove-top layout-gate-top check-ci-bist

check-ci-top-floorplan: floorplan-top check-bumps-top
	$(MAKE) check-top-floorplan TOP_FLOORPLAN_DEF=$(TOP_BUILD)/floorplan/merida_pxb.def \
	  TOP_FLOORPLAN_LEF=$(PARTITION_LEF)

# the memory BIST on the routed netlists of both levels, clean and with a macro fault
check-ci-bist: final-top
	$(MAKE) check-netlists
	$(MAKE) check-bist-netlist

ci: lock
	$(MAKE) -j 8 --output-sync=target $(CI_CHECKS)

# every level from a clean checkout to GDS, the whole sign-off and the own checks
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_RECORD ?=

# The partition's whole sign-off is a stage like the layout's: it runs again only when what it reads
# changes (its configuration and limits, the design description and every file that the RTL, bench
# and models folders hold, its constraints, its netlist and layout files, the register file view and
# the pending rows that name it), so that a change at the top alone does not start it again.
SOURCE_SIGNOFF_INPUTS = signoff/pxb_source.toml signoff/pxb_source.limits.toml designs/pxb_source.json \
  $(sort $(wildcard rtl/*.sv tb/* models/*)) $(SOURCE_SDC_FILES) $(SOURCE_BUILD)/synth/pxb_source.v \
  $(SOURCE_FINAL)/pxb_source.def $(SOURCE_FINAL)/pxb_source.gds $(SOURCE_FINAL)/pxb_source.v \
  $(SOURCE_FINAL)/pxb_source.spef $(SOURCE_MACRO_LEFS)

signoff-source: abstract-source $(BENCH_TB)
	$(call run_stage,$(BUILD)/signoff/pxb_source,\
	  $(SOURCE_SIGNOFF_INPUTS) $(BENCH_TB) $(BENCH_MODEL),\
	  JOBS=$(SIGNOFF_JOBS) RECORD=$(SIGNOFF_RECORD) PENDING=$(shell grep '^pxb_source:' signoff/pending | sha256sum | cut -c1-16),\
	  $(BUILD)/signoff/pxb_source/report.json,\
	  $(SIGNOFF) run signoff/pxb_source.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD))

signoff-top: final-top signoff-source check-bumps-top $(BENCH_TB)
	$(SIGNOFF) run signoff/merida_pxb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff: signoff-top
	$(MAKE) $(OWN_CHECKS)
