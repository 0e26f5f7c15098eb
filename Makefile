SHELL := /bin/bash
.DEFAULT_GOAL := help

NUM_CORES ?= 4
SIGNOFF_CORES ?= 8

-include flow/flow.mk
-include flow/engine.mk

# FUNCTION
.PHONY: bench bench-tile mutants mutants-tile

bench:
	signoff run signoff/fep_engine.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench-fep_engine

bench-tile:
	signoff run signoff/fep_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench-fep_tile

mutants:
	signoff run signoff/fep_engine.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants-fep_engine

mutants-tile:
	signoff run signoff/fep_tile.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants-fep_tile

# CONTINUOUS INTEGRATION
.PHONY: ci

ci: bench bench-tile

.PHONY: help
help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       testbench on the RTL through signoff"
