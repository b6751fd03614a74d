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

# Function checks at both levels of both revisions: bench, coverage and mutants on the RTL
FUNCTION_CHECKS = lock,design,bench,mutants,coverage
FUNCTION_JOBS ?= 3
.PHONY: signoff-function-shard signoff-function-top signoff-function-shard-eco signoff-function-top-eco
signoff-function: signoff-function-shard signoff-function-top signoff-function-shard-eco signoff-function-top-eco

signoff-function-shard:
	signoff run -j $(FUNCTION_JOBS) signoff/frd_shard.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_shard_function

signoff-function-top:
	signoff run -j $(FUNCTION_JOBS) signoff/frd_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_top_function

signoff-function-shard-eco: eco-rtl eco-tb
	signoff run -j $(FUNCTION_JOBS) signoff/frd_shard_eco.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_shard_eco_function

signoff-function-top-eco: eco-rtl eco-tb
	signoff run -j $(FUNCTION_JOBS) signoff/frd_top_eco.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_top_eco_function

# The function checks and the shard's flow to global placement side by side, each target's output
# kept together
test:
	$(MAKE) --output-sync=target -j 6 signoff-function-shard signoff-function-top signoff-function-shard-eco \
	    signoff-function-top-eco ci-flow ci-early ci-floorplan
