SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp

include model/model.mk tb/bench.mk flow/bank.mk flow/top.mk flow/power.mk
include tests/scan_shift/scan_shift.mk flow/flat/flat.mk flow/top_checks.mk

.PHONY: help
help:
	@echo "targets: check model-test bench fourstate idle-power synth-bank place-bank synth-top place-top signoff"

.PHONY: check signoff
check:
	bash tests/check.sh

signoff:
	bash tests/signoff.sh
