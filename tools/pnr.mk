# Layout with laypnr

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/umeara_nx.v
PNR_SDC ?= constraints/flow.sdc
PNR_MODES ?= full reduced
PYTHON_EXE ?= python3
PNR_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC)
PNR_RUN = $(PNR_ENV) laypnr -threads $(THREADS) -no_splash -exit

# Run one stage script into its own log
# $(1) stage, $(2) script
define pnr_stage
	@mkdir -p $(PNR_DIR)
	@echo "pnr: $(1), log in $(PNR_DIR)/$(1).log"
	@$(PNR_RUN) $(2) > $(PNR_DIR)/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }
	@grep "^flow:" $(PNR_DIR)/$(1).log | grep -v "^flow: plain" || true
endef

.PHONY: place cts picture

place: $(PNR_DIR)/3_place.odb $(foreach mode,$(PNR_MODES),$(PNR_DIR)/3_place_$(mode).rpt) \
    $(foreach mode,full reduced shift,$(PNR_DIR)/3_place_checks_$(mode).log)

cts: $(PNR_DIR)/4_cts.odb $(foreach mode,$(PNR_MODES),$(PNR_DIR)/4_cts_clock_$(mode).rpt)

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(PNR_SDC) flow/lib.tcl flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl
	$(call pnr_stage,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb flow/scan.tcl
	$(call pnr_stage,2_scan,flow/scan.tcl)

$(PNR_DIR)/3_1_gplace.odb: $(PNR_DIR)/2_scan.odb flow/place.tcl
	$(call pnr_stage,3_1_gplace,flow/place.tcl)

$(PNR_DIR)/3_2_stitch.odb: $(PNR_DIR)/3_1_gplace.odb flow/stitch.tcl
	$(call pnr_stage,3_2_stitch,flow/stitch.tcl)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_2_stitch.odb flow/legalize.tcl
	$(call pnr_stage,3_place,flow/legalize.tcl)

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb ;

# Time the placed design in each mode at the slow corner
$(PNR_DIR)/3_place_%.rpt: $(PNR_DIR)/3_place.odb flow/report.tcl constraints/%.sdc
	@echo "pnr: placed timing, $* mode"
	@$(PNR_ENV) PNR_STAGE=3_place PNR_MODE=$* PNR_REPORT=$@ laypnr -threads $(THREADS) -no_splash -exit flow/report.tcl \
	    > $(PNR_DIR)/3_place_$*.log 2>&1 || { tail -30 $(PNR_DIR)/3_place_$*.log; exit 1; }
	@grep "^flow:" $(PNR_DIR)/3_place_$*.log

# Gate the placed design in each mode: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies
$(PNR_DIR)/3_place_checks_%.log: $(PNR_DIR)/3_place.odb flow/checks.tcl constraints/%.sdc
	@echo "pnr: placed-design checks, $* mode"
	@$(PNR_ENV) PNR_STAGE=3_place PNR_MODE=$* laypnr -threads $(THREADS) -no_splash -exit flow/checks.tcl \
	    > $@.tmp 2>&1 || { grep "^flow: FAIL" $@.tmp; tail -5 $@.tmp; exit 1; }
	@if grep -E "STA-[0-9]+.*(not found|matches no)|Warning: .*not found" $@.tmp; then \
	    echo "pnr: $* mode constraints name objects that do not exist"; exit 1; fi
	@grep "^flow:" $@.tmp; mv $@.tmp $@

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.odb flow/cts.tcl
	$(call pnr_stage,4_cts,flow/cts.tcl)

$(PNR_DIR)/4_cts.def: $(PNR_DIR)/4_cts.odb ;

# Insertion delay and skew of the trial tree at both corners, full mode first so that
# the reduced run compares the two
$(PNR_DIR)/4_cts_clock_%.rpt: $(PNR_DIR)/4_cts.odb scripts/clock_report.tcl constraints/%.sdc
	@echo "pnr: clock report, $* mode, log in $(PNR_DIR)/4_cts_clock_$*.log"
	@$(PNR_ENV) PNR_STAGE=4_cts PNR_MODE=$* PNR_REPORT=$@ laypnr -threads $(THREADS) -no_splash -exit scripts/clock_report.tcl \
	    > $(PNR_DIR)/4_cts_clock_$*.log 2>&1 || { tail -30 $(PNR_DIR)/4_cts_clock_$*.log; exit 1; }
	@cat $@

$(PNR_DIR)/4_cts_clock_reduced.rpt: $(PNR_DIR)/4_cts_clock_full.rpt

# Draw the placed design
picture: $(PNR_DIR)/3_place.def scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py --def $(PNR_DIR)/3_place.def --png doc/layout.png
