SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
REV ?= a0

include tools/tools.mk
include tools/reset_unknowns.mk
include tools/scan_shift.mk
include tools/grant_check.mk
include tools/eco.mk
include tools/bench_cases.mk
include tools/macro_clock_check.mk
include tools/c0_rtl_eq.mk
include tools/status_check.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make test      checks run on every landing"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
