SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp

include model/model.mk tb/bench.mk flow/bank.mk flow/top.mk flow/power.mk
include tests/scan_shift/scan_shift.mk flow/flat/flat.mk flow/top_checks.mk flow/handoff.mk flow/correlate.mk

.PHONY: help
help:
	@echo "targets: check model-test bench fourstate idle-power synth-bank place-bank synth-top place-top signoff"
	@echo "handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and mode SDCs of both levels in build/handoff, read back"

.PHONY: check signoff
check:
	bash tests/check.sh

signoff:
	python3 tests/signoff.py
