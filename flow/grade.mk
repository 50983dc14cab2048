# FASTER SPEED GRADE
# Release 1.4's changed revisions timed at the faster grade's clk_core period. Sign-off's timing group, run at the
# released period, extracts each layout. The timer then reads that extraction with each grade's constraints, one
# session for each mode and corner, and the paths are sorted by class. The router's own timer read the read port's
# output budgets 0.23 ns tighter than sign-off on the same extraction, so openroad's timer reads the DEF here.
GRADE_DIR := $(BUILD)/grade
GRADE_REVISIONS := smg_fix smg_eco_fix
GRADE_DEF_smg_fix := $(call fix_final,smg_fix)/$(TOP).def
GRADE_DEF_smg_eco_fix := $(call fix_final,smg_eco_fix)/$(TOP).def
GRADE_FUNC_smg_fix := $(SDC_FUNC)
GRADE_FUNC_smg_eco_fix := $(ECO_SDC_FUNC)
GRADE_SCRIPTS := scripts/grade_timing.tcl scripts/grade_classes.py flow/constraints.tcl

# Every endpoint within this slack is reported in full, enough to reach each class's worst path.
GRADE_SETUP_LIMIT := 4.0
GRADE_HOLD_LIMIT := 0.5

# RUN CORNER: func_fast and func_released are the functional mode at each grade, shift the shift mode of both.
GRADE_RUNS := func_fast.slow func_fast.fast func_released.slow func_released.fast shift.slow shift.fast
GRADE_SPEF_slow := ss_100C_1v60
GRADE_SPEF_fast := ff_n40C_1v95
GRADE_LIMIT_slow := $(GRADE_SETUP_LIMIT)
GRADE_LIMIT_fast := $(GRADE_HOLD_LIMIT)
grade_sdc = $(GRADE_DIR)/$(1)/constraints/$(if $(filter func_fast,$(2)),smg_func_fast.sdc,$(if $(filter func_released,$(2)),smg_func.sdc,smg_shift.sdc))

.PHONY: grade-timing grade-power grade-synth grade-bad-inputs grade-picture

grade-timing: $(foreach revision,$(GRADE_REVISIONS),$(foreach run,$(GRADE_RUNS),$(GRADE_DIR)/$(revision)/$(run)/classes.txt))
	@{ printf '%-12s %-14s %-5s %9s %9s %10s %8s\n' revision run corner period worst TNS failing; \
	for revision in $(GRADE_REVISIONS); do \
	    for run in $(GRADE_RUNS); do \
	        summary=$(GRADE_DIR)/$$revision/$$run/summary.txt; \
	        failing=$$(sed -n 's/^.* endpoints below the report.s limit, \([0-9]*\) of them failing$$/\1/p' $(GRADE_DIR)/$$revision/$$run/classes.txt); \
	        printf '%-12s %-14s %-5s %9.3f %9s %10s %8s\n' $$revision $${run%.*} $${run#*.} \
	            $$(sed -n 's/^period_ns //p' $$summary) $$(sed -n 's/^worst_slack_ns //p' $$summary) \
	            $$(sed -n 's/^total_negative_slack_ns //p' $$summary) "$$failing"; \
	    done; \
	done; } | tee $(GRADE_DIR)/grade_timing.txt

# grade_revision REVISION
define grade_revision
$(GRADE_DIR)/$(1)/constraints/.copied: constraints/smg_common.sdc $(GRADE_FUNC_$(1)) $(FAST_SDC) constraints/smg_shift.sdc
	@rm -rf $$(@D) && mkdir -p $$(@D)
	cp constraints/smg_common.sdc $(FAST_SDC) constraints/smg_shift.sdc $$(@D)/
	cp $(GRADE_FUNC_$(1)) $$(@D)/smg_func.sdc
	@touch $$@

# Sign-off's slack at the released period, and its extraction.
$(GRADE_DIR)/$(1)/signoff.log: $(call fix_final,$(1))/$(TOP).def signoff/$(1).toml
	@mkdir -p $$(@D)
	signoff run signoff/$(1).toml --only slack --out $(GRADE_DIR)/$(1)/signoff > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	@grep -E '^(PASS|FAIL) +slack|^figures' $$@.new
	@mv $$@.new $$@

$(foreach run,$(GRADE_RUNS),$(eval $(call grade_run,$(1),$(basename $(run)),$(subst .,,$(suffix $(run))))))
endef

# grade_run REVISION RUN CORNER
define grade_run
$(GRADE_DIR)/$(1)/$(2).$(3)/classes.txt: $(GRADE_DIR)/$(1)/signoff.log $(GRADE_DIR)/$(1)/constraints/.copied $(GRADE_SCRIPTS)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	GRADE_DEF=$(GRADE_DEF_$(1)) GRADE_CORNER=$(3) GRADE_SPEF=$(GRADE_DIR)/$(1)/signoff/parasitics/$(GRADE_SPEF_$(3)).spef \
	    GRADE_SDC=$(call grade_sdc,$(1),$(2)) GRADE_SLACK_LIMIT=$(GRADE_LIMIT_$(3)) GRADE_OUT=$$(@D) \
	    $(call run_openroad,scripts/grade_timing.tcl,$$(@D)/timing.log) || { grep -E 'grade_timing|Error' $$(@D)/timing.log; exit 1; }
	python3 scripts/grade_classes.py $$(@D)/paths.json --summary $$(@D)/summary.txt --out $$@.new --endpoints $$(@D)/endpoints.csv
	@mv $$@.new $$@
endef

$(foreach revision,$(GRADE_REVISIONS),$(eval $(call grade_revision,$(revision))))

# POWER
# The changed base's workload power from sign-off's power group at the released period, and each instance's internal
# and switching power scaled to the faster grade's clock rate. The SRAMs keep their assumed power.
GRADE_POWER_DIR := $(GRADE_DIR)/smg_fix/power

grade-power: fast-period $(GRADE_POWER_DIR)/signoff/power/instances.tsv
	python3 scripts/power_classes.py $(GRADE_POWER_DIR)/signoff/power/instances.tsv --period-ns $(SIM_PERIOD) \
	    --at-period-ns $(FAST_PERIOD) | tee $(GRADE_POWER_DIR)/classes.txt

$(GRADE_POWER_DIR)/signoff/power/instances.tsv: $(call fix_final,smg_fix)/$(TOP).def signoff/smg_fix.toml
	@mkdir -p $(GRADE_POWER_DIR)
	signoff run signoff/smg_fix.toml --only power --out $(GRADE_POWER_DIR)/signoff > $(GRADE_POWER_DIR)/signoff.log 2>&1 \
	    || { cat $(GRADE_POWER_DIR)/signoff.log; exit 1; }
	@grep -E '^(PASS|FAIL) +power|^figures' $(GRADE_POWER_DIR)/signoff.log
	@test -f $@ || { echo "grade-power: sign-off wrote no $@"; exit 1; }

# SYNTHESIS TRIAL
# The RTL synthesized against the faster grade's constraints, for the plan's figures. No stage reads this netlist.
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth_fast

grade-synth:
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_SYNTH_DIR) SDC_FUNC=$(FAST_SDC) STAMPS=$(GRADE_DIR)/stamps
	@grep -E '^(cells|area) ' $(GRADE_SYNTH_DIR)/results.txt
	@grep -m 1 '^Path from' $(GRADE_SYNTH_DIR)/estimate.txt

# BAD INPUTS
# The timing must stop on an extraction that lacks a loaded net, the class report on paths that do not add up to
# the timer's total, and the power classes on a row whose parts do not add up to its total.
GRADE_CASE_RUN := $(GRADE_DIR)/smg_fix/func_fast.slow

grade-bad-inputs: $(GRADE_CASE_RUN)/classes.txt $(GRADE_POWER_DIR)/signoff/power/instances.tsv
	@mkdir -p $(CASES_DIR)/grade_spef_net_removed $(CASES_DIR)/grade_paths_dropped
	awk -v net=rd_set_ready -f tests/cases/grade_spef_net_removed.awk $(GRADE_DIR)/smg_fix/signoff/parasitics/ss_100C_1v60.spef \
	    > $(CASES_DIR)/grade_spef_net_removed/ss_100C_1v60.spef
	$(call expect_failure,grade_spef_net_removed,GRADE_DEF=$(GRADE_DEF_smg_fix) GRADE_CORNER=slow \
	    GRADE_SPEF=$(CASES_DIR)/grade_spef_net_removed/ss_100C_1v60.spef GRADE_SDC=$(call grade_sdc,smg_fix,func_fast) \
	    GRADE_SLACK_LIMIT=0 GRADE_OUT=$(CASES_DIR)/grade_spef_net_removed/out \
	    $(call run_openroad,scripts/grade_timing.tcl,$(CASES_DIR)/grade_spef_net_removed/timing.log),loaded nets have no parasitics)
	python3 tests/cases/grade_paths_dropped.py $(GRADE_CASE_RUN)/paths.json $(CASES_DIR)/grade_paths_dropped/paths.json
	$(call expect_failure,grade_paths_dropped,python3 scripts/grade_classes.py $(CASES_DIR)/grade_paths_dropped/paths.json \
	    --summary $(GRADE_CASE_RUN)/summary.txt --out $(CASES_DIR)/grade_paths_dropped/classes.txt \
	    --endpoints $(CASES_DIR)/grade_paths_dropped/endpoints.csv,is not the timer)
	@mkdir -p $(CASES_DIR)/power_parts_unequal
	awk -f tests/cases/power_parts_unequal.awk $(GRADE_POWER_DIR)/signoff/power/instances.tsv \
	    > $(CASES_DIR)/power_parts_unequal/instances.tsv
	$(call expect_failure,power_parts_unequal,python3 scripts/power_classes.py $(CASES_DIR)/power_parts_unequal/instances.tsv \
	    --period-ns $(SIM_PERIOD) --at-period-ns $(FAST_PERIOD),parts do not add up)

# PICTURE
# The base's registers that fail setup at the faster grade, beside the macros.
GRADE_PICTURE := $(GRADE_DIR)/smg_fix/func_fast_failing.png

grade-picture: $(GRADE_PICTURE)

$(GRADE_PICTURE): $(GRADE_DIR)/smg_fix/func_fast.slow/classes.txt flow/grade_picture.tcl
	DEF=$(GRADE_DEF_smg_fix) ENDPOINTS=$(GRADE_DIR)/smg_fix/func_fast.slow/endpoints.csv IMAGE=$@ \
	    $(call run_openroad,flow/grade_picture.tcl,$(GRADE_DIR)/smg_fix/picture.log) || { tail -5 $(GRADE_DIR)/smg_fix/picture.log; exit 1; }
	@grep '^grade_picture' $(GRADE_DIR)/smg_fix/picture.log
