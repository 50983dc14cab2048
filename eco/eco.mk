# I/O REVISION
# The revision is a script on the base's final database. Its functional constraints are the base's with the revision's
# budgets, patched into a copy.
ECO_DIR := $(BUILD)/eco
ECO_SDC_FUNC := $(ECO_DIR)/constraints/smg_func.sdc
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_DB := $(ECO_FINAL_DIR)/$(TOP).odb
ECO_GDS := $(ECO_FINAL_DIR)/$(TOP).gds

.PHONY: eco eco-constraints eco-clock-report eco-checks eco-pictures eco-replay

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
# The revision's views, and a package that replays the ECO script on the base: the script and every file that it
# sources, runs or reads, at their paths in the project, and the constraint patch.
ECO_REPLAY_FILES := eco/smg_eco.tcl eco/smg_func.sdc.patch $(ECO_SDC_FUNC) constraints/smg_common.sdc flow/settings.tcl \
    flow/corners.tcl flow/constraints.tcl flow/pin_side.tcl flow/implant_spacing.tcl flow/npc_pairs.py flow/extraction.tcl \
    $(PNR_SETUP)
ECO_REPLAY := $(BUILD)/views/smg_eco/$(TOP)_replay.tar
VIEW_EXTRA_smg_eco := $(notdir $(ECO_REPLAY))
$(eval $(call hand_off_views,smg_eco,$(ECO_DB),$(ECO_GDS),$(ECO_SDC_FUNC),constraints/smg_shift.sdc))

# Owner, times and order are fixed, so that the package's hash changes only with its files.
$(ECO_REPLAY): $(ECO_REPLAY_FILES)
	@mkdir -p $(@D)
	tar --create --file $@ --mtime=@0 --owner=0 --group=0 --numeric-owner --mode=a+r,go-w $^

# REPLAY CHECK
# The package is unpacked alone in a temporary folder, and the ECO script runs there on the base's final database with
# only the environment below. Its DEF must be the revision's, byte for byte. Without the common constraints, which only
# the functional SDC sources, the replay must fail.
ECO_REPLAY_DIR := $(ECO_DIR)/replay
ECO_REPLAY_ENV = PATH="$$PATH" TOP=$(TOP) BASE_DB=$(abspath $(FINAL_DB)) ECO_SDC_FUNC=$(ECO_SDC_FUNC) PNR_SETUP=$(PNR_SETUP) \
    PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) LIB_SLOW=$(abspath $(LIB_SLOW)) LIB_FAST=$(abspath $(LIB_FAST)) \
    SRAM_LIBS="$(abspath $(SRAM_LIBS))" RC_RULES_MAX=$(abspath $(RC_RULES_MAX)) CELL_GDS=$(abspath $(CELL_GDS)) \
    PYTHON_EXE=$(PYTHON_EXE)

# eco_replay FOLDER EDIT: EDIT runs in the unpacked package before the script, which writes into FOLDER
eco_replay = (scratch=$$(mktemp -d) && trap 'rm -rf "$$scratch"' EXIT && tar --extract --file $(abspath $(ECO_REPLAY)) \
    --directory "$$scratch" && cd "$$scratch" && $(if $(2),$(2) &&) env -i $(ECO_REPLAY_ENV) STAGE_DIR=$(abspath $(1)) \
    $(call run_pnr,eco/smg_eco.tcl,$(abspath $(1))/replay.log))

views-smg_eco: eco-replay

eco-replay: $(ECO_REPLAY) $(ECO_DB)
	@rm -rf $(ECO_REPLAY_DIR) && mkdir -p $(ECO_REPLAY_DIR)
	@echo "eco-replay: $(ECO_REPLAY) holds $$(tar --list --file $(ECO_REPLAY) | wc -l) files"
	$(call eco_replay,$(ECO_REPLAY_DIR)) || { grep -E 'FAIL|ERROR|^Error' $(ECO_REPLAY_DIR)/replay.log; exit 1; }
	@cmp $(ECO_REPLAY_DIR)/$(TOP).def $(ECO_FINAL_DIR)/$(TOP).def \
	    || { echo "eco-replay: FAIL the replayed DEF differs from $(ECO_FINAL_DIR)/$(TOP).def"; exit 1; }
	@echo "eco-replay: the replayed DEF equals $(ECO_FINAL_DIR)/$(TOP).def, sha256 $$(sha256sum < $(ECO_REPLAY_DIR)/$(TOP).def | cut -c 1-16)"
	@rm -rf $(CASES_DIR)/eco_replay_missing
	$(call expect_failure,eco_replay_missing,$(call eco_replay,$(CASES_DIR)/eco_replay_missing,rm constraints/smg_common.sdc),read file "constraints/smg_common.sdc": no such file)
