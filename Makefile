# Dykhtau-RXQ build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := rxq_slice rxq_alloc rxq
BUILD  := build

# tool-specific rules
include $(wildcard tools/*.mk)

# layout flow
include $(wildcard flow/flow.mk)

# own checks
include $(wildcard scripts/scripts.mk)
include $(wildcard scripts/scan.mk)
include $(wildcard scripts/hierarchy.mk)

# protocol models
include $(wildcard model/murphi/model.mk)

# sign-off of every level
include $(wildcard signoff.mk)

# continuous integration
include $(wildcard ci.mk)

.PHONY: help
help:
	@echo "targets: synth-<level> place-<level> equiv-<level> model ci signoff"
	@echo "levels:  $(LEVELS)"
