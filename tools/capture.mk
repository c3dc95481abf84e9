# Scan capture: load, capture and unload through the chains of a stitched netlist

# Take the routed netlist unless SCAN_NETLIST is given
CAPTURE_DIR      = $(BUILD)/capture
CAPTURE_NETLIST  = $(if $(filter command line environment,$(origin SCAN_NETLIST)),$(SCAN_NETLIST),$(BUILD)/pnr/final.v)
CAPTURE_RECORD   = $(SCAN_RECORD)
CAPTURE_ARMS     ?= fast slow
CAPTURE_SEED     ?= 1
CAPTURE_PATTERNS ?= 3
CAPTURE_BREAKS   ?= busy=u_sequencer.seq_busy:D errors=u_config_core.errors[1]:D \
                    pready=u_apb_loader.apb_pready:D=presetn pulses=u_clock_control.fast_last:D

POPPY_CAPTURE = poppy sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) \
                -D SCAN_TOP=$(SIM_TOP) --top scan_capture_tb \
                +lengths=$(CAPTURE_DIR)/lengths.hex +positions=$(CAPTURE_DIR)/positions.hex \
                +seed=$(CAPTURE_SEED) +patterns=$(CAPTURE_PATTERNS)
CAPTURE_RTL     = $(POPPY_CAPTURE) --cache $(CAPTURE_DIR)/poppy_rtl -D SCAN_CAPTURE_RTL +incdir+$(CAPTURE_DIR)/map \
                  $(addprefix -v ,$(SIM_CELLS)) $(SIM_MACRO) $(SIM_RTL) tb/scan_capture_tb.sv
CAPTURE_GATES   = $(POPPY_CAPTURE) --cache $(CAPTURE_DIR)/poppy_netlist $(addprefix -v ,$(SCAN_KIT_MODELS)) \
                  -v $(CAPTURE_DIR)/cells_vt.v $(SIM_MACRO) tb/scan_capture_tb.sv

.PHONY: scan-capture scan-capture-inject capture-prepare capture-predict

capture-prepare:
	@test -f $(CAPTURE_NETLIST) && test -f $(CAPTURE_RECORD) \
	  || { echo "scan-capture: FAIL $(CAPTURE_NETLIST) or $(CAPTURE_RECORD) missing"; exit 1; }
	@mkdir -p $(CAPTURE_DIR)/map $(CAPTURE_DIR)/poppy $(CAPTURE_DIR)/bad
	@echo "scan-capture: netlist $(CAPTURE_NETLIST), record $(CAPTURE_RECORD)"
	$(PYTHON) scripts/scan_cells.py --netlist $(CAPTURE_NETLIST) --models $(dir $(firstword $(SCAN_KIT_MODELS))) \
	  --macro fakeram7_256x256 --out $(CAPTURE_DIR)/cells_vt.v
	$(PYTHON) scripts/scan_map.py --netlist $(CAPTURE_NETLIST) --record $(CAPTURE_RECORD) \
	  --map $(CAPTURE_DIR)/map/map.txt --include $(CAPTURE_DIR)/map/scan_capture_map.svh \
	  --positions $(CAPTURE_DIR)/positions.hex --lengths $(CAPTURE_DIR)/lengths.hex

# Predict every arm's capture on the RTL with the loaded state deposited
capture-predict: capture-prepare
	@failed=0; \
	for arm in $(CAPTURE_ARMS); do \
	  log=$(CAPTURE_DIR)/poppy/predict_$$arm.log; \
	  echo "scan-capture: predicting the $$arm arm on the RTL"; \
	  $(CAPTURE_RTL) +arm=$$arm +prediction=$(CAPTURE_DIR)/predict_$$arm.txt > $$log 2>&1; status=$$?; \
	  grep -h "^capture: .* root:\|^capture: .*on none\|ERROR\|FATAL\|error:" $$log | head -n 20 | sed "s/^/scan-capture: /"; \
	  $(call judge_log,$$log,$$arm arm prediction,scan-capture); \
	done; \
	[ $$failed = 0 ]

scan-capture: capture-predict
	@failed=0; \
	for arm in $(CAPTURE_ARMS); do \
	  log=$(CAPTURE_DIR)/poppy/capture_$$arm.log; \
	  echo "scan-capture: loading, capturing and unloading with the $$arm arm"; \
	  $(CAPTURE_GATES) $(CAPTURE_NETLIST) +arm=$$arm +prediction=$(CAPTURE_DIR)/predict_$$arm.txt \
	    > $$log 2>&1; status=$$?; \
	  grep -h "^capture: .* root:\|pulses\|differ\|ERROR\|FATAL\|error:" $$log | head -n 40 | sed "s/^/scan-capture: /"; \
	  $(call judge_log,$$log,$$arm arm capture,scan-capture); \
	done; \
	[ $$failed = 0 ]

# Negative runs on the fast arm, each of which must fail
# A flop name that does not parse stops the mapping, and one that names no RTL register stops
# the RTL run. The broken netlist copies and a prediction with one bit flipped fail the comparison.
scan-capture-inject: CAPTURE_ARMS := fast
scan-capture-inject: capture-predict
	@set -o noglob; missed=0; arm=fast; \
	good=$(CAPTURE_DIR)/predict_$$arm.txt; \
	sed 's/\\u_config_core\.ack\$$_DFF_P_ /\\u_config_core.ack$$_DFF_P_spare /' $(CAPTURE_NETLIST) \
	  > $(CAPTURE_DIR)/bad/unparsed.v; \
	if $(PYTHON) scripts/scan_map.py --netlist $(CAPTURE_DIR)/bad/unparsed.v --record $(CAPTURE_RECORD) \
	     --map $(CAPTURE_DIR)/bad/map.txt --include $(CAPTURE_DIR)/bad/scan_capture_map.svh \
	     --positions $(CAPTURE_DIR)/bad/positions.hex --lengths $(CAPTURE_DIR)/bad/lengths.hex \
	     > $(CAPTURE_DIR)/bad/unparsed.log; then \
	  echo "scan-capture-inject: MISSED by the mapping: an unparsed flop name"; missed=$$((missed + 1)); \
	else \
	  grep FAIL $(CAPTURE_DIR)/bad/unparsed.log | sed "s/^/scan-capture-inject: /"; \
	fi; \
	sed 's/\\u_config_core\.ack\$$_DFF_P_ /\\u_config_core.ack_spare$$_DFF_P_ /' $(CAPTURE_NETLIST) \
	  > $(CAPTURE_DIR)/bad/unknown.v; \
	mkdir -p $(CAPTURE_DIR)/bad/map; \
	$(PYTHON) scripts/scan_map.py --netlist $(CAPTURE_DIR)/bad/unknown.v --record $(CAPTURE_RECORD) \
	  --map $(CAPTURE_DIR)/bad/map/map.txt --include $(CAPTURE_DIR)/bad/map/scan_capture_map.svh \
	  --positions $(CAPTURE_DIR)/bad/positions.hex --lengths $(CAPTURE_DIR)/bad/lengths.hex \
	  > $(CAPTURE_DIR)/bad/unknown_map.log; \
	log=$(CAPTURE_DIR)/poppy/predict_unknown.log; \
	$(subst +incdir+$(CAPTURE_DIR)/map,+incdir+$(CAPTURE_DIR)/bad/map,$(CAPTURE_RTL)) +arm=$$arm \
	  +prediction=$(CAPTURE_DIR)/bad/predict_unknown.txt > $$log 2>&1; status=$$?; \
	if [ "$$status" = 0 ] && ! grep -q "BENCH FAIL" $$log; then \
	  echo "scan-capture-inject: MISSED by the RTL run: a flop named after no RTL register"; missed=$$((missed + 1)); \
	else \
	  grep -h -m 3 "ack_spare" $$log | sed "s/^/scan-capture-inject: /"; \
	  echo "scan-capture-inject: caught a flop named after no RTL register (exit $$status)"; \
	fi; \
	awk 'NR == 2 { for (i = 101; i <= length($$3); i++) { c = substr($$3, i, 1); \
	       if (c == "0" || c == "1") { $$3 = substr($$3, 1, i - 1) (c == "0" ? "1" : "0") substr($$3, i + 1); \
	       print "flipped pattern " $$1 " chain " $$2 " position " i - 1 > "/dev/stderr"; break } } } { print }' \
	  $$good > $(CAPTURE_DIR)/bad/predict_flipped.txt 2> $(CAPTURE_DIR)/bad/flipped.log; \
	sed "s/^/scan-capture-inject: /" $(CAPTURE_DIR)/bad/flipped.log; \
	for break in flipped $(CAPTURE_BREAKS); do \
	  name=$${break%%=*}; target=$${break#*=}; log=$(CAPTURE_DIR)/poppy/capture_$$name.log; \
	  if [ $$name = flipped ]; then \
	    netlist=$(CAPTURE_NETLIST); prediction=$(CAPTURE_DIR)/bad/predict_flipped.txt; \
	  else \
	    netlist=$(CAPTURE_DIR)/bad/tie_$$name.v; prediction=$$good; \
	    $(PYTHON) scripts/scan_break.py --netlist $(CAPTURE_NETLIST) --mode tie --target $$target \
	      --out $$netlist | sed "s/^/scan-capture-inject: /" || exit 1; \
	  fi; \
	  $(CAPTURE_GATES) $$netlist +arm=$$arm +prediction=$$prediction > $$log 2>&1; status=$$?; \
	  grep -h "^capture: pattern .* position\|differ\|ERROR.*root pulses\|BENCH" $$log | head -n 8 | sed "s/^/scan-capture-inject: /"; \
	  if [ "$$status" = 0 ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "scan-capture-inject: MISSED $$name"; missed=$$((missed + 1)); \
	  else \
	    echo "scan-capture-inject: caught $$name (exit $$status)"; \
	  fi; \
	done; \
	[ $$missed = 0 ]
