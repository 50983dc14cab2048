# I/O REVISION
# The revision is a script on the base's final database. Its functional constraints are the base's with the revision's
# budgets, patched into a copy.
ECO_DIR := $(BUILD)/eco
ECO_SDC_FUNC := $(ECO_DIR)/constraints/smg_func.sdc
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_DB := $(ECO_FINAL_DIR)/$(TOP).odb
ECO_GDS := $(ECO_FINAL_DIR)/$(TOP).gds

.PHONY: eco eco-constraints eco-clock-report eco-checks eco-pictures

eco-constraints: $(ECO_SDC_FUNC)

# The copy reads the committed common file by the path that the shift constraints resolve to, from the project's
# root as every stage and sign-off run, so that both revisions count each crossing bound once.
$(ECO_SDC_FUNC): $(SDC_FILES) eco/smg_func.sdc.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	cp constraints/smg_func.sdc $(@D)/
	patch --quiet --no-backup-if-mismatch $@ eco/smg_func.sdc.patch
	sed -i -e 's@^source \[file join \[file dirname \[info script\]\] smg_common.sdc\]$$@source constraints/smg_common.sdc@' $@
	@grep -q '^source constraints/smg_common.sdc$$' $@ || { echo "eco-constraints: common file not found in $@"; exit 1; }

$(eval $(call content_stamp,eco,$(PNR_VERSION),$(FINAL_DB) eco/smg_eco.tcl flow/extraction.tcl flow/pin_side.tcl flow/implant_spacing.tcl flow/npc_pairs.py $(ECO_SDC_FUNC) $(STAGE_COMMON),$(FINAL_DB) $(ECO_SDC_FUNC)))

eco: $(ECO_GDS)

$(ECO_DB): $(STAMPS)/eco.sha
	@rm -rf $(ECO_FINAL_DIR) && mkdir -p $(ECO_FINAL_DIR)
	BASE_DB=$(FINAL_DB) ECO_SDC_FUNC=$(ECO_SDC_FUNC) STAGE_DIR=$(ECO_FINAL_DIR) CELL_GDS=$(CELL_GDS) PYTHON_EXE=$(PYTHON_EXE) \
	    $(call run_pnr,eco/smg_eco.tcl,$(ECO_FINAL_DIR)/eco.log) || { grep -E 'FAIL|ERROR' $(ECO_FINAL_DIR)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_FINAL_DIR)/eco.log

$(ECO_GDS): $(ECO_DB) flow/stream_gds.py
	$(call stream_gds,$(ECO_FINAL_DIR))

# CHECKS
# The revision's clock report, then its own checks against the base, then their bad inputs, then the clock activity
# test on its netlist.
eco-clock-report: $(ECO_DB)
	$(MAKE) --no-print-directory clock-report CLOCK_DIR=$(ECO_FINAL_DIR)

eco-checks: eco eco-clock-report
	$(MAKE) --no-print-directory check-eco eco-bad-inputs
	$(MAKE) --no-print-directory activity-netlist SIM_ACTIVITY_NETLIST=$(ECO_FINAL_DIR)/$(TOP).v \
	    SIM_ACTIVITY_DIR=$(SIM_BUILD)/activity_eco

# PICTURES
# The northeast corner of the base and of the revision.
eco-pictures: $(ECO_FINAL_DIR)/northeast_base.png $(ECO_FINAL_DIR)/northeast_eco.png

$(ECO_FINAL_DIR)/northeast_base.png: $(FINAL_DB) $(ECO_DB) eco/northeast_picture.tcl
	DEF=$(FINAL_DIR)/$(TOP).def IMAGE=$@ $(call run_openroad,eco/northeast_picture.tcl,$(ECO_FINAL_DIR)/northeast_base.log)

$(ECO_FINAL_DIR)/northeast_eco.png: $(ECO_DB) eco/northeast_picture.tcl
	DEF=$(ECO_FINAL_DIR)/$(TOP).def IMAGE=$@ $(call run_openroad,eco/northeast_picture.tcl,$(ECO_FINAL_DIR)/northeast_eco.log)

# HAND-OFF VIEWS
# The revision's views, with the ECO script and the constraint patch for replaying it on the base.
VIEW_EXTRA_smg_eco := eco/smg_eco.tcl eco/smg_func.sdc.patch
$(eval $(call hand_off_views,smg_eco,$(ECO_DB),$(ECO_GDS),$(ECO_SDC_FUNC),constraints/smg_shift.sdc))
