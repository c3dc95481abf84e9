# Synthesis with gatesyn

REPL_WINDOW ?= 8
THREADS ?= 8
SYNTH_THREADS ?= 4
SYNTH_SLVT ?= 0
SYNTH_DIR ?= build/synth
SYNTH_TOP ?= umeara_nx
SYNTH_FILELIST ?= rtl/files.f
SYNTH_SOURCES := $(SYNTH_FILELIST) $(shell sed -e 's/#.*//' $(SYNTH_FILELIST) 2>/dev/null)
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: synth synth-size synth-window FORCE

synth: $(SYNTH_NETLIST)

# Content stamps
# A stage depends on a stamp that holds the hashes of its input files and of the
# settings in STAMP_SETTINGS. The stamp is rewritten only when that text changes,
# so touched files or a fresh checkout over a kept build folder rebuild nothing.
# The layout and hand-off includes use the same recipe.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^) && echo "settings: $(STAMP_SETTINGS)"; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

FORCE:

# Rebuild when the window changes
$(SYNTH_DIR)/window: synth-window
	@mkdir -p $(SYNTH_DIR)
	@echo $(REPL_WINDOW) | cmp -s - $@ || echo $(REPL_WINDOW) > $@

$(SYNTH_DIR)/stamps/synth: STAMP_SETTINGS = SYNTH_SLVT=$(SYNTH_SLVT)$(if $(filter-out umeara_nx,$(SYNTH_TOP)), SYNTH_TOP=$(SYNTH_TOP))
$(SYNTH_DIR)/stamps/synth: $(SYNTH_SOURCES) $(SYNTH_DIR)/window tools/synth.tcl constraints/full.sdc FORCE
	$(content_stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/stamps/synth
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(SYNTH_TOP), REPL_WINDOW=$(REPL_WINDOW), log in $(SYNTH_DIR)/synth.log"
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(REPL_WINDOW) $(SYNTH_THREADS) $(SYNTH_SLVT) \
	    $(SYNTH_TOP) $(SYNTH_FILELIST) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^synth:" $(SYNTH_DIR)/synth.log

# Size runs at every replication window, one folder each
synth-size:
	@for window in 4 8 16; do \
	    echo "synth-size: REPL_WINDOW=$$window"; \
	    $(MAKE) --no-print-directory -f tools/synth.mk synth REPL_WINDOW=$$window SYNTH_DIR=build/synth/window_$$window || exit 1; \
	done
