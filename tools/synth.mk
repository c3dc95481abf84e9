# Synthesis with gatesyn

REPL_WINDOW ?= 8
THREADS ?= 8
SYNTH_THREADS ?= 4
SYNTH_SLVT ?= 0
SYNTH_DIR ?= build/synth
SYNTH_SOURCES := rtl/files.f $(shell sed -e 's/#.*//' rtl/files.f 2>/dev/null)
SYNTH_NETLIST := $(SYNTH_DIR)/umeara_nx.v

.PHONY: synth synth-size synth-window

synth: $(SYNTH_NETLIST)

# Rebuild when the window changes
$(SYNTH_DIR)/window: synth-window
	@mkdir -p $(SYNTH_DIR)
	@echo $(REPL_WINDOW) | cmp -s - $@ || echo $(REPL_WINDOW) > $@

$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(SYNTH_DIR)/window tools/synth.tcl constraints/full.sdc
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: REPL_WINDOW=$(REPL_WINDOW), log in $(SYNTH_DIR)/synth.log"
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(REPL_WINDOW) $(SYNTH_THREADS) $(SYNTH_SLVT) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^synth:" $(SYNTH_DIR)/synth.log

# Size runs at every replication window, one folder each
synth-size:
	@for window in 4 8 16; do \
	    echo "synth-size: REPL_WINDOW=$$window"; \
	    $(MAKE) --no-print-directory -f tools/synth.mk synth REPL_WINDOW=$$window SYNTH_DIR=build/synth/window_$$window || exit 1; \
	done
