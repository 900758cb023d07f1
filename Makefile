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
	@echo "         model bench signoff ci"

# sign-off command, one output folder for each partial run
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: lock bench-source bench-top early-source early-top ci signoff

lock:
	$(SIGNOFF) lock

bench-source:
	$(SIGNOFF) run signoff/pxb_source.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/pxb_source

bench-top:
	$(SIGNOFF) run signoff/merida_pxb.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/merida_pxb

early-source: place-source
	$(SIGNOFF) run signoff/pxb_source.toml --early $(BUILD)/pxb_source/place/pxb_source.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early/pxb_source

early-top: place-top
	$(SIGNOFF) run signoff/merida_pxb.toml --early $(BUILD)/merida_pxb/place/merida_pxb.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early/merida_pxb
