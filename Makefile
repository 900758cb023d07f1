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
