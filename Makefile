# Umeara-NX build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD       ?= build
REPL_WINDOW ?= 8
THREADS     ?= 8
PYTHON      ?= python3
SIGNOFF_CFG := signoff/umeara_nx.toml
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null)

# Tool recipes: simulation, synthesis, layout, equivalence
include $(wildcard tools/*.mk)

.PHONY: help cases cases-check model-test bench mutants early check-floorplan ci signoff own-checks slvt-share clock-check clean

help:
	@echo "make sim | ratemux | fourstate   simulation runs"
	@echo "make synth | place | cts         synthesis and layout stages"
	@echo "make equivalence                 equivalence of the placed netlist with the RTL"
	@echo "make bench | mutants | early     sign-off checks on the sources and the placed design"
	@echo "make ci                          what CI runs"
	@echo "make signoff                     every level from a clean checkout to GDS, then the whole sign-off"

# Reference model and committed cases
cases:
	$(PYTHON) tests/cases/generate.py

cases-check:
	$(PYTHON) tests/cases/generate.py --check

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

# Sign-off checks on the sources
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# Constraints and taps on the placed design
early: $(BUILD)/pnr/3_place.def
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff/early

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/pnr/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/pnr/3_place.def

ci: model-test cases-check bench mutants place check-floorplan scan-sim equivalence early
	@echo "CI PASS"

# SLVT share of the routed cells
slvt-share: $(BUILD)/pnr/final.def
	$(PYTHON) scripts/slvt_share.py --def $(BUILD)/pnr/final.def

# Insertion delay, skew and port-register spread of the routed tree
clock-check: final
	@if grep -h "^MISS" $(BUILD)/pnr/final_clock_*.rpt; then echo "clock-check: FAIL"; exit 1; fi
	@echo "clock-check: PASS"

# Targets that the sign-off command does not measure
own-checks: ratemux fourstate scan-sim check-floorplan slvt-share clock-check
	@echo "own-checks: PASS"

# Every level from the sources to GDS, then the whole sign-off and the own checks
signoff: final
	signoff run $(SIGNOFF_CFG) -j $(THREADS)
	$(MAKE) own-checks

clean:
	rm -rf $(BUILD)/*
