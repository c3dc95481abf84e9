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

# Pictures
.PHONY: routed-picture

.PHONY: help cases cases-check model-test bench mutants early check-floorplan ci signoff own-checks slvt-share clock-check clean

help:
	@echo "make sim | ratemux | fourstate   simulation runs"
	@echo "make scan-sim | scan-capture    scan shift, and load, capture and unload, on the layout's netlist"
	@echo "make synth | place | cts         synthesis and layout stages"
	@echo "make equivalence                 equivalence of the placed netlist with the RTL"
	@echo "make bench | mutants | early     sign-off checks on the sources and the placed design"
	@echo "make handoff | pin-order         hand-off views with their checks, and the pin order table"
	@echo "make ci                          what CI runs"
	@echo "make signoff                     every level from a clean checkout to GDS, then the whole sign-off"
	@echo "make eco ECO=NAME                the change eco/NAME.tcl on the routed layout, into build/eco/NAME"
	@echo "make eco-rehearsal               the spare-cell rehearsal, then the whole sign-off of its layout"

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
own-checks: ratemux fourstate scan-sim scan-capture check-floorplan slvt-share clock-check
	@echo "own-checks: PASS"

# Every level from the sources to GDS, then the whole sign-off and the own checks
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv
signoff: final
	signoff run $(SIGNOFF_CFG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) own-checks

# Hand-off views, checked against the routed layout
.PHONY: handoff pin-order

HANDOFF_VIEWS = $(HANDOFF_DIR)/umeara_nx.gds $(HANDOFF_DIR)/umeara_nx.lef $(HANDOFF_DIR)/umeara_nx.v \
    $(HANDOFF_DIR)/umeara_nx_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/umeara_nx_$(corner).spef) \
    $(HANDOFF_LIBS) $(HANDOFF_SDCS)

handoff: $(HANDOFF_DIR)/checks.log

# Copy the merged GDS, the netlist without physical-only cells and the parasitics
# The platform's extraction rules hold one model, so both corners get the same file.
$(HANDOFF_DIR)/umeara_nx.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/umeara_nx.v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/umeara_nx_%.spef: $(PNR_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Drop the driving cells from a run-time copy of each mode's constraints
$(HANDOFF_DIR)/run/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@test $$(diff $< $@ | grep -c '^<') -ge 1 || { echo "handoff: $< has no set_driving_cell line"; exit 1; }
	@! grep -q set_driving_cell $@

# Comparison constraints and the wrapper of the timing model
$(HANDOFF_DIR)/check/compare_block_%.sdc $(HANDOFF_DIR)/check/compare_model_%.sdc: $(HANDOFF_DIR)/run/%.sdc scripts/check_handoff.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_handoff.py sdc --sdc $< --block-out $(HANDOFF_DIR)/check/compare_block_$*.sdc \
	    --model-out $(HANDOFF_DIR)/check/compare_model_$*.sdc

$(HANDOFF_DIR)/check/umeara_nx_model.v: $(PNR_DIR)/final.v scripts/check_handoff.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_handoff.py wrapper --netlist $< --out $@

# Check the abstract and every timing model, then fail on any miss
$(HANDOFF_DIR)/checks.log: $(HANDOFF_VIEWS) $(HANDOFF_PORT_REPORTS) $(PNR_DIR)/final.def scripts/check_handoff.py
	@failed=0; \
	{ $(PYTHON) scripts/check_handoff.py lef --lef $(HANDOFF_DIR)/umeara_nx.lef --def $(PNR_DIR)/final.def \
	    --netlist $(HANDOFF_DIR)/umeara_nx.v || failed=$$((failed + 1)); \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    $(PYTHON) scripts/check_handoff.py timing --mode $$mode --corner $$corner \
	      --block $(HANDOFF_DIR)/check/block_$${mode}_$${corner}.txt \
	      --model $(HANDOFF_DIR)/check/model_$${mode}_$${corner}.txt --sdc $(HANDOFF_DIR)/check/compare_model_$${mode}.sdc || failed=$$((failed + 1)); \
	  done; done; \
	  echo "handoff: $$failed checks failed"; } > $@.tmp 2>&1; \
	grep -v ": MISS " $@.tmp; \
	if [ $$failed != 0 ]; then echo "handoff: FAIL, misses listed in $@.tmp"; exit 1; fi; \
	mv $@.tmp $@; echo "handoff: PASS, views in $(HANDOFF_DIR)"

# Pin order table of the routed layout
pin-order: $(PNR_DIR)/final.def
	$(PYTHON) scripts/pin_order.py --def $(PNR_DIR)/final.def --out doc/pin_order.rst $(if $(PIN_ORDER_RUN),--run "$(PIN_ORDER_RUN)")

# Picture of the routed layout for the README, drawn from the merged GDS
routed-picture: $(BUILD)/pnr/final.gds $(BUILD)/pnr/final.def scripts/routed_picture.py
	$(PYTHON_EXE) scripts/routed_picture.py --gds $(BUILD)/pnr/final.gds --top umeara_nx \
	    --spares-def $(BUILD)/pnr/final.def --png doc/layout_routed.png

clean:
	rm -rf $(BUILD)/*
