# Fagnano-L2 build

SHELL := /bin/bash
NUM_CORES ?= 8
export NUM_CORES

-include mk/flow.mk
-include mk/model.mk
-include mk/bench.mk
-include mk/scan.mk
-include mk/views.mk
-include mk/report.mk
include mk/signoff.mk
include mk/ci.mk

.DEFAULT_GOAL := help

.PHONY: help

help:
	@echo "make ci        the checks that run on every landing"
	@echo "make bench     all bench runs in Verilator, outside signoff"
	@echo "make replacement   the victim choice and pseudo-LRU tree at the ports, three seeds"
	@echo "make model     the protocol models (rumur)"
	@echo "make synth | floorplan | place | cts | grt | route | eco | rounds | finish | gds   the flow, stage by stage"
	@echo "make signoff   the flow to GDS, the signoff command and the own checks"
	@echo "make views     the hand-off views from the final layout"
