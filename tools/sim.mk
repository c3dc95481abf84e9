# Simulation: testbench runs in Poppy and in Verilator

SIM_DIR       := $(BUILD)/tb
SIM_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_MACRO     := model/fakeram7_256x256.sv
SIM_PERIOD_NS ?= 0.8889

# Level's top, its RTL and its bench
SIM_TOP       := $(or $(SYNTH_TOP),umeara_nx)
SIM_RTL       := $(shell sed -e 's/#.*//' $(or $(SYNTH_FILELIST),rtl/files.f) 2>/dev/null)
SIM_BENCH     := tb/$(SIM_TOP)_tb.sv

# Bench runs as test/seed, the same list as the sign-off bench runs
# power_up opens its run, because it must start at time 0.
SIM_RUNS ?= workload/1 gaps/2 random/3 stop_drain/4 rate_restart/5 settings/6 core_reset,held_reset/7,17 \
            apb_reset,reset_read/8,16 rate_switch/9 slow_random/10 power_up,registers,window/15,11,14 \
            capture,scan_schedule/12,13
RATEMUX_SEEDS ?= 1 2 3 4

# Rate multiplexer runs with nominal synchronizers and with the settling model holding 50% of changes
RATEMUX_SETTLE ?= 0 50
RATEMUX_FILES  := tb/umeara_sync_settle.sv tb/rate_mux_tb.sv

# The kit's gate and clock-gate models carry timing checks meant for netlists, so RTL runs drop them
POPPY_SIM := poppy sim --timescale 1ns/1ps -nospecify --cache $(SIM_DIR)/poppy_cache \
             $(addprefix -v ,$(SIM_CELLS))

VERILATOR_DIR   := $(SIM_DIR)/verilator
VERILATOR_FLAGS := --binary --timing -j $(THREADS) --timescale 1ns/1ps -Itb -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-SPECIFYIGN -Wno-ZERODLY

# Judge a run log: the last line must be BENCH PASS (the simulator's own trailer lines start with "- ")
define judge_log
	if [ "$$status" = 0 ] && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then \
	  echo "$(3): PASS $(2)"; \
	else \
	  echo "$(3): FAIL $(2) (see $(1))"; failed=$$((failed + 1)); \
	fi
endef

.PHONY: sim sim-netlist ratemux fourstate sim-verilator

sim:
	@test -f $(SIM_BENCH) || { echo "sim: FAIL no bench $(SIM_BENCH) for $(SIM_TOP)"; exit 1; }
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%/*}; seed=$${run#*/}; log=$(SIM_DIR)/poppy/$$test.$$seed.log; \
	  echo "sim: running $$test seed $$seed"; \
	  $(POPPY_SIM) --top $(SIM_TOP)_tb $(SIM_MACRO) $(SIM_RTL) $(SIM_BENCH) \
	    +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  grep -h "^FIGURE" $$log | sed "s/^/sim: $$test: /"; \
	  $(call judge_log,$$log,$$test seed $$seed,sim); \
	done; \
	[ $$failed = 0 ] || { echo "sim: $$failed runs failed"; exit 1; }

# Bench runs on a netlist, with the kit's RVT models and their LVT and SLVT twins
SIM_NETLIST ?= $(BUILD)/pnr/final.v
SIM_NETLIST_DIR = $(SIM_DIR)/netlist

sim-netlist:
	@test -f $(SIM_NETLIST) || { echo "sim-netlist: FAIL no netlist $(SIM_NETLIST)"; exit 1; }
	@mkdir -p $(SIM_NETLIST_DIR)/poppy
	$(PYTHON) scripts/scan_cells.py --netlist $(SIM_NETLIST) --models $(dir $(firstword $(SCAN_KIT_MODELS))) \
	  --macro fakeram7_256x256 --out $(SIM_NETLIST_DIR)/cells_vt.v
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%/*}; seed=$${run#*/}; log=$(SIM_NETLIST_DIR)/poppy/$$test.$$seed.log; \
	  echo "sim-netlist: running $$test seed $$seed on $(SIM_NETLIST)"; \
	  poppy sim --timescale 1ns/1ps -nospecify --cache $(SIM_NETLIST_DIR)/poppy_cache \
	    $(addprefix -v ,$(SCAN_KIT_MODELS)) -v $(SIM_NETLIST_DIR)/cells_vt.v --top $(SIM_TOP)_tb \
	    $(SIM_MACRO) $(SIM_NETLIST) $(SIM_BENCH) +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  grep -h "ID reads\|BENCH FAIL" $$log | head -3 | sed "s/^/sim-netlist: $$test: /"; \
	  $(call judge_log,$$log,$$test seed $$seed,sim-netlist); \
	done; \
	[ $$failed = 0 ] || { echo "sim-netlist: $$failed runs failed"; exit 1; }

ratemux:
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; \
	for seed in $(RATEMUX_SEEDS); do \
	  for settle in $(RATEMUX_SETTLE); do \
	    log=$(SIM_DIR)/poppy/ratemux.$$seed.settle$$settle.log; \
	    echo "ratemux: running seed $$seed, synchronizer hold $$settle%"; \
	    $(POPPY_SIM) --seed $$seed --top rate_mux_tb $(RTL_FILES) $(RATEMUX_FILES) +seed=$$seed +settle=$$settle \
	      > $$log 2>&1; status=$$?; \
	    grep -h "^captures\|shortest\|synchronizer model\|late change\|duty-cycle\|^switch\|^release\|BENCH FAIL" $$log \
	      | sed "s/^/ratemux: seed $$seed hold $$settle%: /"; \
	    $(call judge_log,$$log,seed $$seed hold $$settle%,ratemux); \
	  done; \
	done; \
	[ $$failed = 0 ] || { echo "ratemux: $$failed runs failed"; exit 1; }

# Four-state runs from unknown: every register and the macros start X. In the arms-off runs the clock
# control alone starts from zeros, so the arms are off at power-up and the root never runs in the first
# reset. An unknown arm enable would clock the core with X edges and clear the port registers early.
FOURSTATE_SEEDS  ?= 1 2 3
FOURSTATE_STARTS ?= unknown arms-off

fourstate:
	@test -f $(SIM_BENCH) || { echo "fourstate: FAIL no bench $(SIM_BENCH) for $(SIM_TOP)"; exit 1; }
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; \
	for start in $(FOURSTATE_STARTS); do \
	  for seed in $(FOURSTATE_SEEDS); do \
	    log=$(SIM_DIR)/poppy/fourstate.$$start.$$seed.log; \
	    case $$start in \
	      arms-off) options="--two-state=0 --two-state-module umeara_clock_control"; plusargs=+arms_off ;; \
	      *) options=""; plusargs="" ;; \
	    esac; \
	    echo "fourstate: running from $$start, seed $$seed"; \
	    $(POPPY_SIM) $$options --top $(SIM_TOP)_tb $(SIM_MACRO) $(SIM_RTL) $(SIM_BENCH) \
	      +test=fourstate +seed=$$seed +period_ns=$(SIM_PERIOD_NS) $$plusargs > $$log 2>&1; status=$$?; \
	    grep -h "power-up\|edge 7\|held\|ERROR\|assertion" $$log | sed "s/^/fourstate: $$start seed $$seed: /"; \
	    $(call judge_log,$$log,four-state run from $$start seed $$seed,fourstate); \
	  done; \
	done; \
	[ $$failed = 0 ] || { echo "fourstate: $$failed runs failed"; exit 1; }

# Power-up runs, each from a random two-state start of the config core
# A core access at power-up must be refused at once whatever the core registers hold, and only a start
# with core_alive at 1 shows a fault, so one run proves little. The rest of the top starts unknown, because
# a two-state start of the whole top trips the output gate assertion, which skips only unknown power-up
# values. The start number is also the bench seed.
POWER_UP_STARTS ?= $(shell seq 1 20)

.PHONY: power-up sim-w4

power-up:
	@test -f $(SIM_BENCH) || { echo "power-up: FAIL no bench $(SIM_BENCH) for $(SIM_TOP)"; exit 1; }
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; \
	for start in $(POWER_UP_STARTS); do \
	  log=$(SIM_DIR)/poppy/power_up.start$$start.log; \
	  echo "power-up: running from random start $$start"; \
	  $(POPPY_SIM) --two-state=random:$$start --two-state-module umeara_config_core --top $(SIM_TOP)_tb $(SIM_MACRO) \
	    $(SIM_RTL) $(SIM_BENCH) +test=power_up +seed=$$start +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  grep -h "STATUS read held\|BENCH FAIL \[" $$log | sed "s/^/power-up: start $$start: /"; \
	  $(call judge_log,$$log,random start $$start,power-up); \
	done; \
	[ $$failed = 0 ] || { echo "power-up: $$failed of $(words $(POWER_UP_STARTS)) starts failed"; exit 1; }

# Register and window runs of umeara_nx at window 4, through the bench's window-4 top
SIM_W4_RUNS ?= registers,window/11,14

sim-w4:
	@$(MAKE) --no-print-directory sim LEVEL=umeara_nx SIM_TOP=umeara_nx_w4 SIM_DIR=$(SIM_DIR)/w4 SIM_RUNS="$(SIM_W4_RUNS)"

$(VERILATOR_DIR)/V$(SIM_TOP)_tb: $(SIM_BENCH) $(SIM_MACRO) $(SIM_RTL)
	@mkdir -p $(VERILATOR_DIR)
	verilator $(VERILATOR_FLAGS) --top-module $(SIM_TOP)_tb -Mdir $(VERILATOR_DIR) \
	  $(SIM_CELLS) $(SIM_MACRO) $(SIM_RTL) $(SIM_BENCH) > $(VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(VERILATOR_DIR)/build.log; exit 1; }

sim-verilator: $(VERILATOR_DIR)/V$(SIM_TOP)_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  test=$${run%/*}; seed=$${run#*/}; log=$(VERILATOR_DIR)/$$test.$$seed.log; \
	  start=$$(date +%s%N); \
	  $(VERILATOR_DIR)/V$(SIM_TOP)_tb +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  echo "sim-verilator: $$test took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	  $(call judge_log,$$log,$$test seed $$seed,sim-verilator); \
	done; \
	[ $$failed = 0 ] || { echo "sim-verilator: $$failed runs failed"; exit 1; }

# Scan shift through every chain of the placed netlist
# The netlist is read where the layout flow left it (make place), so the scan runs never
# start a layout step themselves.
SCAN_DIR        := $(BUILD)/scan
SCAN_NETLIST    ?= $(BUILD)/pnr/3_place.v
SCAN_RECORD     ?= $(BUILD)/pnr/scan_chains.txt
SCAN_NON_SCAN   ?= 78
SCAN_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_BREAKS     ?= swap=swap:2:100,5:400 cut=cut:9:300 invert=invert:12:500 \
                   enable=tie:u_middle.u_sram_2.u_macro:ce_in busy=tie:u_sequencer.seq_busy:D \
                   landing=tie:u_landing.land_we[0]:D=rst_n ready=tie:u_apb_loader.apb_pready:D=presetn \
                   $(SCAN_BREAKS_$(REPL_WINDOW))

# Break a macro that only the window-16 level has, so its enables are seen to be watched
SCAN_BREAKS_16  ?= window16=tie:u_replication.window_16.u_sram_7.u_macro:we_in
SCAN_MACROS     := $(SCAN_DIR)/scan_shift_macros.svh

# The kit models only RVT cells; scan_cells.py renames their twins for the LVT and SLVT masters
POPPY_SCAN := poppy sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) \
              --cache $(SCAN_DIR)/poppy_cache $(addprefix -v ,$(SCAN_KIT_MODELS)) -v $(SCAN_DIR)/cells_vt.v \
              -D SCAN_TOP=$(SIM_TOP) -D SCAN_WINDOW=$(REPL_WINDOW) +incdir+$(SCAN_DIR) \
              --top scan_shift_tb $(SIM_MACRO) tb/scan_shift_tb.sv +lengths=$(SCAN_DIR)/chain_lengths.hex

.PHONY: scan-sim scan-sim-inject scan-prepare

scan-prepare:
	@test -f $(SCAN_NETLIST) && test -f $(SCAN_RECORD) \
	  || { echo "scan-sim: FAIL $(SCAN_NETLIST) or $(SCAN_RECORD) missing (make place)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/poppy $(SCAN_DIR)/bad
	$(PYTHON) scripts/scan_cells.py --netlist $(SCAN_NETLIST) --models $(dir $(firstword $(SCAN_KIT_MODELS))) \
	  --macro fakeram7_256x256 --out $(SCAN_DIR)/cells_vt.v

scan-sim: scan-prepare
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --record $(SCAN_RECORD) \
	  --non-scan $(SCAN_NON_SCAN) --lengths $(SCAN_DIR)/chain_lengths.hex --macro-include $(SCAN_MACROS)
	@failed=0; log=$(SCAN_DIR)/poppy/scan_shift.log; \
	echo "scan-sim: shifting through $(SCAN_NETLIST)"; \
	$(POPPY_SCAN) $(SCAN_NETLIST) > $$log 2>&1; status=$$?; \
	grep -h "^scan:\|ERROR\|FATAL" $$log | sed "s/^/scan-sim: /"; \
	$(call judge_log,$$log,scan shift,scan-sim); \
	[ $$failed = 0 ]

# Negative runs: each broken copy must fail the chain trace and the shift, except that the
# copies with a pin tied to scan_en leave the chains whole and only the shift sees them
scan-sim-inject: scan-prepare
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --record $(SCAN_RECORD) \
	  --non-scan $(SCAN_NON_SCAN) --lengths $(SCAN_DIR)/chain_lengths.hex --macro-include $(SCAN_MACROS) \
	  > $(SCAN_DIR)/chains.log
	@set -o pipefail -o noglob; missed=0; \
	if $(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --record $(SCAN_RECORD) \
	     --non-scan $$(($(SCAN_NON_SCAN) - 1)) > $(SCAN_DIR)/bad/chains_count.log; then \
	  echo "scan-sim-inject: MISSED by the chain trace: a wrong non-scan count"; missed=$$((missed + 1)); \
	else \
	  grep "FAIL" $(SCAN_DIR)/bad/chains_count.log | sed "s/^/scan-sim-inject: /"; \
	fi; \
	for break in $(SCAN_BREAKS); do \
	  name=$${break%%=*}; rest=$${break#*=}; mode=$${rest%%:*}; links=$${rest#*:}; \
	  copy=$(SCAN_DIR)/bad/3_place_$$name.v; log=$(SCAN_DIR)/poppy/scan_shift_$$name.log; \
	  $(PYTHON) scripts/scan_break.py --netlist $(SCAN_NETLIST) --mode $$mode \
	    $$(echo $$links | tr ',' ' ' | sed 's/[^ ]*/--target &/g') --out $$copy | sed "s/^/scan-sim-inject: /" \
	    || exit 1; \
	  if [ $$mode = tie ]; then \
	    echo "scan-sim-inject: the chain trace does not read functional pins"; \
	  elif $(PYTHON) scripts/scan_chains.py --netlist $$copy --record $(SCAN_RECORD) \
	       --non-scan $(SCAN_NON_SCAN) > $(SCAN_DIR)/bad/chains_$$name.log; then \
	    echo "scan-sim-inject: MISSED by the chain trace: $$name"; missed=$$((missed + 1)); \
	  else \
	    grep "FAIL" $(SCAN_DIR)/bad/chains_$$name.log | sed "s/^/scan-sim-inject: /"; \
	  fi; \
	  $(POPPY_SCAN) $$copy > $$log 2>&1; status=$$?; \
	  grep -h "ERROR\|expected\|not low\|BENCH" $$log | sed "s/^/scan-sim-inject: /"; \
	  if [ "$$status" = 0 ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "scan-sim-inject: MISSED by the shift: $$name"; missed=$$((missed + 1)); \
	  else \
	    echo "scan-sim-inject: caught $$name (exit $$status)"; \
	  fi; \
	done; \
	[ $$missed = 0 ]
