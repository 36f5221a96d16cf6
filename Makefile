SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp

include $(wildcard model/model.mk tb/bench.mk flow/bank.mk flow/top.mk flow/signoff.mk)

.PHONY: help
help:
	@echo "targets: model-test bench synth-bank place-bank synth-top place-top signoff"
