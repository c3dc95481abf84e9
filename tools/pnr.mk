# Layout with laypnr

PNR_DIR ?= build/pnr
PNR_TOP ?= $(or $(SYNTH_TOP),umeara_nx)
PNR_NETLIST ?= build/synth/umeara_nx.v
PNR_SDC ?= constraints/flow.sdc
PNR_MODES ?= full reduced
PYTHON_EXE ?= python3
PNR_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) PNR_DIR=$(PNR_DIR) PNR_TOP=$(PNR_TOP) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC)
PNR_RUN = $(PNR_ENV) laypnr -threads $(THREADS) -no_splash -exit
PNR_STAMPS = $(PNR_DIR)/stamps
CLOCK_REPORT_INPUTS = scripts/clock_report.tcl flow/lib.tcl
FINAL_TIMING_INPUTS = flow/final_report.tcl flow/lib.tcl constraints/full.sdc constraints/reduced.sdc constraints/shift.sdc

# Run one stage script into its own log
# $(1) stage, $(2) script
define pnr_stage
	@mkdir -p $(PNR_DIR)
	@echo "pnr: $(1), log in $(PNR_DIR)/$(1).log"
	@$(PNR_RUN) $(2) > $(PNR_DIR)/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }
	@grep "^flow:" $(PNR_DIR)/$(1).log | grep -v "^flow: plain" || true
endef

.PHONY: place cts route final picture

place: $(PNR_DIR)/3_place.odb $(foreach mode,$(PNR_MODES),$(PNR_DIR)/3_place_$(mode).rpt) \
    $(foreach mode,full reduced shift,$(PNR_DIR)/3_place_checks_$(mode).log)

cts: $(PNR_DIR)/4_cts.odb $(foreach mode,$(PNR_MODES),$(PNR_DIR)/4_cts_clock_$(mode).rpt)

# Stamps of the stages' scripts and constraints
# Each stage follows the stage before it by date and its own scripts and constraints
# by their content (content_stamp, in the synthesis include).
$(PNR_STAMPS)/1_floorplan: $(PNR_SDC) flow/lib.tcl flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl FORCE
	$(content_stamp)

$(PNR_STAMPS)/2_scan: flow/scan.tcl flow/lib.tcl $(PNR_SDC) FORCE
	$(content_stamp)

$(PNR_STAMPS)/3_1_gplace: flow/place.tcl flow/lib.tcl $(PNR_SDC) FORCE
	$(content_stamp)

$(PNR_STAMPS)/3_2_stitch: flow/stitch.tcl flow/lib.tcl $(PNR_SDC) FORCE
	$(content_stamp)

$(PNR_STAMPS)/3_3_spares: flow/spares.tcl flow/lib.tcl $(PNR_SDC) FORCE
	$(content_stamp)

$(PNR_STAMPS)/3_place: flow/legalize.tcl flow/lib.tcl $(PNR_SDC) FORCE
	$(content_stamp)

$(PNR_STAMPS)/4_1_tree: flow/cts.tcl flow/lib.tcl constraints/shift.sdc FORCE
	$(content_stamp)

$(PNR_STAMPS)/4_cts: flow/cts_repair.tcl flow/corners.tcl flow/lib.tcl $(PNR_SDC) constraints/reduced.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(PNR_STAMPS)/5_1_grt: flow/global_route.tcl flow/corners.tcl flow/lib.tcl $(PNR_SDC) constraints/reduced.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(PNR_STAMPS)/5_route: flow/route.tcl flow/corners.tcl flow/lib.tcl $(PNR_SDC) constraints/reduced.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(PNR_STAMPS)/final: flow/final.tcl flow/views.tcl flow/corners.tcl flow/lib.tcl $(PNR_SDC) constraints/reduced.sdc \
    constraints/shift.sdc FORCE
	$(content_stamp)

$(PNR_STAMPS)/final_gds: scripts/merge_gds.py FORCE
	$(content_stamp)

$(foreach mode,full reduced shift,$(PNR_STAMPS)/report_$(mode)): $(PNR_STAMPS)/report_%: flow/report.tcl flow/lib.tcl constraints/%.sdc FORCE
	$(content_stamp)

$(foreach mode,full reduced shift,$(PNR_STAMPS)/checks_$(mode)): $(PNR_STAMPS)/checks_%: flow/checks.tcl flow/lib.tcl constraints/%.sdc FORCE
	$(content_stamp)

$(foreach mode,full reduced shift,$(PNR_STAMPS)/clock_$(mode)): $(PNR_STAMPS)/clock_%: $(CLOCK_REPORT_INPUTS) constraints/%.sdc FORCE
	$(content_stamp)

$(PNR_STAMPS)/final_timing: $(FINAL_TIMING_INPUTS) FORCE
	$(content_stamp)

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(PNR_STAMPS)/1_floorplan
	$(call pnr_stage,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_STAMPS)/2_scan
	$(call pnr_stage,2_scan,flow/scan.tcl)

$(PNR_DIR)/3_1_gplace.odb: $(PNR_DIR)/2_scan.odb $(PNR_STAMPS)/3_1_gplace
	$(call pnr_stage,3_1_gplace,flow/place.tcl)

$(PNR_DIR)/3_2_stitch.odb: $(PNR_DIR)/3_1_gplace.odb $(PNR_STAMPS)/3_2_stitch
	$(call pnr_stage,3_2_stitch,flow/stitch.tcl)

$(PNR_DIR)/3_3_spares.odb: $(PNR_DIR)/3_2_stitch.odb $(PNR_STAMPS)/3_3_spares
	$(call pnr_stage,3_3_spares,flow/spares.tcl)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_3_spares.odb $(PNR_STAMPS)/3_place
	$(call pnr_stage,3_place,flow/legalize.tcl)

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb ;

# Time the placed design in each mode at the slow corner
$(PNR_DIR)/3_place_%.rpt: $(PNR_DIR)/3_place.odb $(PNR_STAMPS)/report_%
	@echo "pnr: placed timing, $* mode"
	@$(PNR_ENV) PNR_STAGE=3_place PNR_MODE=$* PNR_REPORT=$@ laypnr -threads $(THREADS) -no_splash -exit flow/report.tcl \
	    > $(PNR_DIR)/3_place_$*.log 2>&1 || { tail -30 $(PNR_DIR)/3_place_$*.log; exit 1; }
	@grep "^flow:" $(PNR_DIR)/3_place_$*.log

# Gate the placed design in each mode: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies
$(PNR_DIR)/3_place_checks_%.log: $(PNR_DIR)/3_place.odb $(PNR_STAMPS)/checks_%
	@echo "pnr: placed-design checks, $* mode"
	@$(PNR_ENV) PNR_STAGE=3_place PNR_MODE=$* laypnr -threads $(THREADS) -no_splash -exit flow/checks.tcl \
	    > $@.tmp 2>&1 || { grep "^flow: FAIL" $@.tmp; tail -5 $@.tmp; exit 1; }
	@if grep -E "STA-[0-9]+.*(not found|matches no)|Warning: .*not found" $@.tmp; then \
	    echo "pnr: $* mode constraints name objects that do not exist"; exit 1; fi
	@grep "^flow:" $@.tmp; mv $@.tmp $@

$(PNR_DIR)/4_1_tree.odb: $(PNR_DIR)/3_place.odb $(PNR_STAMPS)/4_1_tree
	$(call pnr_stage,4_1_tree,flow/cts.tcl)

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_1_tree.odb $(PNR_STAMPS)/4_cts
	$(call pnr_stage,4_cts,flow/cts_repair.tcl)

$(PNR_DIR)/4_cts.def: $(PNR_DIR)/4_cts.odb ;

# Insertion delay and skew of the tree at both corners, full mode first so that
# the reduced run compares the two
$(PNR_DIR)/4_cts_clock_%.rpt: $(PNR_DIR)/4_cts.odb $(PNR_STAMPS)/clock_%
	@echo "pnr: clock report, $* mode, log in $(PNR_DIR)/4_cts_clock_$*.log"
	@$(PNR_ENV) PNR_STAGE=4_cts PNR_MODE=$* PNR_REPORT=$@ laypnr -threads $(THREADS) -no_splash -exit scripts/clock_report.tcl \
	    > $(PNR_DIR)/4_cts_clock_$*.log 2>&1 || { tail -30 $(PNR_DIR)/4_cts_clock_$*.log; exit 1; }
	@cat $@

$(PNR_DIR)/4_cts_clock_reduced.rpt: $(PNR_DIR)/4_cts_clock_full.rpt

# Global route, judged before detailed routing starts
route: $(PNR_DIR)/5_route.odb

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/4_cts.odb $(PNR_STAMPS)/5_1_grt
	$(call pnr_stage,5_1_grt,flow/global_route.tcl)

$(PNR_DIR)/5_1_grt.rpt: $(PNR_DIR)/5_1_grt.odb ;

# Detailed route, refused by its script after overflow or a setup miss at global route
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_1_grt.odb $(PNR_STAMPS)/5_route
	$(call pnr_stage,5_route,flow/route.tcl)
	@grep -E "DRT-9910|Number of violations" $(PNR_DIR)/5_route.log | tail -1

# Fill, final views, GDS and the routed reports
# Every routed layout folder, the final stage's or a change's, holds these reports.
FINAL_MODES = full reduced shift
FINAL_CORNERS = SS FF
FINAL_REPORTS = $(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),final_timing_$(mode)_$(corner).rpt)) \
    $(foreach mode,$(PNR_MODES),final_clock_$(mode).rpt)
PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
final: $(PNR_DIR)/final.gds $(addprefix $(PNR_DIR)/,$(FINAL_REPORTS))

$(PNR_DIR)/final.odb: $(PNR_DIR)/5_route.odb $(PNR_STAMPS)/final
	$(call pnr_stage,final,flow/final.tcl)

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef $(PNR_DIR)/final_drc.rpt: $(PNR_DIR)/final.odb ;

# Merge the cells' layouts into a routed DEF, with the GDS written beside it
# The macro ships no layout and stays empty.
define merge_gds
	@echo "pnr: GDS merge of $<, log in $(@D)/final_gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $< --top $(PNR_TOP) \
	    --tech $(PNR_PLATFORM)/KLayout/asap7.lyt --lef $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(PNR_PLATFORM)/lef/fakeram7_256x256.lef \
	    $(foreach vt,R L SL,--gds $(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty fakeram7_256x256 --out $@ > $(@D)/final_gds.log 2>&1 || { tail -20 $(@D)/final_gds.log; exit 1; }
	@tail -2 $(@D)/final_gds.log
endef

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def $(PNR_STAMPS)/final_gds
	$(merge_gds)

# Time a routed layout in each mode and corner on its extracted parasitics
# The layout folder is the target's, and the stem is MODE_CORNER.
define final_timing_report
	@echo "pnr: routed timing of $(@D), $*"
	@FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) PNR_DIR=$(@D) PNR_TOP=$(PNR_TOP) PNR_MODE=$(word 1,$(subst _, ,$*)) \
	    PNR_CORNER=$(word 2,$(subst _, ,$*)) PNR_REPORT=$@ \
	    laypnr -threads $(THREADS) -no_splash -exit flow/final_report.tcl > $(@D)/final_timing_$*.log 2>&1 \
	    || { tail -30 $(@D)/final_timing_$*.log; exit 1; }
	@grep "^flow:" $(@D)/final_timing_$*.log
endef

# Clock tree of a routed layout in one mode, on its extracted parasitics
define final_clock_report
	@echo "pnr: routed clock report of $(@D), $* mode, log in $(@D)/final_clock_$*.log"
	@FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) PNR_DIR=$(@D) PNR_TOP=$(PNR_TOP) PNR_STAGE=final PNR_MODE=$* PNR_REPORT=$@ \
	    PNR_SPEF=$(@D)/final.spef laypnr -threads $(THREADS) -no_splash -exit scripts/clock_report.tcl \
	    > $(@D)/final_clock_$*.log 2>&1 || { tail -30 $(@D)/final_clock_$*.log; exit 1; }
	@cat $@
endef

$(PNR_DIR)/final_timing_%.rpt: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(PNR_STAMPS)/final_timing
	$(final_timing_report)

$(PNR_DIR)/final_clock_%.rpt: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(PNR_STAMPS)/clock_%
	$(final_clock_report)

$(PNR_DIR)/final_clock_reduced.rpt: $(PNR_DIR)/final_clock_full.rpt

# Draw the placed design, into the level's picture
PLACED_PICTURE ?= doc/layout.png

picture: $(PNR_DIR)/3_place.def scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py --def $(PNR_DIR)/3_place.def --png $(PLACED_PICTURE)

# Endpoints that each timing exception takes in each mode, and their table
EXCEPTION_STAGE ?= 4_cts
EXCEPTION_RUN ?= $(EXCEPTION_STAGE)

.PHONY: exceptions
.SECONDARY: $(foreach mode,full reduced shift,$(PNR_STAMPS)/exceptions_$(mode))

exceptions: $(PNR_DIR)/exceptions.rst

$(PNR_STAMPS)/exceptions_%: scripts/exception_table.tcl flow/lib.tcl constraints/%.sdc FORCE
	$(content_stamp)

# The census reads the stage with its clock tree built, as the sign-off timing does
$(PNR_DIR)/exceptions_%.tsv: $(PNR_DIR)/$(EXCEPTION_STAGE).odb $(PNR_STAMPS)/exceptions_%
	@echo "pnr: exception census, $* mode, log in $(PNR_DIR)/exceptions_$*.log"
	@$(PNR_ENV) PNR_STAGE=$(EXCEPTION_STAGE) PNR_MODE=$* CLOCK_TREE_BUILT=1 EXCEPTION_COUNTS=$@ \
	    laypnr -threads $(THREADS) -no_splash -exit scripts/exception_table.tcl > $(PNR_DIR)/exceptions_$*.log 2>&1 \
	    || { grep "^exception_table\|Error" $(PNR_DIR)/exceptions_$*.log | tail -5; exit 1; }
	@grep "^exception_table: $* mode" $(PNR_DIR)/exceptions_$*.log

$(PNR_DIR)/exceptions.rst: $(foreach mode,full reduced shift,$(PNR_DIR)/exceptions_$(mode).tsv) scripts/exception_rst.tcl
	tclsh scripts/exception_rst.tcl $@ $(EXCEPTION_RUN) $(filter %.tsv,$^)

# Worst setup slack into each pipeline stage of the routed layout
.PHONY: hop-slack

hop-slack: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef scripts/hop_slack.tcl
	@FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) PNR_DIR=$(PNR_DIR) PNR_TOP=$(PNR_TOP) HOP_REPORT=$(PNR_DIR)/final_hops.rpt \
	    laypnr -threads $(THREADS) -no_splash -exit scripts/hop_slack.tcl > $(PNR_DIR)/final_hops.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/final_hops.log; exit 1; }
	@cat $(PNR_DIR)/final_hops.rpt

# Global-route usage of the floorplan's named regions, for the comparison between levels
# The global route is read where it lies (REGION_DIR, the layout folder unless given), and not
# made here, so that another level's or an older release's folder can be read as it stands.
.PHONY: region-congestion

REGION_DIR ?= $(PNR_DIR)

region-congestion: scripts/region_congestion.tcl flow/lib.tcl
	@test -f $(REGION_DIR)/5_1_grt.odb || { echo "region-congestion: FAIL no global route $(REGION_DIR)/5_1_grt.odb"; exit 1; }
	@echo "pnr: region usage of $(REGION_DIR)/5_1_grt.odb, log in $(REGION_DIR)/5_1_grt_regions.log"
	@$(PNR_ENV) PNR_DIR=$(REGION_DIR) REGION_DB=$(REGION_DIR)/5_1_grt.odb REGION_REPORT=$(REGION_DIR)/5_1_grt_regions.tsv \
	    laypnr -threads $(THREADS) -no_splash -exit scripts/region_congestion.tcl > $(REGION_DIR)/5_1_grt_regions.log 2>&1 \
	    || { tail -20 $(REGION_DIR)/5_1_grt_regions.log; rm -f $(REGION_DIR)/5_1_grt_regions.tsv; exit 1; }
	@grep "^region_congestion:" $(REGION_DIR)/5_1_grt_regions.log
