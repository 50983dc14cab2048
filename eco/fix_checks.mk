# METAL-ONLY CHANGE CHECKS
# The changed revisions' final folders are only read; every output goes under FIX_CHECKS_DIR.
FIX_CHECKS_DIR := $(FIX_DIR)/checks
fix_used = $(call fix_final,$(1))/reports/used_spares.txt
# The I/O revision's read port is on the north edge.
FIX_FLOORPLAN_SETTINGS_smg_eco_fix := eco/smg_eco_floorplan.tcl
# The change's one register, on an ungated clk_core leaf.
FIX_UNGATED := u_read_port.unheld_access

.PHONY: fix-checks check-floorplan-fix scan-shift-fix activity-fix tracks-fix xcheck-fix fix-bad-inputs \
    $(foreach revision,$(FIX_REVISIONS),check-floorplan-$(revision) scan-shift-$(revision) activity-$(revision) tracks-$(revision))

# fix_floorplan REVISION DEF USED LOG
fix_floorplan = DEF=$(2) USED_SPARES=$(3) SPARE_LIST=$(SPARE_LIST) \
    $(if $(FIX_FLOORPLAN_SETTINGS_$(1)),CHECK_SETTINGS=$(FIX_FLOORPLAN_SETTINGS_$(1))) \
    $(call run_pnr,scripts/check_floorplan.tcl,$(4))

# fix_scan_shift REVISION NETLIST FOLDER
fix_scan_shift = $(MAKE) --no-print-directory scan-shift SIM_SCAN_NETLIST=$(2) \
    SIM_SCAN_CHAINS=$(call fix_final,$(1))/reports/scan_chains.txt SIM_SCAN_USED=$(call fix_used,$(1)) SIM_BUILD=$(strip $(3))

# fix_activity NETLIST FOLDER RUNS
fix_activity = $(MAKE) --no-print-directory activity-netlist SIM_ACTIVITY_NETLIST=$(1) SIM_ACTIVITY_DIR=$(2) \
    SIM_DESIGN=design_fix.json SIM_INC=$(FIX_SRC)/rtl SIM_BENCH_FILES="$(FIX_BENCH_FILES)" \
    SIM_ACTIVITY_UNGATED=$(FIX_UNGATED) $(if $(3),SIM_ACTIVITY_RUNS=$(strip $(3)))

# fix_tracks DEF NETS REPORT
fix_tracks = python3 scripts/check_fix_tracks.py $(1) $(2) flow/settings.tcl $(TECH_LEF) --report $(3) \
    --edges $(patsubst %.txt,%_edges.txt,$(3))

# fix_inputs REVISION: the final folder's files that the checks read, which only the change's own stage makes
fix_inputs = for file in $(addprefix $(call fix_final,$(1))/,$(TOP).def $(TOP).v reports/used_spares.txt reports/scan_chains.txt reports/changed_nets.txt); do \
    test -f $$file || { echo "$(1): no $$file, made by make fix"; exit 1; }; done

# PER REVISION
define fix_checks
check-floorplan-$(1):
	@$$(call fix_inputs,$(1))
	@echo "check-floorplan-$(1): $(call fix_final,$(1))/$(TOP).def"
	@mkdir -p $(FIX_CHECKS_DIR)/$(1)
	@$$(call fix_floorplan,$(1),$(call fix_final,$(1))/$(TOP).def,$(call fix_used,$(1)),$(FIX_CHECKS_DIR)/$(1)/check_floorplan.log); \
	    status=$$$$?; grep -E '^(check_floorplan|Error)' $(FIX_CHECKS_DIR)/$(1)/check_floorplan.log; exit $$$$status

scan-shift-$(1):
	@$$(call fix_inputs,$(1))
	@echo "scan-shift-$(1): $(call fix_final,$(1))/$(TOP).v"
	@$$(call fix_scan_shift,$(1),$(call fix_final,$(1))/$(TOP).v,$(FIX_CHECKS_DIR)/$(1))

activity-$(1): fix-sources
	@$$(call fix_inputs,$(1))
	@echo "activity-$(1): $(call fix_final,$(1))/$(TOP).v"
	@$$(call fix_activity,$(call fix_final,$(1))/$(TOP).v,$(FIX_CHECKS_DIR)/$(1)/activity)

tracks-$(1):
	@$$(call fix_inputs,$(1))
	@mkdir -p $(FIX_CHECKS_DIR)/$(1)
	@$$(call fix_tracks,$(call fix_final,$(1))/$(TOP).def,$(call fix_final,$(1))/reports/changed_nets.txt,$(FIX_CHECKS_DIR)/$(1)/tracks.txt)
endef
$(foreach revision,$(FIX_REVISIONS),$(eval $(call fix_checks,$(revision))))

# GROUPS
check-floorplan-fix: $(foreach revision,$(FIX_REVISIONS),check-floorplan-$(revision))
scan-shift-fix: $(foreach revision,$(FIX_REVISIONS),scan-shift-$(revision))
activity-fix: $(foreach revision,$(FIX_REVISIONS),activity-$(revision))
tracks-fix: $(foreach revision,$(FIX_REVISIONS),tracks-$(revision))

xcheck-fix: fix-sources
	@$(MAKE) --no-print-directory xcheck SIM_RTL_LIST=$(FIX_RTL_LIST) SIM_INC=$(FIX_SRC)/rtl SIM_BUILD=$(FIX_CHECKS_DIR)/rtl

# Every group runs, so that one failure does not hide the others.
FIX_CHECK_GROUPS := check-floorplan-fix scan-shift-fix activity-fix tracks-fix xcheck-fix fix-bad-inputs

fix-checks:
	@status=0; \
	for group in $(FIX_CHECK_GROUPS); do \
	    echo "fix-checks: $$group"; \
	    $(MAKE) --no-print-directory $$group || { echo "fix-checks: FAIL $$group"; status=1; }; \
	done; \
	exit $$status

# BAD INPUTS
# Each edited copy of a changed layout or netlist must fail its check with the message beside it.
fix-bad-inputs: CASES_DIR := $(FIX_CHECKS_DIR)/cases
fix-bad-inputs: fix-sources
	@$(call fix_inputs,smg_fix)
	@$(call fix_inputs,smg_eco_fix)
	@rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR)/fix_spare_moved $(CASES_DIR)/fix_spare_unlisted
	sed -f tests/cases/fix_spare_moved.sed $(call fix_final,smg_fix)/$(TOP).def > $(CASES_DIR)/fix_spare_moved/$(TOP).def
	$(call expect_failure,fix_spare_moved,$(call fix_floorplan,smg_fix,$(CASES_DIR)/fix_spare_moved/$(TOP).def,$(call fix_used,smg_fix),\
	    $(CASES_DIR)/fix_spare_moved/check.log),FAIL spare_used .*spare_readeast_sdfrtp_1_0 is sky130_fd_sc_hd__sdfrtp_1 2550.240)
	grep -v -x spare_bridge_or2_2_0 $(call fix_used,smg_eco_fix) > $(CASES_DIR)/fix_spare_unlisted/used_spares.txt
	$(call expect_failure,fix_spare_unlisted,$(call fix_floorplan,smg_eco_fix,$(call fix_final,smg_eco_fix)/$(TOP).def,$(CASES_DIR)/fix_spare_unlisted/used_spares.txt,\
	    $(CASES_DIR)/fix_spare_unlisted/check.log),FAIL spare_used .*spare_bridge_or2_2_0 is used but not listed)
	@mkdir -p $(CASES_DIR)/fix_flag_unchained $(CASES_DIR)/fix_flag_gated
	python3 tests/cases/fix_flag_edits.py unchained $(call fix_final,smg_fix)/$(TOP).v $(CASES_DIR)/fix_flag_unchained/$(TOP).v $(FIX_UNGATED)
	$(call expect_failure,fix_flag_unchained,$(call fix_scan_shift,smg_fix,$(CASES_DIR)/fix_flag_unchained/$(TOP).v,\
	    $(CASES_DIR)/fix_flag_unchained),chain 6 length 1236 .* FAIL (shifts as a chain of 1235))
	python3 tests/cases/fix_flag_edits.py gated $(call fix_final,smg_fix)/$(TOP).v $(CASES_DIR)/fix_flag_gated/$(TOP).v $(FIX_UNGATED)
	$(call expect_failure,fix_flag_gated,$(call fix_activity,$(CASES_DIR)/fix_flag_gated/$(TOP).v,$(CASES_DIR)/fix_flag_gated/activity,\
	    workload),FAIL ungated: $(FIX_UNGATED) (spare_readeast_sdfrtp_1_0) has no edge)
	@mkdir -p $(CASES_DIR)/fix_tracks_filled $(CASES_DIR)/fix_net_unrouted
	python3 tests/cases/fix_tracks_filled.py $(call fix_final,smg_fix)/$(TOP).def $(CASES_DIR)/fix_tracks_filled/$(TOP).def unheld_access_0
	$(call expect_failure,fix_tracks_filled,$(call fix_tracks,$(CASES_DIR)/fix_tracks_filled/$(TOP).def,$(call fix_final,smg_fix)/reports/changed_nets.txt,\
	    $(CASES_DIR)/fix_tracks_filled/tracks.txt),FAIL tracks .* above the router.s capacity, .* on met4 .*(unheld_access_0))
	{ cat $(call fix_final,smg_fix)/reports/changed_nets.txt; echo unheld_access_spare; } > $(CASES_DIR)/fix_net_unrouted/changed_nets.txt
	$(call expect_failure,fix_net_unrouted,$(call fix_tracks,$(call fix_final,smg_fix)/$(TOP).def,$(CASES_DIR)/fix_net_unrouted/changed_nets.txt,\
	    $(CASES_DIR)/fix_net_unrouted/tracks.txt),FAIL 1 changed nets have no wire: unheld_access_spare)
