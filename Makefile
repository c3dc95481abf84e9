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
SYNTH_TOP      := umeara_nx_w16
SYNTH_FILELIST := $(BUILD)/synth/files.f
SYNTH_DIR      ?= $(BUILD)/synth
PNR_DIR        ?= $(BUILD)/pnr
PNR_NETLIST    ?= $(SYNTH_DIR)/umeara_nx_w16.v
ECO_BASE       ?= $(PNR_DIR)
ECO_CFG        := signoff/umeara_nx_w16_eco.toml
DESIGN_FILE    := designs/umeara_nx_w16.json
BASE_HASH      := eco/base_w16.sha256
BASE_NAME      := the derivative's release 1.0
BASE_COMMIT    := 37e52c2371ea36f78d4a0465f49f610d38aba231
RELEASE_ECO    ?= id_window
MASKS_CELL     ?= _048679_
else ifeq ($(LEVEL),umeara_nx_compact)
BUILD          ?= build/compact
SIGNOFF_CFG    := signoff/umeara_nx_compact.toml
SYNTH_DIR      ?= $(BUILD)/synth
PNR_DIR        ?= $(BUILD)/pnr
PNR_NETLIST    ?= $(SYNTH_DIR)/umeara_nx.v
DESIGN_FILE    := design.json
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
	@echo "make scan-schedule-base         the same on release 1.1, which must lose words"
	@echo "make synth | place | cts         synthesis and layout stages"
	@echo "make final                       routed views, GDS and reports of the RTL as it stands, into build/pnr"
	@echo "make equivalence                 equivalence of the placed netlist with the RTL"
	@echo "make bench | mutants | early     sign-off checks on the sources and the placed design"
	@echo "make own-checks                  checks that the sign-off does not make, on build/pnr"
	@echo "                                 (PLACED_DIR and ROUTED_DIR name other layout folders)"
	@echo "make handoff | pin-order         hand-off views with their checks, and the pin order table"
	@echo "                                 (HANDOFF_LAYOUT names another layout, HANDOFF_DIR the output)"
	@echo "make ci                          what CI runs"
	@echo "make base                        release 1.1 rebuilt from its commit into build/base, checked by its DEF"
	@echo "make eco ECO=NAME                the change eco/NAME.tcl on the base (ECO_BASE), into build/eco/NAME"
	@echo "make eco-rehearsal               the spare-cell rehearsal, then the whole sign-off of its layout"
	@echo "make release                     release 1.2: the base, then the change RELEASE_ECO (macro_hold)"
	@echo "make release-checks              the own checks on the release layout"
	@echo "make signoff                     synthesis, the release layout, the whole sign-off and the own checks"
	@echo "make release-signoff             the release run of the sign-off on the release layout"
	@echo "make release-handoff             hand-off views of the release layout, into build/handoff_RELEASE_ECO"
	@echo "make masks | masks-inject        layer-by-layer XOR of the base and the change, and its moved-cell negative"
	@echo "make w16-change-src              the derivative's release 1.1: eco/id_window.patch applied to a copy"
	@echo "make w16-change-synth | w16-change-sim | w16-change-sim-netlist | w16-change-bench | w16-change-equivalence"
	@echo "                                 synthesis, benches, source checks and equivalence of the patched copy"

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
# For the release, placement-stage files come from the base and routed ones from the change.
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
CI_TARGETS_layout = place check-floorplan check-floorplan-inject scan-sim equivalence early
# The derivative's release 1.1 is a patch on its sources, whose bench checks also run.
CI_TARGETS_layout_umeara_nx_w16 = change-bench
CI_LOG_DIR = $(BUILD)/ci

# Split of THREADS, the cores of the whole run
# Each call takes its weight in fifteenths of THREADS, at least one thread, and the remainder goes to
# the derivative's layout call, which also runs its patched copy's bench. At an even fifth each, that
# call ended last (1,102 s of 1,111 s, run ci_compact), while the compact layout call took 716 s.
# Synthesis and equivalence run at their own 4 threads, so CI runs at 15.
CI_LEVELS = umeara_nx umeara_nx_w16 umeara_nx_compact
CI_CALLS = umeara_nx:layout umeara_nx:sources umeara_nx_w16:layout umeara_nx_w16:sources umeara_nx_compact:layout
CI_WEIGHTS = 3 3 4 3 2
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
	  [ $$level.$$part != umeara_nx_w16.layout ] || targets="$$targets $(CI_TARGETS_layout_umeara_nx_w16)"; \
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

# Synthesis of the current RTL, the release layout, then the whole sign-off and the own checks
# The sign-off compares the synthesized netlist with the RTL, and the layout with both.
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv
# The derivative's release 1.1 is its change on release 1.0, which make final lays out from the
# released RTL, so the sign-off takes the change's copy and synthesis. The compact level's release
# is its own full layout (make final), with no base and no change.
SIGNOFF_OUT ?= $(BUILD)/signoff/$(LEVEL)

ifeq ($(LEVEL),umeara_nx_w16)
signoff: synth release change-synth
	signoff run $(CHANGE_CFG) -D change=$(CHANGE_DIR) -D layout=$(RELEASE_DIR) -D release=$(ECO_BASE) -j $(THREADS) \
	    $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)
	$(MAKE) release-checks
else ifeq ($(LEVEL),umeara_nx_compact)
signoff: synth final
	signoff run $(SIGNOFF_CFG) -D layout=$(PNR_DIR) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)
	$(MAKE) release-checks
else
signoff: synth release
	signoff run $(SIGNOFF_CFG) -D layout=$(RELEASE_DIR) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)
	$(MAKE) release-checks
endif

# Base of release 1.2: release 1.1 rebuilt from its commit
# The release was laid out at 8 threads, and the base gave the same routed DEF at 4 and at 8,
# so it follows THREADS. The other settings are those of the release, set on the command line
# so that none given to this make reaches the base.
.PHONY: base base-check base-hash

BASE_COMMIT  ?= 1277740b422acd45c7cb47b332f1efeeed9b4bc4
BASE_HASH    ?= eco/base.sha256
BASE_NAME    ?= release 1.1
BASE_DIR      = $(abspath $(BUILD))/base
BASE_SRC      = $(BASE_DIR)/src
BASE_BUILD    = $(BASE_DIR)/build
BASE_SETTINGS = BUILD=$(BASE_BUILD) THREADS=$(THREADS) REPL_WINDOW=8 SYNTH_DIR=build/synth SYNTH_THREADS=4 \
    SYNTH_SLVT=0 PNR_DIR=build/pnr PNR_NETLIST=build/synth/umeara_nx.v PNR_SDC=constraints/flow.sdc \
    PNR_MODES="full reduced"

# Compare a routed DEF with the hash of the release that the change starts from
# $(1) layout folder
define check_base_def
	@test -f $(1)/final.def || { echo "base: FAIL no routed DEF $(1)/final.def"; exit 1; }
	@expected=$$(grep -v '^#' $(BASE_HASH) | cut -c1-64); actual=$$(sha256sum $(1)/final.def | cut -c1-64); \
	echo "base: $(1)/final.def sha256 $$actual"; \
	if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
	    echo "base: FAIL the routed DEF is not that of $(BASE_NAME) (expected $${expected:-nothing}, from $(BASE_HASH))"; \
	    exit 1; fi
	@echo "base: PASS $(1) holds the routed DEF of $(BASE_NAME)"
endef

# Extract the commit, refuse a tree that differs from it, lay it out and check the DEF
# The source folder links build to the base's build folder, as the release checkout did.
base:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { \
	    echo "base: FAIL commit $(BASE_COMMIT) of release 1.1 is not in this repository"; \
	    if [ "$$(git rev-parse --is-shallow-repository)" = true ]; then \
	        echo "base: this is a shallow clone, fetch the history with git fetch --unshallow"; fi; \
	    exit 1; }
	@set -o pipefail; if [ ! -d $(BASE_SRC) ]; then \
	    echo "base: extracting $(BASE_COMMIT) into $(BASE_SRC)"; \
	    rm -rf $(BASE_SRC).new && mkdir -p $(BASE_SRC).new && \
	    git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC).new && mv $(BASE_SRC).new $(BASE_SRC) || exit 1; fi
	@git_dir=$$(git rev-parse --absolute-git-dir); index=$(BASE_DIR)/src.index; rm -f $$index; \
	cd $(BASE_SRC) && export GIT_INDEX_FILE=$$index GIT_DIR=$$git_dir GIT_WORK_TREE=$(BASE_SRC) && \
	{ git read-tree $(BASE_COMMIT) || exit 1; }; git update-index -q --refresh > /dev/null; \
	dirty=$$({ git diff-files --name-only && git ls-files --others --exclude-standard; } | head -20); \
	rm -f $$index; \
	if [ -n "$$dirty" ]; then \
	    echo "base: FAIL $(BASE_SRC) differs from commit $(BASE_COMMIT) in:"; echo "$$dirty" | sed 's/^/base:   /'; \
	    echo "base: remove $(BASE_SRC) to extract it again"; exit 1; fi
	@echo "base: $(BASE_SRC) matches commit $(BASE_COMMIT)"
	@mkdir -p $(BASE_BUILD) && ln -sfn $(BASE_BUILD) $(BASE_SRC)/build
	@echo "base: release 1.1 layout at $(THREADS) threads into $(BASE_BUILD)"
	$(MAKE) -C $(BASE_SRC) final $(BASE_SETTINGS)
	$(call check_base_def,$(BASE_BUILD)/pnr)

# Check the layout that the change starts from, wherever ECO_BASE points
base-check:
	$(call check_base_def,$(ECO_BASE))

# Write the hash file from a build of the base release (RELEASE_BUILD, a build folder)
base-hash:
	@test -f "$(RELEASE_BUILD)/pnr/final.def" || { echo "base-hash: give RELEASE_BUILD, a build folder of $(BASE_NAME)"; exit 1; }
	@{ echo "# Generated by make base-hash: sha256sum of the routed DEF in a build of $(BASE_NAME) ($(BASE_COMMIT))"; \
	   cd $(RELEASE_BUILD) && sha256sum pnr/final.def; } > $(BASE_HASH)
	@cat $(BASE_HASH)

# Release 1.2: the change RELEASE_ECO on the base
# The base is built here unless ECO_BASE names another folder, whose DEF is then checked.
# The derivative's base is its release 1.0, which make final lays out from this checkout.
RELEASE_ECO ?= macro_hold
ifeq ($(LEVEL),umeara_nx_compact)
RELEASE_DIR  = $(PNR_DIR)
RELEASE_HANDOFF_DIR = $(BUILD)/handoff
else
RELEASE_DIR  = $(BUILD)/eco/$(RELEASE_ECO)
RELEASE_HANDOFF_DIR = $(BUILD)/handoff_$(RELEASE_ECO)
endif

.PHONY: base-ready release release-checks release-signoff release-handoff

base-ready: $(if $(filter $(BASE_BUILD)/pnr,$(ECO_BASE)),base,base-check)

ifeq ($(LEVEL),umeara_nx_w16)
base-check: $(if $(filter $(PNR_DIR),$(ECO_BASE)),final)
endif

ifeq ($(LEVEL),umeara_nx_compact)
release: final
else
release: base-ready
	$(MAKE) eco ECO=$(RELEASE_ECO)
endif

# The schedule run must also lose words on the base, as it did on release 1.1.
# The derivative's own checks run in the change's copy, on its RTL and benches.
ifeq ($(LEVEL),umeara_nx_w16)
release-checks: release change-synth
	$(CHANGE_MAKE) own-checks PLACED_DIR=$(abspath $(ECO_BASE)) ROUTED_DIR=$(abspath $(RELEASE_DIR))
else ifeq ($(LEVEL),umeara_nx_compact)
release-checks: release
	$(MAKE) own-checks
else
release-checks: release
	$(MAKE) own-checks PLACED_DIR=$(ECO_BASE) ROUTED_DIR=$(RELEASE_DIR)
	$(MAKE) scan-schedule-base SCAN_NETLIST=$(ECO_BASE)/final.v SCAN_RECORD=$(ECO_BASE)/scan_chains.txt
endif

# The release run, with its own output folder
ifeq ($(LEVEL),umeara_nx_w16)
release-signoff: synth release change-synth
	signoff run $(CHANGE_CFG) --release -D change=$(CHANGE_DIR) -D layout=$(RELEASE_DIR) -D release=$(ECO_BASE) \
	    -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/release
else ifeq ($(LEVEL),umeara_nx_compact)
release-signoff: synth final
	signoff run $(SIGNOFF_CFG) --release -D layout=$(PNR_DIR) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/release
else
release-signoff: synth release
	signoff run $(ECO_CFG) --release -D layout=$(RELEASE_DIR) -D release=$(ECO_BASE) -j $(THREADS) $(SIGNOFF_ARGS) \
	    --out $(BUILD)/signoff/release
endif

release-handoff: release
	$(MAKE) handoff HANDOFF_LAYOUT=$(RELEASE_DIR) HANDOFF_DIR=$(RELEASE_HANDOFF_DIR)

# Change with an RTL patch
# The patch eco/CHANGE.patch applies to a copy of the checkout, so the released sources stay as
# they are and make still rebuilds the release, and eco/CHANGE.tcl applies the change to the
# release's routed database. The copy's synthesis, benches and equivalence run in the copy.
.PHONY: change-src change-synth change-sim change-sim-netlist change-bench change-equivalence

CHANGE       ?= $(RELEASE_ECO)
CHANGE_DIR    = $(BUILD)/change/$(CHANGE)
CHANGE_SRC    = $(CHANGE_DIR)/src
CHANGE_BUILD  = $(abspath $(CHANGE_DIR))/build
CHANGE_CFG    = signoff/$(SYNTH_TOP)_$(CHANGE).toml
CHANGE_MAKE   = $(MAKE) --no-print-directory -C $(CHANGE_SRC) LEVEL=$(LEVEL) BUILD=$(CHANGE_BUILD) THREADS=$(THREADS)

# Copy the checkout's files and apply the patch, rewriting only the files that differ
change-src:
	@test -f eco/$(CHANGE).patch || { echo "change: FAIL no patch eco/$(CHANGE).patch"; exit 1; }
	@rm -rf $(CHANGE_DIR)/next && mkdir -p $(CHANGE_DIR)/next
	@git ls-files -z | rsync -a --from0 --files-from=- . $(CHANGE_DIR)/next
	@cd $(CHANGE_DIR)/next && patch -p1 --forward --quiet < $(CURDIR)/eco/$(CHANGE).patch \
	    || { echo "change: FAIL eco/$(CHANGE).patch does not apply to this checkout"; exit 1; }
	@mkdir -p $(CHANGE_SRC) && rsync -rlc --delete $(CHANGE_DIR)/next/ $(CHANGE_SRC)/ && rm -rf $(CHANGE_DIR)/next
	@echo "change: eco/$(CHANGE).patch applied to a copy in $(CHANGE_SRC)"
	$(PYTHON) scripts/change_design.py --source $(CHANGE_SRC) --design $(DESIGN_FILE) --out $(CHANGE_DIR)/design.json

change-synth: change-src
	$(CHANGE_MAKE) synth

# Every bench run of the level on the changed RTL, and the window and register runs at the other window
CHANGE_OTHER_LEVEL = $(if $(filter umeara_nx,$(LEVEL)),umeara_nx_w16,umeara_nx)

change-sim: change-src
	$(CHANGE_MAKE) sim
	$(MAKE) --no-print-directory -C $(CHANGE_SRC) sim LEVEL=$(CHANGE_OTHER_LEVEL) BUILD=$(CHANGE_BUILD)/other \
	    SIM_RUNS="registers/11 window/14"

# Bench runs of the changed bench on a netlist, the change's routed netlist unless CHANGE_NETLIST is given
change-sim-netlist: change-src
	$(CHANGE_MAKE) sim-netlist SIM_NETLIST=$(abspath $(CHANGE_NETLIST)) SIM_RUNS="$(CHANGE_SIM_RUNS)" \
	    BUILD=$(CHANGE_BUILD)/$(notdir $(patsubst %/,%,$(dir $(abspath $(CHANGE_NETLIST)))))

CHANGE_SIM_RUNS ?= registers,window/11,14

# Sources checks of the sign-off on the changed RTL and bench
change-bench: change-src
	signoff run $(CHANGE_CFG) --only lock,design,bench,coverage -D change=$(CHANGE_DIR) -j $(THREADS) \
	    --out $(BUILD)/signoff/change_bench

# Equivalence of a netlist with the changed RTL, the change's routed netlist unless CHANGE_NETLIST is given
CHANGE_NETLIST ?= $(RELEASE_DIR)/final.v

change-equivalence: change-synth
	$(CHANGE_MAKE) equivalence NETLIST=$(abspath $(CHANGE_NETLIST))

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

HANDOFF_OTHER_LEF ?= build/handoff_macro_hold/umeara_nx.lef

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

pin-order: $(PNR_DIR)/final.def
	$(PYTHON) scripts/pin_order.py --def $(PNR_DIR)/final.def --top $(PNR_TOP) --out $(PIN_ORDER_DOC) \
	    --title "$(PIN_ORDER_TITLE)" --command "$(PIN_ORDER_COMMAND)" $(if $(PIN_ORDER_RUN),--run "$(PIN_ORDER_RUN)") \
	    $(if $(PIN_ORDER_REFERENCE),--same-order-as $(PIN_ORDER_REFERENCE))

# Compare the table with a copy of the reference in which two south pins trade places, and expect a failure
.PHONY: pin-order-inject

pin-order-inject: $(PNR_DIR)/final.def
	@test -n "$(PIN_ORDER_REFERENCE)" || { echo "pin-order-inject: FAIL $(LEVEL) keeps no other level's pin order"; exit 1; }
	@mkdir -p $(BUILD)/pin_order_inject
	@awk '/``land_data\[0\]``/ { held = $$0; next } /``land_data\[1\]``/ && held { print; print held; held = ""; next } { print }' \
	    $(PIN_ORDER_REFERENCE) > $(BUILD)/pin_order_inject/reference.rst
	@! cmp -s $(PIN_ORDER_REFERENCE) $(BUILD)/pin_order_inject/reference.rst || { echo "pin-order-inject: FAIL no rows swapped"; exit 1; }
	@$(PYTHON) scripts/pin_order.py --def $(PNR_DIR)/final.def --top $(PNR_TOP) --out $(BUILD)/pin_order_inject/table.rst \
	    --title "$(PIN_ORDER_TITLE)" --command "$(PIN_ORDER_COMMAND)" --same-order-as $(BUILD)/pin_order_inject/reference.rst \
	    > $(BUILD)/pin_order_inject/log 2>&1; status=$$?; grep "^pin_order: \(FAIL\|PASS\)" $(BUILD)/pin_order_inject/log; \
	if [ $$status = 1 ] && grep -q "^pin_order: FAIL .* does not keep the pin order" $(BUILD)/pin_order_inject/log; then \
	    echo "pin-order-inject: PASS, the comparison fails on two swapped landing pins"; \
	else echo "pin-order-inject: FAIL, the comparison exited $$status"; exit 1; fi

# Picture of the release layout for the README, drawn from the merged GDS
# The spare modules are marked, and the spare cells that the change put into use stand out.
# The derivative's picture is of its release 1.1, the change on its own layout, and the compact
# level's of its own layout.
ifeq ($(LEVEL),umeara_nx_w16)
routed-picture: $(RELEASE_DIR)/final.gds $(RELEASE_DIR)/final.def scripts/routed_picture.py
	$(PYTHON_EXE) scripts/routed_picture.py --gds $(RELEASE_DIR)/final.gds --top umeara_nx_w16 \
	    --spares-def $(RELEASE_DIR)/final.def --used-def $(RELEASE_DIR)/final.def --png doc/layout_w16_routed.png
else ifeq ($(LEVEL),umeara_nx_compact)
routed-picture: $(RELEASE_DIR)/final.gds $(RELEASE_DIR)/final.def scripts/routed_picture.py
	$(PYTHON_EXE) scripts/routed_picture.py --gds $(RELEASE_DIR)/final.gds --top umeara_nx \
	    --spares-def $(RELEASE_DIR)/final.def --png doc/layout_compact_routed.png
else
routed-picture: $(RELEASE_DIR)/final.gds $(RELEASE_DIR)/final.def scripts/routed_picture.py
	$(PYTHON_EXE) scripts/routed_picture.py --gds $(RELEASE_DIR)/final.gds --top umeara_nx \
	    --spares-def $(RELEASE_DIR)/final.def --used-def $(RELEASE_DIR)/final.def --png doc/layout_routed.png
endif

clean:
	rm -rf $(BUILD)/*

# Masks to remake after the change
.PHONY: masks masks-inject

MASKS_DIR = $(BUILD)/masks

# Compare the base's GDS with the change's, layer by layer
# Neither layout is built from here, so both are tested for rather than made.
masks: scripts/gds_layers.py
	@test -f $(ECO_BASE)/final.gds || { echo "masks: no base layout $(ECO_BASE)/final.gds"; exit 1; }
	@test -f $(RELEASE_DIR)/final.gds || { echo "masks: no layout $(RELEASE_DIR)/final.gds (make release)"; exit 1; }
	@mkdir -p $(MASKS_DIR)
	@set -o pipefail; $(PYTHON_EXE) scripts/gds_layers.py $(ECO_BASE)/final.gds $(RELEASE_DIR)/final.gds \
	    --top $(PNR_TOP) --threads $(THREADS) --rst $(MASKS_DIR)/$(RELEASE_ECO).rst | tee $(MASKS_DIR)/$(RELEASE_ECO).log

# Move one cell of the base by three sites and expect the comparison to fail on base layers
MASKS_CELL ?= _41027_
MASKS_SHIFT ?= 162
MASKS_INJECT = $(MASKS_DIR)/inject

$(MASKS_INJECT)/final.def: FORCE
	@test -f $(ECO_BASE)/final.def || { echo "masks-inject: no base layout $(ECO_BASE)/final.def"; exit 1; }
	@mkdir -p $(@D)
	@awk -v cell=$(MASKS_CELL) -v shift=$(MASKS_SHIFT) \
	    '!moved && $$1 == "-" && $$2 == cell && $$5 == "PLACED" { $$7 += shift; moved = 1 } { print } \
	     END { if (!moved) { print "masks-inject: no placed cell " cell > "/dev/stderr"; exit 1 } }' \
	    $(ECO_BASE)/final.def > $@
	@echo "masks-inject: $(MASKS_CELL) moved by $(MASKS_SHIFT) DEF units in $@"

$(MASKS_INJECT)/final.gds: $(MASKS_INJECT)/final.def scripts/merge_gds.py
	$(merge_gds)

masks-inject: $(MASKS_INJECT)/final.gds scripts/gds_layers.py
	@$(PYTHON_EXE) scripts/gds_layers.py $(ECO_BASE)/final.gds $< --top $(PNR_TOP) --threads $(THREADS) > $(MASKS_INJECT)/gds_layers.log 2>&1; \
	status=$$?; grep "^gds_layers: \(FAIL\|PASS\)" $(MASKS_INJECT)/gds_layers.log; \
	if [ $$status = 1 ] && grep -q "^gds_layers: FAIL layers other than metal and via layers differ: .*2/0 FIN" $(MASKS_INJECT)/gds_layers.log; then \
	    echo "masks-inject: PASS, the comparison fails on the moved cell's base layers"; \
	else echo "masks-inject: FAIL, the comparison exited $$status on a moved cell, log in $(MASKS_INJECT)/gds_layers.log"; exit 1; fi

# Global-route usage by region beside umeara_nx's, each region's expectation scaled by its loss of width
# The base is release 1.1's global route, which release 1.2 keeps (umeara_nx's make base builds it).
.PHONY: region-table

REGION_BASE_DIR ?= build/base/build/pnr

region-table: scripts/region_table.py
	$(MAKE) --no-print-directory region-congestion LEVEL=umeara_nx REGION_DIR=$(REGION_BASE_DIR)
	$(MAKE) --no-print-directory region-congestion
	$(PYTHON) scripts/region_table.py --base $(REGION_BASE_DIR)/5_1_grt_regions.tsv \
	    --level $(PNR_DIR)/5_1_grt_regions.tsv --level-name $(LEVEL)
