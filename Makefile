# Easel-FRD build and check targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
JOBS ?= 8

include $(wildcard mk/*.mk)

.PHONY: help test signoff-function

help:
	@echo "make test            what CI runs: function checks, flow to global placement, early sign-off, floorplan check"
	@echo "make model           Murphi and queue models (outside CI)"
	@echo "make bench           the testbench with Verilator, every run"
	@echo "make synth-shard     ORFS synthesis of frd_shard; see mk/flow.mk for every stage"
	@echo "make signoff         every level from a clean checkout, then signoff run and the project's own checks"

# Function checks at both levels
.PHONY: signoff-function-shard signoff-function-top
signoff-function: signoff-function-shard signoff-function-top

signoff-function-shard:
	signoff run signoff/frd_shard.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_shard_function

signoff-function-top:
	signoff run signoff/frd_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_top_function

# The function checks and the shard's flow to global placement side by side, each target's output
# kept together: one after the other they took about 30 minutes on 15 cores
test:
	$(MAKE) --output-sync=target -j 3 signoff-function-shard signoff-function-top ci-flow ci-early ci-floorplan
