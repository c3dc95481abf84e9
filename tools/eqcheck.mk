# Equivalence check with eqcheck

NETLIST ?= $(or $(PNR_DIR),build/pnr)/3_place.v
EQ_TOP = $(or $(SYNTH_TOP),umeara_nx)
EQ_SYNTH_DIR = $(or $(SYNTH_DIR),build/synth)
EQ_THREADS ?= 4
EQ_WALL ?= 3600
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(EQ_LIB_DIR)/fakeram7_256x256.lib
EQ_COMMA := ,
EQ_SPACE := $(subst ,, )
EQ_LIB_LIST = $(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))

.PHONY: equivalence

# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below. The scan outputs are taken
# off both sides, and scan_en is held at 0, so scan is compared in functional mode.
# The derivative's top fixes its window, so only umeara_nx takes REPL_WINDOW.
equivalence: $(NETLIST) $(EQ_SYNTH_DIR)/stages/hints.lec
	@test -n "$(realpath $(BUILD))" || { echo "eqcheck: no build folder $(BUILD)"; exit 1; }
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: reference from the RTL of $(EQ_TOP), REPL_WINDOW=$(REPL_WINDOW)"
	gatesyn ref --top $(EQ_TOP) $(if $(filter umeara_nx,$(EQ_TOP)),-G REPL_WINDOW=$(REPL_WINDOW)) \
	    $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v \
	    -f $(or $(SYNTH_FILELIST),rtl/files.f) > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	python3 tools/strip_ports.py $(NETLIST) $(EQ_DIR)/in/netlist.v scan_out
	cp -r $(EQ_SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" \
	    -e "s|@TOP@|$(EQ_TOP)|g" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL)|" tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	@echo "eqcheck: $(NETLIST) against the RTL, log in $(EQ_DIR)/eqcheck.log"
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	    if [ $$status -eq 0 ]; then echo "eqcheck: PASS"; else echo "eqcheck: FAIL (exit $$status)"; exit 1; fi
