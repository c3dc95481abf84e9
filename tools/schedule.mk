# Scan schedule: the macros' contents through scan tests and their exit

# Take the routed netlist unless SCAN_NETLIST is given
SCHEDULE_DIR      = $(BUILD)/schedule
SCHEDULE_NETLIST  = $(if $(filter command line environment,$(origin SCAN_NETLIST)),$(SCAN_NETLIST),$(BUILD)/pnr/final.v)
SCHEDULE_RECORD   = $(SCAN_RECORD)
SCHEDULE_RUNS    ?= rtl gates
SCHEDULE_SEED    ?= 1

# A worst session loads every wrapper to write a chosen word, a random one leaves the controls random,
# and a capture session ends with a capture instead of a load
SCHEDULE_SESSIONS ?= worst,random,capture,random
SCHEDULE_RUN_NS  ?= 2000

# Release whose RTL must lose schedule words, with the netlist given
SCHEDULE_BASE    ?= 1277740
SCHEDULE_BASE_DIR = $(SCHEDULE_DIR)/base_$(SCHEDULE_BASE)

POPPY_SCHEDULE = poppy sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) \
                 -D SCAN_TOP=$(SIM_TOP) -D SCAN_WINDOW=$(REPL_WINDOW) \
                 --top scan_schedule_tb +incdir+$(SCHEDULE_DIR)/map +lengths=$(SCHEDULE_DIR)/lengths.hex \
                 +seed=$(SCHEDULE_SEED) +sessions=$(SCHEDULE_SESSIONS) +run_ns=$(SCHEDULE_RUN_NS)
SCHEDULE_RTL   = $(POPPY_SCHEDULE) -D SCAN_SCHEDULE_RTL $(addprefix -v ,$(SIM_CELLS)) $(SIM_MACRO)
SCHEDULE_GATES = $(POPPY_SCHEDULE) --cache $(SCHEDULE_DIR)/poppy_netlist $(addprefix -v ,$(SCAN_KIT_MODELS)) \
                 -v $(SCHEDULE_DIR)/cells_vt.v $(SIM_MACRO) tb/scan_schedule_tb.sv

# Judge a run that must fail: the last line must count changed words and nothing else
define judge_schedule_loss
	last="$$(grep -v '^- ' $(1) | tail -n 1)"; \
	if [ "$$status" -le 1 ] && echo "$$last" | grep -q '^BENCH FAIL [1-9][0-9]* words changed, .*, 0 other findings$$' \
	   && ! grep -q "time-out\|FATAL" $(1); then \
	  echo "$(3): PASS $(2) lost schedule words as expected: $${last#BENCH FAIL }"; \
	else \
	  echo "$(3): FAIL $(2) was expected to end in BENCH FAIL with changed words only (see $(1))"; \
	  failed=$$((failed + 1)); \
	fi
endef

# Run the RTL and the gates of SCHEDULE_RUNS, $(1) the RTL file list, $(2) the judge, $(3) the target name
define schedule_runs
	@failed=0; \
	for run in $(SCHEDULE_RUNS); do \
	  log=$(SCHEDULE_DIR)/poppy/$(3)_$$run.log; start=$$(date +%s); \
	  case $$run in \
	    rtl) echo "$(3): running the RTL with the loaded state deposited"; \
	         $(SCHEDULE_RTL) --cache $(SCHEDULE_DIR)/poppy_$(3) $(1) tb/scan_schedule_tb.sv \
	           > $$log 2> $${log%.log}.stderr; status=$$? ;; \
	    gates) echo "$(3): running $(SCHEDULE_NETLIST) through its chains"; \
	         $(SCHEDULE_GATES) $(SCHEDULE_NETLIST) > $$log 2> $${log%.log}.stderr; status=$$? ;; \
	    *) echo "$(3): FAIL run $$run is neither rtl nor gates"; exit 1 ;; \
	  esac; \
	  echo "$(3): the $$run run took $$(( $$(date +%s) - start )) s, $$(grep -c warning $${log%.log}.stderr) warnings"; \
	  grep -h "error" $${log%.log}.stderr | head -n 20 | sed "s/^/$(3): /"; \
	  grep -h "^schedule: .*\(changed\|writes word\|unknown\|holds\|left with\|root edge\)\|ERROR\|FATAL" $$log \
	    | head -n 80 | sed "s/^/$(3): /"; \
	  $(call $(2),$$log,$$run run,$(3)); \
	done; \
	[ $$failed = 0 ]
endef

.PHONY: scan-schedule scan-schedule-base scan-schedule-inject schedule-prepare

schedule-prepare:
	@test -f $(SCHEDULE_NETLIST) && test -f $(SCHEDULE_RECORD) \
	  || { echo "scan-schedule: FAIL $(SCHEDULE_NETLIST) or $(SCHEDULE_RECORD) missing"; exit 1; }
	@mkdir -p $(SCHEDULE_DIR)/map $(SCHEDULE_DIR)/poppy
	@echo "scan-schedule: netlist $(SCHEDULE_NETLIST), record $(SCHEDULE_RECORD)"
	$(PYTHON) scripts/scan_cells.py --netlist $(SCHEDULE_NETLIST) --models $(dir $(firstword $(SCAN_KIT_MODELS))) \
	  --macro fakeram7_256x256 --out $(SCHEDULE_DIR)/cells_vt.v
	$(PYTHON) scripts/scan_map.py --netlist $(SCHEDULE_NETLIST) --record $(SCHEDULE_RECORD) \
	  --map $(SCHEDULE_DIR)/map/map.txt --include $(SCHEDULE_DIR)/map/scan_capture_map.svh \
	  --positions $(SCHEDULE_DIR)/positions.hex --lengths $(SCHEDULE_DIR)/lengths.hex
	$(PYTHON) scripts/scan_schedule_map.py --netlist $(SCHEDULE_NETLIST) --map $(SCHEDULE_DIR)/map/map.txt \
	  --include $(SCHEDULE_DIR)/map/scan_schedule_map.svh

# Every word must survive on the work tree's RTL and on the netlist
scan-schedule: schedule-prepare
	$(call schedule_runs,$(SIM_RTL),judge_log,scan-schedule)

# Words must be lost on the RTL of SCHEDULE_BASE and on the netlist given, which repeats the failure
# that the macro gating by the core reset's held flag removes
# Release 1.1 holds umeara_nx alone, so the other levels refuse the target.
ifneq ($(LEVEL),umeara_nx)
scan-schedule-base:
	@echo "scan-schedule-base: FAIL release 1.1 has no $(LEVEL), run it at the umeara_nx level"; exit 1
else
scan-schedule-base: schedule-prepare
	@rm -rf $(SCHEDULE_BASE_DIR) && mkdir -p $(SCHEDULE_BASE_DIR)
	@git archive $(SCHEDULE_BASE) rtl | tar -x -C $(SCHEDULE_BASE_DIR) \
	  && test -f $(SCHEDULE_BASE_DIR)/rtl/files.f \
	  || { echo "scan-schedule-base: FAIL no RTL of $(SCHEDULE_BASE)"; exit 1; }
	$(call schedule_runs,$$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' -e 's|^|$(SCHEDULE_BASE_DIR)/|' \
	  $(SCHEDULE_BASE_DIR)/rtl/files.f),judge_schedule_loss,scan-schedule-base)
endif

# Negative runs on the netlist, each of which must fail with its own finding
# The misplaced map reverses the address bits of the first wrapper, so the load check must see them
# differ. The broken copies leave one macro's enable floating, or tie its enable and write to rst_n.
SCHEDULE_BREAKS ?= unknown:unknown.controls=u_middle.u_sram_2.u_macro:ce_in=schedule_floating \
                   writes:writes.word=u_middle.u_sram_2.u_macro:ce_in=rst_n,u_middle.u_sram_2.u_macro:we_in=rst_n \
                   $(SCHEDULE_BREAKS_$(REPL_WINDOW))

# Float an enable of a macro that only the window-16 level has
SCHEDULE_BREAKS_16 ?= window16:unknown.controls=u_replication.window_16.u_sram_7.u_macro:ce_in=schedule_floating

scan-schedule-inject: schedule-prepare
	@set -o noglob -o pipefail; missed=0; bad=$(SCHEDULE_DIR)/bad; mkdir -p $$bad/map; \
	awk 'found == 1 { match($$0, /[0-9].*[0-9]/); count = split(substr($$0, RSTART, RLENGTH), place, ", "); \
	       line = place[1] ", " place[2]; for (i = count; i > 2; i--) line = line ", " place[i]; \
	       sub(/[0-9].*[0-9]/, line); found = 2 } \
	     /CONTROL_PLACE/ && !found { found = 1 } { print }' \
	  $(SCHEDULE_DIR)/map/scan_schedule_map.svh > $$bad/map/scan_schedule_map.svh; \
	diff $(SCHEDULE_DIR)/map/scan_schedule_map.svh $$bad/map/scan_schedule_map.svh | grep "^>" \
	  | sed "s/^> */scan-schedule-inject: misplaced map: /"; \
	for break in misplaced:holds.*after.the.load= $(SCHEDULE_BREAKS); do \
	  name=$${break%%:*}; rest=$${break#*:}; finding=$${rest%%=*}; targets=$${rest#*=}; \
	  log=$(SCHEDULE_DIR)/poppy/inject_$$name.log; netlist=$(SCHEDULE_NETLIST); \
	  gates="$(SCHEDULE_GATES)"; \
	  if [ $$name = misplaced ]; then \
	    gates="$(subst +incdir+$(SCHEDULE_DIR)/map,+incdir+$(SCHEDULE_DIR)/bad/map,$(SCHEDULE_GATES))"; \
	  else \
	    for target in $$(echo $$targets | tr ',' ' '); do \
	      pin=$${target#*:}; pin=$${pin%%=*}; \
	      $(PYTHON) scripts/scan_break.py --netlist $$netlist --mode tie --target $$target \
	        --out $$bad/$${name}_$$pin.v | sed "s/^/scan-schedule-inject: /" || exit 1; \
	      netlist=$$bad/$${name}_$$pin.v; \
	    done; \
	  fi; \
	  echo "scan-schedule-inject: running $$name on $$netlist"; \
	  $$gates $$netlist > $$log 2> $${log%.log}.stderr; status=$$?; \
	  grep -h -m 4 "$$finding" $$log | sed "s/^/scan-schedule-inject: /"; \
	  grep -h "^BENCH" $$log | sed "s/^/scan-schedule-inject: /"; \
	  if [ "$$status" -le 1 ] && grep -q "^BENCH FAIL" $$log && grep -q "$$finding" $$log; then \
	    echo "scan-schedule-inject: caught $$name (exit $$status)"; \
	  else \
	    echo "scan-schedule-inject: MISSED $$name (see $$log)"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	[ $$missed = 0 ]
