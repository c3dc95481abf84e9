# Engineering changes with laypnr

ECO ?= rehearsal
ECO_BASE ?= $(PNR_DIR)
ECO_DIR = $(BUILD)/eco/$(ECO)
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_CFG ?= signoff/umeara_nx_eco.toml

.PHONY: eco eco-rehearsal

# The change's layout folder holds the same views and routed reports as the final stage's
eco: $(ECO_DIR)/final.gds $(addprefix $(ECO_DIR)/,$(FINAL_REPORTS))

# Stamp the change, its scripts and the base database by content
# The base is read as it stands and never rebuilt from here, so its hash goes into
# the stamp's settings instead of a make dependency on the layout stages.
$(ECO_STAMPS)/eco: STAMP_SETTINGS = start=$(shell sha256sum $(ECO_BASE)/final.odb 2>/dev/null | cut -c1-64)
$(ECO_STAMPS)/eco: eco/$(ECO).tcl flow/eco.tcl flow/views.tcl flow/corners.tcl flow/lib.tcl \
    $(PNR_SDC) constraints/reduced.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(ECO_STAMPS)/final_gds: scripts/merge_gds.py FORCE
	$(content_stamp)

$(ECO_STAMPS)/final_timing: $(FINAL_TIMING_INPUTS) FORCE
	$(content_stamp)

$(foreach mode,$(PNR_MODES),$(ECO_STAMPS)/clock_$(mode)): $(ECO_STAMPS)/clock_%: $(CLOCK_REPORT_INPUTS) constraints/%.sdc FORCE
	$(content_stamp)

# Apply the change to the base, reroute, check and write the views
$(ECO_DIR)/final.odb: $(ECO_STAMPS)/eco
	@test -f $(ECO_BASE)/final.odb || { echo "eco: no base database $(ECO_BASE)/final.odb (make final)"; exit 1; }
	@echo "eco: $(ECO) on $(ECO_BASE)/final.odb, log in $(ECO_DIR)/eco.log"
	@FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) PNR_DIR=$(ECO_BASE) PNR_TOP=$(PNR_TOP) PNR_SDC=$(PNR_SDC) ECO_CHANGE=eco/$(ECO).tcl \
	    ECO_DIR=$(ECO_DIR) laypnr -threads $(THREADS) -no_splash -exit flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_DIR)/eco.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_DIR)/final_drc.rpt: $(ECO_DIR)/final.odb ;

# GDS merge and routed reports, as for the final stage
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(ECO_STAMPS)/final_gds
	$(merge_gds)

$(ECO_DIR)/final_timing_%.rpt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(ECO_STAMPS)/final_timing
	$(final_timing_report)

$(ECO_DIR)/final_clock_%.rpt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(ECO_STAMPS)/clock_%
	$(final_clock_report)

$(ECO_DIR)/final_clock_reduced.rpt: $(ECO_DIR)/final_clock_full.rpt

# The rehearsal and the whole sign-off of its layout against the level's own layout
eco-rehearsal: final
	$(MAKE) eco ECO=rehearsal
	signoff run $(ECO_CFG) -D layout=$(BUILD)/eco/rehearsal -D release=$(ECO_BASE) \
	    -j $(THREADS) --out $(BUILD)/signoff/eco_rehearsal
