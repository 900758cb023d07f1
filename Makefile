# merida-pxb build
# every stage writes under build/, which is a link to a cache folder on a
# working machine and a plain folder in a fresh checkout

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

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

.PHONY: lock bench-source bench-top early-source early-top layout-gate-source layout-gate-top ci signoff signoff-source signoff-top

lock:
	$(SIGNOFF) lock

bench-source:
	$(SIGNOFF) run signoff/pxb_source.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/pxb_source

bench-top:
	$(SIGNOFF) run signoff/merida_pxb.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/merida_pxb

early-source: place-source
	$(SIGNOFF) run signoff/pxb_source.toml --early $(BUILD)/pxb_source/place/pxb_source.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early/pxb_source

early-top: place-top
	$(SIGNOFF) run signoff/merida_pxb.toml --early $(BUILD)/merida_pxb/place/merida_pxb.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early/merida_pxb

# the routed layouts held to the sign-off's constraint, macro, supply, routing
# and slack checks; a miss that signoff/pending lists leaves the run open
LAYOUT_GATE := macros,grid,routing,sdc,constrained,exceptions,slack

layout-gate-source: abstract-source
	$(SIGNOFF) run signoff/pxb_source.toml --only $(LAYOUT_GATE) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-gate/pxb_source

layout-gate-top: final-top
	$(SIGNOFF) run signoff/merida_pxb.toml --only $(LAYOUT_GATE) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-gate/merida_pxb

# continuous integration: the README's test command
# The benches, the layout flow and the checks on each stage run side by side, each as soon as
# its stage is built, so that CI stays near half an hour.
CI_CHECKS := bench-source bench-top early-source early-top check-floorplan-source prove-source prove-top \
  layout-gate-source layout-gate-top

ci: lock
	$(MAKE) -j 8 --output-sync=target $(CI_CHECKS)

# every level from a clean checkout to GDS, the whole sign-off and the own checks
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_RECORD ?=

signoff-source: abstract-source
	$(SIGNOFF) run signoff/pxb_source.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top: final-top signoff-source
	$(SIGNOFF) run signoff/merida_pxb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff: signoff-top
	$(MAKE) check-scan check-xprop check-flat-timing check-vt check-ir check-top-drop
