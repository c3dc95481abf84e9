# Hand-off views with laypnr

PNR_DIR ?= build/pnr
HANDOFF_LAYOUT ?= $(PNR_DIR)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_TOP = $(PNR_TOP)
HANDOFF_MODES = full reduced shift
HANDOFF_CORNERS = SS FF
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps
HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) PNR_DIR=$(HANDOFF_LAYOUT) PNR_TOP=$(HANDOFF_TOP) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(mode)_$(corner).lib))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(mode).sdc)
HANDOFF_WRAPPER = $(HANDOFF_DIR)/check/$(HANDOFF_TOP)_model.v
HANDOFF_PORT_REPORTS = $(foreach side,block model,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_DIR)/check/$(side)_$(mode)_$(corner).txt)))

# Run one session into its own log
# $(1) log name, $(2) script, $(3) settings
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/log $(@D)
	@echo "handoff: $(1), log in $(HANDOFF_DIR)/log/$(1).log"
	@$(HANDOFF_ENV) $(3) laypnr -threads $(THREADS) -no_splash -exit $(2) > $(HANDOFF_DIR)/log/$(1).log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/log/$(1).log; exit 1; }
	@grep "^flow:" $(HANDOFF_DIR)/log/$(1).log || true
endef

# Abstract and physical netlist
$(HANDOFF_STAMPS)/abstract: flow/handoff_abstract.tcl flow/lib.tcl FORCE
	$(content_stamp)

define handoff_abstract_rule
$(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/$(HANDOFF_TOP)_physical.v &: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_STAMPS)/abstract
	$$(call handoff_session,abstract,flow/handoff_abstract.tcl)
endef

# Timing model of each mode and corner, from constraints without driving cells,
# and the port reports that check it against the routed block
# $(1) mode
define handoff_mode_stamps
$(HANDOFF_STAMPS)/timing_$(1): flow/handoff_timing.tcl flow/lib.tcl $(HANDOFF_DIR)/run/$(1).sdc FORCE
	$$(content_stamp)

$(HANDOFF_STAMPS)/block_$(1): scripts/handoff_ports.tcl flow/lib.tcl $(HANDOFF_DIR)/check/compare_block_$(1).sdc FORCE
	$$(content_stamp)

$(HANDOFF_STAMPS)/model_$(1): scripts/handoff_ports.tcl flow/lib.tcl $(HANDOFF_DIR)/check/compare_model_$(1).sdc \
    $(HANDOFF_WRAPPER) FORCE
	$$(content_stamp)
endef

# $(1) mode, $(2) corner
define handoff_corner_rules
$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1)_$(2).lib: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.spef $(HANDOFF_STAMPS)/timing_$(1)
	$$(call handoff_session,timing_$(1)_$(2),flow/handoff_timing.tcl,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/run/$(1).sdc HANDOFF_SPEF=$(HANDOFF_LAYOUT)/final.spef HANDOFF_OUTPUT=$$@)

$(HANDOFF_DIR)/check/block_$(1)_$(2).txt: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.spef $(HANDOFF_STAMPS)/block_$(1)
	$$(call handoff_session,block_$(1)_$(2),scripts/handoff_ports.tcl,HANDOFF_SIDE=block HANDOFF_CORNER=$(2) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/check/compare_block_$(1).sdc HANDOFF_SPEF=$(HANDOFF_LAYOUT)/final.spef HANDOFF_REPORT=$$@)

$(HANDOFF_DIR)/check/model_$(1)_$(2).txt: $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1)_$(2).lib $(HANDOFF_STAMPS)/model_$(1)
	$$(call handoff_session,model_$(1)_$(2),scripts/handoff_ports.tcl,HANDOFF_SIDE=model HANDOFF_CORNER=$(2) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/check/compare_model_$(1).sdc HANDOFF_LIB=$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1)_$(2).lib \
	    HANDOFF_WRAPPER=$(HANDOFF_WRAPPER) HANDOFF_REPORT=$$@)
endef

# Constraints of each mode as the layout tool resolves them at the slow corner
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STAMPS)/sdc_$(mode)): $(HANDOFF_STAMPS)/sdc_%: flow/handoff_timing.tcl flow/lib.tcl constraints/%.sdc FORCE
	$(content_stamp)

define handoff_sdc_rule
$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.sdc: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.spef $(HANDOFF_STAMPS)/sdc_%
	$$(call handoff_session,sdc_$$*,flow/handoff_timing.tcl,HANDOFF_MODE=$$* HANDOFF_CORNER=SS \
	    HANDOFF_SDC=constraints/$$*.sdc HANDOFF_SPEF=$(HANDOFF_LAYOUT)/final.spef HANDOFF_OUTPUT=$$@)
endef

# Define the rules that carry the top's name
# The views are named after PNR_TOP, which a later include sets, so the Makefile
# expands this once every include has been read.
define handoff_rules
$(eval $(handoff_abstract_rule))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_stamps,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(mode),$(corner)))))
$(eval $(handoff_sdc_rule))
endef
