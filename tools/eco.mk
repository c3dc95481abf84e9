# Engineering changes with laypnr

ECO ?= rehearsal
ECO_DIR = $(BUILD)/eco/$(ECO)
ECO_CFG = signoff/umeara_nx_eco.toml

.PHONY: eco eco-rehearsal

eco: $(ECO_DIR)/final.gds

# Stamp the change, its scripts and the released database by content
# The release is read as it stands and never rebuilt from here, so its hash goes into
# the stamp's settings instead of a make dependency on the layout stages.
$(ECO_DIR)/stamps/eco: STAMP_SETTINGS = start=$(shell sha256sum $(PNR_DIR)/final.odb 2>/dev/null | cut -c1-64)
$(ECO_DIR)/stamps/eco: eco/$(ECO).tcl flow/eco.tcl flow/corners.tcl flow/lib.tcl \
    $(PNR_SDC) constraints/reduced.sdc constraints/shift.sdc FORCE
	$(content_stamp)

$(ECO_DIR)/stamps/gds: scripts/merge_gds.py FORCE
	$(content_stamp)

# Apply the change to the release, reroute, check and write the views
$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/eco
	@test -f $(PNR_DIR)/final.odb || { echo "eco: no released database $(PNR_DIR)/final.odb"; exit 1; }
	@echo "eco: $(ECO) on $(PNR_DIR)/final.odb, log in $(ECO_DIR)/eco.log"
	@$(PNR_ENV) ECO_CHANGE=eco/$(ECO).tcl ECO_DIR=$(ECO_DIR) \
	    laypnr -threads $(THREADS) -no_splash -exit flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep "^eco:" $(ECO_DIR)/eco.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb ;

# Merge the cells' layouts into the changed DEF, as for the release
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(ECO_DIR)/stamps/gds
	@echo "eco: GDS merge, log in $(ECO_DIR)/final_gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_DIR)/final.def --top umeara_nx \
	    --tech $(PNR_PLATFORM)/KLayout/asap7.lyt --lef $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --lef $(PNR_PLATFORM)/lef/fakeram7_256x256.lef \
	    $(foreach vt,R L SL,--gds $(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty fakeram7_256x256 --out $@ > $(ECO_DIR)/final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/final_gds.log; exit 1; }
	@tail -2 $(ECO_DIR)/final_gds.log

# The rehearsal and the whole sign-off of its layout against the release
eco-rehearsal:
	$(MAKE) eco ECO=rehearsal
	signoff run $(ECO_CFG) -D layout=$(BUILD)/eco/rehearsal -D release=$(PNR_DIR) \
	    -j $(THREADS) --out $(BUILD)/signoff/eco_rehearsal
