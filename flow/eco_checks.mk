# I/O REVISION CHECKS
# The revision's layout is compared with the base's final layout. Each layout is read in a session of its own, since
# the place-and-route tool holds one database at a time.
BASE_DB ?= $(FINAL_DB)
ECO_DB ?= $(BUILD)/eco/final/$(TOP).odb
ECO_SDC ?= $(BUILD)/eco/constraints/$(TOP)_func.sdc
BASE_CLOCK_REPORT ?= $(FINAL_DIR)/clock_report.log
ECO_CLOCK_REPORT ?= $(BUILD)/eco/final/clock_report.log
ECO_CHECK_DIR ?= $(BUILD)/eco/checks
ECO_CHANGES ?= $(BUILD)/eco/reports/cell_changes.txt

.PHONY: check-eco eco-bad-inputs

# eco_facts DB FACTS
eco_facts = FACTS_DB=$(1) FACTS=$(2) $(call run_pnr,scripts/layout_facts.tcl,$(basename $(2))_facts.log)
# eco_budgets DB SDC FOLDER
eco_budgets = ECO_DB=$(1) ECO_SDC=$(2) RESULT=$(3)/budgets.txt $(call run_pnr,scripts/check_eco_budgets.tcl,$(3)/budgets.log)
# eco_compare FOLDER ITEMS BASE_CLOCK ECO_CLOCK CHANGES
eco_compare = ECO_ITEMS='$(2)' BASE_FACTS=$(1)/base.facts ECO_FACTS=$(1)/eco.facts BUDGETS=$(1)/budgets.txt \
    BASE_CLOCK_REPORT=$(3) ECO_CLOCK_REPORT=$(4) CHANGES=$(5) $(call run_pnr,scripts/check_eco.tcl,$(1)/check_eco.log)

# A step that fails leaves its output missing, and the comparison then fails that item, so every item is reported.
check-eco:
	@rm -rf $(ECO_CHECK_DIR) && mkdir -p $(ECO_CHECK_DIR)
	@$(call eco_facts,$(BASE_DB),$(ECO_CHECK_DIR)/base.facts) || echo "check-eco: $(BASE_DB) not read"
	@$(call eco_facts,$(ECO_DB),$(ECO_CHECK_DIR)/eco.facts) || echo "check-eco: $(ECO_DB) not read"
	@$(call eco_budgets,$(ECO_DB),$(ECO_SDC),$(ECO_CHECK_DIR)) || true
	@$(call eco_compare,$(ECO_CHECK_DIR),budgets read_pins other_pins supply cells clock,$(BASE_CLOCK_REPORT),$(ECO_CLOCK_REPORT),$(ECO_CHANGES)); \
	    status=$$?; grep -E '^check_eco' $(ECO_CHECK_DIR)/check_eco.log; exit $$status

# BAD INPUTS
# Each case runs only the items that its input concerns, and must fail the one named beside it. The layout cases are
# edited copies of the base's final layout.
ECO_CASES := eco_budgets eco_pin_moved eco_pins_swapped eco_supply_via eco_cells_moved eco_clock_skew
eco_case_dir = $(CASES_DIR)/$(1)
# eco_edit CASE EDIT: a copy of the base layout with the read port on the north edge, then the case's own edit
eco_edit = CASE_FROM=$(BASE_DB) CASE_DB=$(call eco_case_dir,$(1))/case.odb CASE_EDIT=$(2) \
    $(call run_pnr,tests/cases/eco_pins_north.tcl,$(call eco_case_dir,$(1))/edit.log)
# eco_layout_case CASE ITEMS
eco_layout_case = $(call eco_facts,$(BASE_DB),$(call eco_case_dir,$(1))/base.facts) && \
    $(call eco_facts,$(call eco_case_dir,$(1))/case.odb,$(call eco_case_dir,$(1))/eco.facts) && \
    $(call eco_compare,$(call eco_case_dir,$(1)),$(2),,,$(call eco_case_dir,$(1))/cell_changes.txt)

eco-bad-inputs:
	@rm -rf $(foreach case,$(ECO_CASES),$(call eco_case_dir,$(case)))
	@mkdir -p $(foreach case,$(ECO_CASES),$(call eco_case_dir,$(case)))
	$(call expect_failure,eco_budgets,$(call eco_budgets,$(BASE_DB),$(SDC_FUNC),$(call eco_case_dir,eco_budgets)) ; \
	    $(call eco_compare,$(call eco_case_dir,eco_budgets),budgets),check_eco FAIL budgets .*rd_en 5.50 ns)
	@for port in 'est_valid' 'rd_data\[0\]'; do \
	    grep -q "FAIL budgets .*$$port 4.90 ns" $(call eco_case_dir,eco_budgets)/check_eco.log || { echo "eco_budgets: no shortfall at $$port"; exit 1; }; \
	done
	@$(call eco_edit,eco_pin_moved,tests/cases/eco_pin_moved.tcl)
	$(call expect_failure,eco_pin_moved,$(call eco_layout_case,eco_pin_moved,read_pins other_pins),check_eco FAIL other_pins .*cfg_ack at)
	@$(call eco_edit,eco_pins_swapped,tests/cases/eco_pins_swapped.tcl)
	$(call expect_failure,eco_pins_swapped,$(call eco_layout_case,eco_pins_swapped,read_pins other_pins),check_eco FAIL read_pins .*holds rd_addr\[4\], not rd_addr\[3\])
	@CASE_FROM=$(BASE_DB) CASE_DB=$(call eco_case_dir,eco_supply_via)/case.odb \
	    $(call run_pnr,tests/cases/eco_supply_via.tcl,$(call eco_case_dir,eco_supply_via)/edit.log)
	$(call expect_failure,eco_supply_via,$(call eco_layout_case,eco_supply_via,supply),check_eco FAIL supply .*1 base shapes missing and 0 new)
	@CASE_FROM=$(BASE_DB) CASE_DB=$(call eco_case_dir,eco_cells_moved)/case.odb \
	    $(call run_pnr,tests/cases/eco_cells_moved.tcl,$(call eco_case_dir,eco_cells_moved)/edit.log)
	$(call expect_failure,eco_cells_moved,$(call eco_layout_case,eco_cells_moved,cells),check_eco FAIL cells .* moved)
	@test -s $(call eco_case_dir,eco_cells_moved)/cell_changes.txt || { echo "eco_cells_moved: no list of changed cells"; exit 1; }
	$(call expect_failure,eco_clock_skew,$(call eco_compare,$(call eco_case_dir,eco_clock_skew),clock,$(BASE_CLOCK_REPORT),tests/cases/eco_clock_skew.log),check_eco FAIL clock .*clk_core skew 0.520 ns)
