# Umeara-NX build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Level: umeara_nx, the window-16 derivative umeara_nx_w16 or the compact-outline derivative
# umeara_nx_compact, each derivative in a build folder of its own
# make w16-TARGET is make TARGET LEVEL=umeara_nx_w16, make compact-TARGET make TARGET LEVEL=umeara_nx_compact.
LEVEL ?= umeara_nx
ifeq ($(LEVEL),umeara_nx_w16)
BUILD          ?= build/w16
REPL_WINDOW    := 16
SIGNOFF_CFG    := signoff/umeara_nx_w16.toml
ROUTED_PICTURE := doc/layout_w16_routed.png
SYNTH_TOP      := umeara_nx_w16
SYNTH_FILELIST := $(BUILD)/synth/files.f
SYNTH_DIR      ?= $(BUILD)/synth
PNR_DIR        ?= $(BUILD)/pnr
PNR_NETLIST    ?= $(SYNTH_DIR)/umeara_nx_w16.v
ECO_CFG        := signoff/umeara_nx_w16_eco.toml
DESIGN_FILE    := designs/umeara_nx_w16.json
RELEASE_ECO    := pll_padding
else ifeq ($(LEVEL),umeara_nx_compact)
BUILD          ?= build/compact
SIGNOFF_CFG    := signoff/umeara_nx_compact.toml
SYNTH_DIR      ?= $(BUILD)/synth
PNR_DIR        ?= $(BUILD)/pnr
PNR_NETLIST    ?= $(SYNTH_DIR)/umeara_nx.v
DESIGN_FILE    := design.json
ROUTED_PICTURE := doc/layout_compact_routed.png
PLACED_PICTURE := doc/layout_compact.png
PIN_ORDER_REFERENCE := doc/pin_order.rst
else ifeq ($(LEVEL),umeara_nx)
SIGNOFF_CFG    := signoff/umeara_nx.toml
DESIGN_FILE    := design.json
else
$(error LEVEL must be umeara_nx, umeara_nx_w16 or umeara_nx_compact, not $(LEVEL))
endif

# The layout reads the level, which chooses the outline: the compact level lays out the top umeara_nx
export PNR_LEVEL := $(LEVEL)

BUILD       ?= build
REPL_WINDOW ?= 8
THREADS     ?= 8
PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null)

# Derivative's file list
# It is rtl/files.f with the derivative's top in place of rtl/umeara_nx.sv. Make writes it while it reads
# this file, because the simulation and synthesis includes read the list as they load. The list is
# written under a name of its own and moved into place only when its text changes, so a second make on
# the same build folder never reads half a list.
ifeq ($(LEVEL),umeara_nx_w16)
ifneq ($(shell mkdir -p $(dir $(SYNTH_FILELIST)) && grep -qx 'rtl/umeara_nx\.sv' rtl/files.f \
    && sed -e 's|^rtl/umeara_nx\.sv$$|rtl/umeara_nx_w16.sv|' rtl/files.f > $(SYNTH_FILELIST).$$$$ \
    && { cmp -s $(SYNTH_FILELIST).$$$$ $(SYNTH_FILELIST) && rm $(SYNTH_FILELIST).$$$$ \
         || mv $(SYNTH_FILELIST).$$$$ $(SYNTH_FILELIST); } && echo written),written)
$(error cannot write $(SYNTH_FILELIST) from rtl/files.f with the top rtl/umeara_nx.sv)
endif
endif

# Tool recipes: simulation, synthesis, layout, equivalence
# The change's recipes use the layout's lists and recipes, so their include comes last.
include $(filter-out tools/eco.mk,$(wildcard tools/*.mk)) $(wildcard tools/eco.mk)

# Pictures
.PHONY: routed-picture

# Targets of the derivative
w16-%:
	$(MAKE) $* LEVEL=umeara_nx_w16

compact-%:
	$(MAKE) $* LEVEL=umeara_nx_compact

# Top of the derivative, generated from the top of umeara_nx
.PHONY: derived-top derived-top-check

derived-top:
	$(PYTHON) scripts/derive_top.py

derived-top-check:
	$(PYTHON) scripts/derive_top.py --check

.PHONY: help cases cases-check model-test bench mutants early check-floorplan ci signoff own-checks slvt-share clock-check clean

help:
	@echo "make sim | ratemux | fourstate   simulation runs"
	@echo "make scan-sim | scan-capture    scan shift, and load, capture and unload, on the layout's netlist"
	@echo "make scan-schedule              the macros' contents through scan tests, on the RTL and the netlist"
	@echo "make scan-schedule-base         the same on release 1.1's RTL, which must lose words"
	@echo "make synth | place | cts         synthesis and layout stages"
	@echo "make final                       routed views, GDS and reports of the RTL, into build/pnr"
	@echo "make equivalence                 equivalence of the placed netlist with the RTL"
	@echo "make bench | mutants | early     sign-off checks on the sources and the placed design"
	@echo "make own-checks                  checks that the sign-off does not make, on build/pnr"
	@echo "                                 (PLACED_DIR and ROUTED_DIR name other layout folders)"
	@echo "make handoff | pin-order         hand-off views with their checks, and the pin order table"
	@echo "                                 (HANDOFF_LAYOUT names another layout, HANDOFF_DIR the output)"
	@echo "make ci                          what CI runs"
	@echo "make eco ECO=NAME                the change eco/NAME.tcl on the routed layout (ECO_BASE), into build/eco/NAME"
	@echo "make eco-rehearsal               the spare-cell rehearsal, then the whole sign-off of its layout"
	@echo "make signoff                     synthesis, the layout, the whole sign-off and the own checks"
	@echo "make release-signoff             the release run of the sign-off on the layout"
	@echo "make release-checks              the own checks on the layout"
	@echo "make release-handoff             hand-off views of the layout, into build/handoff"

# Reference model and committed cases
cases:
	$(PYTHON) tests/cases/generate.py

cases-check:
	$(PYTHON) tests/cases/generate.py --check

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

# Sign-off checks on the sources
bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# Constraints and taps on the placed design
early: $(BUILD)/pnr/3_place.def
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/pnr/3_place.def -j $(THREADS) --out $(BUILD)/signoff/early

# Layout folders that the own checks read, the respin's unless given
PLACED_DIR ?= $(BUILD)/pnr
ROUTED_DIR ?= $(BUILD)/pnr

# Floorplan and scan targets of the placed design
# The level names the macro plan, the synthesized netlist and the locked limits.
FLOORPLAN_ARGS = --def $(PLACED_DIR)/3_place.def --top $(SYNTH_TOP) --level $(LEVEL) --netlist $(SYNTH_NETLIST) \
    --limits signoff/$(LEVEL).limits.toml

check-floorplan: $(PLACED_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_ARGS)

# Break the placed design in memory and expect the finding of each fault
.PHONY: check-floorplan-inject

FLOORPLAN_FAULTS = "macro I0 stands S" "output band under row S is" "net_data\[0\] is not on the west edge" \
    "land_data\[0\] is not on the south edge" "chain [0-9]* breaks after" "a row point is .* from the nearest spare" \
    "row N ends at y" "macro M0 pin channel" \
    $(FLOORPLAN_FAULTS_$(REPL_WINDOW))
FLOORPLAN_FAULTS_16 = "macro R7 ends at x" "macro I1 spans y"

check-floorplan-inject: $(PLACED_DIR)/3_place.def
	@found=$$($(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_ARGS) --inject); status=$$?; missed=0; \
	for fault in $(FLOORPLAN_FAULTS); do \
	  if echo "$$found" | grep -q "^check_floorplan: FAIL $$fault"; then \
	    echo "$$found" | grep -m 1 "^check_floorplan: FAIL $$fault" | cut -c 1-150 | sed "s/^/check-floorplan-inject: /"; \
	  else \
	    echo "check-floorplan-inject: MISSED $$fault"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	if [ $$status != 1 ] || [ $$missed != 0 ]; then \
	  echo "check-floorplan-inject: FAIL exit $$status, $$missed faults missed"; exit 1; fi; \
	echo "check-floorplan-inject: PASS, every fault failed the check"

# Each level's checks run in make calls of that level, one for the sign-off's checks on the sources
# and one for the layout through placement with its checks, and all run at once. The compact level
# shares umeara_nx's design description, RTL and bench, so its source checks would repeat
# umeara_nx's: it has only the layout call.
CI_TARGETS_sources = bench mutants
# umeara_nx's source call also runs the power-up starts and the window-4 bench runs.
CI_TARGETS_sources_umeara_nx = power-up sim-w4
CI_TARGETS_layout = place check-floorplan check-floorplan-inject scan-sim equivalence early
CI_LOG_DIR = $(BUILD)/ci

# Split of THREADS, the cores of the whole run
# Each call takes its weight in fifteenths of THREADS, at least one thread, and the remainder goes to
# the derivative's layout call. Synthesis and equivalence run at their own 4 threads, so CI runs at 15.
CI_LEVELS = umeara_nx umeara_nx_w16 umeara_nx_compact
CI_CALLS = umeara_nx:layout umeara_nx:sources umeara_nx_w16:layout umeara_nx_w16:sources umeara_nx_compact:layout
CI_WEIGHTS = 3 3 3 3 3
ci_weighted = $(shell echo $$(( $(THREADS) * $(word $(1),$(CI_WEIGHTS)) / 15 > 0 ? $(THREADS) * $(word $(1),$(CI_WEIGHTS)) / 15 : 1 )))
ci_remainder = $(shell echo $$(( $(THREADS) - ($(foreach index,$(shell seq $(words $(CI_CALLS))),$(call ci_weighted,$(index)) +) 0) )))
ci_share = $(shell echo $$(( $(call ci_weighted,$(1)) + ($(1) == 3 && $(ci_remainder) > 0 ? $(ci_remainder) : 0) )))
CI_RUNS = $(foreach index,$(shell seq $(words $(CI_CALLS))),$(word $(index),$(CI_CALLS)):$(call ci_share,$(index)))

# Run the calls at once, each into its own log, then print the logs and judge each level
ci: model-test cases-check derived-top-check
	@[ "$(THREADS)" -ge 5 ] 2>/dev/null || { echo "ci: FAIL THREADS must be a number of at least 5, not $(THREADS)"; exit 1; }
	@mkdir -p $(CI_LOG_DIR)
	@for run in $(CI_RUNS); do \
	  level=$${run%%:*}; part=$${run#*:}; part=$${part%:*}; threads=$${run##*:}; \
	  log=$(CI_LOG_DIR)/$$level.$$part.log; rm -f $$log $$log.status; \
	  case $$part in sources) targets="$(CI_TARGETS_sources)" ;; *) targets="$(CI_TARGETS_layout)" ;; esac; \
	  [ $$level.$$part != umeara_nx.sources ] || targets="$$targets $(CI_TARGETS_sources_umeara_nx)"; \
	  echo "ci: $$level $$part started with THREADS=$$threads, log in $$log"; \
	  { start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$targets LEVEL=$$level THREADS=$$threads > $$log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); echo "$$status $$seconds" > $$log.status; \
	    echo "ci: $$level $$part finished with exit $$status in $$seconds s"; } & \
	done; \
	wait
	@for run in $(CI_RUNS); do \
	  level=$${run%%:*}; part=$${run#*:}; part=$${part%:*}; \
	  echo "ci: ---- $$level $$part, $(CI_LOG_DIR)/$$level.$$part.log ----"; cat $(CI_LOG_DIR)/$$level.$$part.log; \
	done
	@failed=0; \
	for level in $(CI_LEVELS); do \
	  verdict=PASS; times=; \
	  for part in $$(for call in $(CI_CALLS); do [ $${call%%:*} = $$level ] && echo $${call#*:}; done); do \
	    log=$(CI_LOG_DIR)/$$level.$$part.log; status=; seconds=; \
	    read status seconds 2>/dev/null < $$log.status; \
	    times="$$times, $$part $${seconds:-unknown} s"; \
	    if [ "$$status" != 0 ]; then \
	      tail -20 $$log | sed "s/^/ci: $$level $$part: /"; \
	      echo "ci: $$level $$part FAIL (exit $${status:-unknown}), log in $$log"; verdict=FAIL; \
	    fi; \
	  done; \
	  echo "ci: $$level $$verdict ($${times#, })"; \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed != 0 ]; then echo "ci: FAIL, $$failed of $(words $(CI_LEVELS)) levels failed"; exit 1; fi
	@echo "CI PASS"

# SLVT share of the routed cells
slvt-share: $(ROUTED_DIR)/final.def
	$(PYTHON) scripts/slvt_share.py --def $(ROUTED_DIR)/final.def

# Insertion delay, skew and port-register spread of the routed tree
clock-check: $(addprefix $(ROUTED_DIR)/,$(filter final_clock_%,$(FINAL_REPORTS)))
	@if grep -h "^MISS" $^; then echo "clock-check: FAIL"; exit 1; fi
	@echo "clock-check: PASS"

# Scan netlists and chain record of the chosen folders
# A netlist or record given on the command line still takes precedence.
scan-sim scan-sim-inject: SCAN_NETLIST = $(PLACED_DIR)/3_place.v
scan-sim scan-sim-inject scan-capture scan-capture-inject: SCAN_RECORD = $(PLACED_DIR)/scan_chains.txt
scan-capture scan-capture-inject: CAPTURE_NETLIST = \
    $(if $(filter command line environment,$(origin SCAN_NETLIST)),$(SCAN_NETLIST),$(ROUTED_DIR)/final.v)
scan-schedule scan-schedule-inject: SCAN_RECORD = $(PLACED_DIR)/scan_chains.txt
scan-schedule scan-schedule-inject: SCHEDULE_NETLIST = \
    $(if $(filter command line environment,$(origin SCAN_NETLIST)),$(SCAN_NETLIST),$(ROUTED_DIR)/final.v)

# Targets that the sign-off command does not measure
own-checks: ratemux fourstate scan-sim scan-capture scan-schedule check-floorplan slvt-share clock-check
	@echo "own-checks: PASS"

# Synthesis, the layout, then the whole sign-off and the own checks
# The sign-off compares the synthesized netlist with the RTL, and the layout with both.
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv
SIGNOFF_OUT ?= $(BUILD)/signoff/$(LEVEL)

signoff: synth release
	signoff run $(SIGNOFF_CFG) -D layout=$(RELEASE_DIR) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)
	$(MAKE) release-checks

# Each level's release is its own layout of the sources (make final). umeara_nx_w16's release
# then takes the change eco/pll_padding.tcl on that layout, into build/w16/eco/pll_padding.
.PHONY: release release-checks release-signoff release-handoff

RELEASE_DIR = $(if $(RELEASE_ECO),$(BUILD)/eco/$(RELEASE_ECO),$(PNR_DIR))
RELEASE_HANDOFF_DIR = $(BUILD)/handoff

release: final
ifneq ($(RELEASE_ECO),)
	$(MAKE) eco ECO=$(RELEASE_ECO)
endif

release-checks: release
	$(MAKE) own-checks ROUTED_DIR=$(RELEASE_DIR)

# The release run, with its own output folder
release-signoff: synth release
	signoff run $(SIGNOFF_CFG) --release -D layout=$(RELEASE_DIR) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/release

release-handoff: release
	$(MAKE) handoff HANDOFF_LAYOUT=$(RELEASE_DIR) HANDOFF_DIR=$(RELEASE_HANDOFF_DIR)

# Hand-off views, checked against the routed layout
# Every view is named after the level's top.
.PHONY: handoff pin-order

$(eval $(handoff_rules))

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(HANDOFF_TOP).gds $(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/$(HANDOFF_TOP).v \
    $(HANDOFF_DIR)/$(HANDOFF_TOP)_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).spef) \
    $(HANDOFF_LIBS) $(HANDOFF_SDCS)

handoff: $(HANDOFF_DIR)/checks.log

# Copy the merged GDS, the netlist without physical-only cells and the parasitics
# The platform's extraction rules hold one model, so both corners get the same file.
$(HANDOFF_DIR)/$(HANDOFF_TOP).gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_TOP).v: $(HANDOFF_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_LAYOUT)/final.spef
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

$(HANDOFF_WRAPPER): $(HANDOFF_LAYOUT)/final.v scripts/check_handoff.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_handoff.py wrapper --top $(HANDOFF_TOP) --netlist $< --out $@

# Check the abstract and every timing model, then fail on any miss
$(HANDOFF_DIR)/checks.log: $(HANDOFF_VIEWS) $(HANDOFF_PORT_REPORTS) $(HANDOFF_LAYOUT)/final.def scripts/check_handoff.py
	@failed=0; \
	{ $(PYTHON) scripts/check_handoff.py lef --top $(HANDOFF_TOP) --lef $(HANDOFF_DIR)/$(HANDOFF_TOP).lef \
	    --def $(HANDOFF_LAYOUT)/final.def --netlist $(HANDOFF_DIR)/$(HANDOFF_TOP).v --limits signoff/$(LEVEL).limits.toml \
	    || failed=$$((failed + 1)); \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    $(PYTHON) scripts/check_handoff.py timing --mode $$mode --corner $$corner \
	      --block $(HANDOFF_DIR)/check/block_$${mode}_$${corner}.txt \
	      --model $(HANDOFF_DIR)/check/model_$${mode}_$${corner}.txt --sdc $(HANDOFF_DIR)/check/compare_model_$${mode}.sdc || failed=$$((failed + 1)); \
	  done; done; \
	  echo "handoff: $$failed checks failed"; } > $@.tmp 2>&1; \
	grep -v ": MISS " $@.tmp; \
	if [ $$failed != 0 ]; then echo "handoff: FAIL, misses listed in $@.tmp"; exit 1; fi; \
	mv $@.tmp $@; echo "handoff: PASS, $(HANDOFF_TOP) views in $(HANDOFF_DIR)"

# Give the abstract check another level's LEF of the same cell and expect it to fail on the size
# A chip library takes one outline of umeara_nx, so the check holds the LEF to this level's
# outline and die goal. HANDOFF_OTHER_LEF is umeara_nx's release hand-off unless given.
.PHONY: handoff-outline-inject

HANDOFF_OTHER_LEF ?= build/handoff/umeara_nx.lef

handoff-outline-inject: $(HANDOFF_DIR)/$(HANDOFF_TOP).v $(HANDOFF_LAYOUT)/final.def scripts/check_handoff.py
	@test -f $(HANDOFF_OTHER_LEF) || { echo "handoff-outline-inject: FAIL no LEF $(HANDOFF_OTHER_LEF) (make release-handoff)"; exit 1; }
	@$(PYTHON) scripts/check_handoff.py lef --top $(HANDOFF_TOP) --lef $(HANDOFF_OTHER_LEF) --def $(HANDOFF_LAYOUT)/final.def \
	    --netlist $(HANDOFF_DIR)/$(HANDOFF_TOP).v --limits signoff/$(LEVEL).limits.toml > $(HANDOFF_DIR)/outline_inject.log 2>&1; \
	status=$$?; grep "SIZE\|FAIL\|PASS" $(HANDOFF_DIR)/outline_inject.log; \
	if [ $$status = 1 ] && grep -q "MISS SIZE .* is not the outline's bounding box" $(HANDOFF_DIR)/outline_inject.log; then \
	    echo "handoff-outline-inject: PASS, the abstract check fails on $(HANDOFF_OTHER_LEF) against $(LEVEL)'s layout"; \
	else echo "handoff-outline-inject: FAIL, the check exited $$status on $(HANDOFF_OTHER_LEF)"; exit 1; fi

# Pin order table of the routed layout, one document for each level
# A derivative's level carries a suffix (w16 in umeara_nx_w16, compact in umeara_nx_compact),
# which names its table, its title and its make target.
PIN_ORDER_SUFFIX = $(patsubst umeara_nx_%,%,$(filter umeara_nx_%,$(LEVEL)))
PIN_ORDER_DOC = doc/pin_order$(addprefix _,$(PIN_ORDER_SUFFIX)).rst
PIN_ORDER_TITLE = Umeara-NX pin order$(if $(PIN_ORDER_SUFFIX), of $(LEVEL))
PIN_ORDER_COMMAND = make $(addsuffix -,$(PIN_ORDER_SUFFIX))pin-order

pin-order: $(RELEASE_DIR)/final.def
	$(PYTHON) scripts/pin_order.py --def $(RELEASE_DIR)/final.def --top $(PNR_TOP) --out $(PIN_ORDER_DOC) \
	    --title "$(PIN_ORDER_TITLE)" --command "$(PIN_ORDER_COMMAND)" $(if $(PIN_ORDER_RUN),--run "$(PIN_ORDER_RUN)") \
	    $(if $(PIN_ORDER_REFERENCE),--same-order-as $(PIN_ORDER_REFERENCE))

# Compare the table with a copy of the reference in which two south pins trade places, and expect a failure
.PHONY: pin-order-inject

pin-order-inject: $(RELEASE_DIR)/final.def
	@test -n "$(PIN_ORDER_REFERENCE)" || { echo "pin-order-inject: FAIL $(LEVEL) keeps no other level's pin order"; exit 1; }
	@mkdir -p $(BUILD)/pin_order_inject
	@awk '/``land_data\[0\]``/ { held = $$0; next } /``land_data\[1\]``/ && held { print; print held; held = ""; next } { print }' \
	    $(PIN_ORDER_REFERENCE) > $(BUILD)/pin_order_inject/reference.rst
	@! cmp -s $(PIN_ORDER_REFERENCE) $(BUILD)/pin_order_inject/reference.rst || { echo "pin-order-inject: FAIL no rows swapped"; exit 1; }
	@$(PYTHON) scripts/pin_order.py --def $(RELEASE_DIR)/final.def --top $(PNR_TOP) --out $(BUILD)/pin_order_inject/table.rst \
	    --title "$(PIN_ORDER_TITLE)" --command "$(PIN_ORDER_COMMAND)" --same-order-as $(BUILD)/pin_order_inject/reference.rst \
	    > $(BUILD)/pin_order_inject/log 2>&1; status=$$?; grep "^pin_order: \(FAIL\|PASS\)" $(BUILD)/pin_order_inject/log; \
	if [ $$status = 1 ] && grep -q "^pin_order: FAIL .* does not keep the pin order" $(BUILD)/pin_order_inject/log; then \
	    echo "pin-order-inject: PASS, the comparison fails on two swapped landing pins"; \
	else echo "pin-order-inject: FAIL, the comparison exited $$status"; exit 1; fi

# Picture of the release layout for the README, drawn from the merged GDS, with the spare modules marked
ROUTED_PICTURE ?= doc/layout_routed.png

routed-picture: $(RELEASE_DIR)/final.gds $(RELEASE_DIR)/final.def scripts/routed_picture.py
	$(PYTHON_EXE) scripts/routed_picture.py --gds $(RELEASE_DIR)/final.gds --top $(PNR_TOP) \
	    --spares-def $(RELEASE_DIR)/final.def --png $(ROUTED_PICTURE)

clean:
	rm -rf $(BUILD)/*

# Global-route usage by region beside umeara_nx's, each region's expectation scaled by its loss of width
# The base is umeara_nx's global route (its make final builds it).
.PHONY: region-table

REGION_BASE_DIR ?= build/pnr

region-table: scripts/region_table.py
	$(MAKE) --no-print-directory region-congestion LEVEL=umeara_nx REGION_DIR=$(REGION_BASE_DIR)
	$(MAKE) --no-print-directory region-congestion
	$(PYTHON) scripts/region_table.py --base $(REGION_BASE_DIR)/5_1_grt_regions.tsv \
	    --level $(PNR_DIR)/5_1_grt_regions.tsv --level-name $(LEVEL)
