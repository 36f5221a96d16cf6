MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The suite is written for unittest, so it needs nothing beyond numpy and runs under pytest as well
.PHONY: model-test
model-test:
	cd $(MODEL_ROOT) && python3 -m unittest discover -s model/tests -t .
