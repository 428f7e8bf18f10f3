# Fagnano-L2 build

SHELL := /bin/bash
NUM_CORES ?= 6
export NUM_CORES

-include mk/flow.mk
-include mk/model.mk
-include mk/bench.mk
include mk/ci.mk

.DEFAULT_GOAL := help

.PHONY: help

help:
	@echo "make ci        the checks that run on every landing"
	@echo "make bench     all bench runs in Verilator, outside signoff"
	@echo "make model     the protocol models (rumur)"
	@echo "make synth | floorplan | place   the flow, stage by stage"
