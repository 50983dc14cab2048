# HAND-OFF VIEWS
# Each corner is timed in a session of its own. With both corners loaded, the fast timing model would take the slow
# corner's clock-to-output, which hides hold misses at the top.
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_TIMING_NAMES := $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)
VIEW_ABSTRACT_NAMES := $(TOP).lef $(TOP).v $(TOP)_pins.csv
VIEW_SDC_NAMES := $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)
VIEW_NAMES := $(TOP).gds $(VIEW_ABSTRACT_NAMES) $(VIEW_SDC_NAMES) $(VIEW_TIMING_NAMES)
# The netlist, GDS and SPEF are too large for a useful diff and stay in the build folder.
VIEW_COMMITTED_NAMES := $(TOP).lef $(TOP)_pins.csv $(VIEW_SDC_NAMES) $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)
VIEW_SCRIPTS := flow/views.tcl flow/pin_side.tcl flow/constraints.tcl flow/settings.tcl $(SRAM_LIBS)
MODEL_CHECK_SCRIPTS := scripts/check_model.tcl flow/constraints.tcl flow/settings.tcl $(SRAM_LIBS)

# run_view FOLDER DATABASE REVISION SETTINGS LOG
run_view = VIEW_DB=$(2) VIEWS_DIR=$(1) VIEW_REVISION=$(3) $(4) $(call run_pnr,flow/views.tcl,$(1)/logs/$(5).log) \
    || { grep -E '^(Error|\[ERROR)' $(1)/logs/$(5).log; exit 1; }; grep '^views:' $(1)/logs/$(5).log

# run_model_check MODEL CORNER FOLDER DATABASE SDC LOG
run_model_check = MODEL_LIB=$(1) MODEL_CORNER=$(2) MODEL_SPEF=$(3)/$(TOP)_$(2).spef VIEW_DB=$(4) MODEL_SDC=$(5) \
    $(call run_pnr,scripts/check_model.tcl,$(6))

# run_mark_path CORNER FOLDER DATABASE SDC LOG
MARK_PATH_SCRIPTS := scripts/check_mark_path.tcl flow/constraints.tcl flow/settings.tcl $(SRAM_LIBS)
run_mark_path = MARK_CORNER=$(1) MARK_SPEF=$(2)/$(TOP)_$(1).spef MARK_DB=$(3) MARK_SDC=$(4) \
    $(call run_pnr,scripts/check_mark_path.tcl,$(5))

# hand_off_views REV,FINAL_ODB,FINAL_GDS,FUNC_SDC,SHIFT_SDC
# Views of one revision of the block in build/views/REV/, and the targets views-REV, model-check-REV and
# views-commit-REV. Names in VIEW_EXTRA_REV, which must be set before the call, are further files of that folder,
# made by the caller's own rules, that join the hand-off.
define hand_off_views
VIEWS_$(1) := $(BUILD)/views/$(1)
VIEW_FILES_$(1) := $$(addprefix $(BUILD)/views/$(1)/,$(VIEW_NAMES) $$(VIEW_EXTRA_$(1)))

.PHONY: views-$(1) model-check-$(1) mark-path-$(1) views-commit-$(1) $(BUILD)/views/$(1)/MANIFEST

views-$(1): $$(VIEW_FILES_$(1)) $(BUILD)/views/$(1)/MANIFEST model-check-$(1) mark-path-$(1)
	$$(call check_views,$(BUILD)/views/$(1))
	@rm -rf $(BUILD)/views/$(1)/bad_case && mkdir -p $(BUILD)/views/$(1)/bad_case
	@for name in $(VIEW_NAMES); do ln -s $$(abspath $(BUILD)/views/$(1))/$$$$name $(BUILD)/views/$(1)/bad_case/; done
	@rm $(BUILD)/views/$(1)/bad_case/$(TOP)_ss_100C_1v60.lib
	@awk -f tests/cases/views_drop_arc.awk $(BUILD)/views/$(1)/$(TOP)_ss_100C_1v60.lib > $(BUILD)/views/$(1)/bad_case/$(TOP)_ss_100C_1v60.lib
	@if $$(MAKE) -s views-check VIEWS_CHECK_DIR=$(BUILD)/views/$(1)/bad_case > $(BUILD)/views/$(1)/bad_case/check.log 2>&1; then \
	    echo "views: the model without arcs at rd_data[0] passed, but must fail"; exit 1; fi
	@grep -m 1 'has no arc at rd_data\[0\]' $(BUILD)/views/$(1)/bad_case/check.log || { echo "views: bad case failed otherwise"; exit 1; }

$(BUILD)/views/$(1)/$(TOP).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/views/$(1)/$(TOP)_%.lib $(BUILD)/views/$(1)/$(TOP)_%.spef: $(2) $(4) $(VIEW_SCRIPTS)
	@mkdir -p $(BUILD)/views/$(1)/logs
	@rm -f $(BUILD)/views/$(1)/$(TOP)_$$*.lib $(BUILD)/views/$(1)/$(TOP)_$$*.spef
	@$$(call run_view,$(BUILD)/views/$(1),$(2),$(1),VIEW_STEP=timing VIEW_CORNER=$$* VIEW_SDC_FUNC=$(4),$$*)

$(BUILD)/views/$(1)/$(TOP).lef $(BUILD)/views/$(1)/$(TOP).v $(BUILD)/views/$(1)/$(TOP)_pins.csv &: $(2) $(VIEW_SCRIPTS)
	@mkdir -p $(BUILD)/views/$(1)/logs
	@rm -f $(addprefix $(BUILD)/views/$(1)/,$(VIEW_ABSTRACT_NAMES))
	@$$(call run_view,$(BUILD)/views/$(1),$(2),$(1),VIEW_STEP=abstract,abstract)

# The port budgets in the written constraints refer to registers chosen on the slow corner's parasitics.
$(BUILD)/views/$(1)/$(TOP)_func.sdc: $(2) $(4) $(SDC_FILES) $(VIEW_SCRIPTS) $(BUILD)/views/$(1)/$(TOP)_ss_100C_1v60.spef
	@$$(call run_view,$(BUILD)/views/$(1),$(2),$(1),VIEW_STEP=mode VIEW_MODE=func VIEW_SDC=$(4),func)

$(BUILD)/views/$(1)/$(TOP)_shift.sdc: $(2) $(5) $(SDC_FILES) $(VIEW_SCRIPTS) $(BUILD)/views/$(1)/$(TOP)_ss_100C_1v60.spef
	@$$(call run_view,$(BUILD)/views/$(1),$(2),$(1),VIEW_STEP=mode VIEW_MODE=shift VIEW_SDC=$(5),shift)

# MANIFEST
# sha256, bytes and name of every hand-off file, and the commit that built them.
$(BUILD)/views/$(1)/MANIFEST: $$(VIEW_FILES_$(1))
	@{ echo "commit $$$$(git rev-parse HEAD)$$$$(test -z "$$$$(git status --porcelain)" || echo -dirty)"; \
	    cd $(BUILD)/views/$(1) && for name in $(VIEW_NAMES) $$(VIEW_EXTRA_$(1)); do \
	        echo "$$$$(sha256sum $$$$name | cut -d ' ' -f 1) $$$$(stat -L -c %s $$$$name) $$$$name"; \
	    done; } > $$@
	@echo "views: $$@ lists $$$$(($$$$(wc -l < $$@) - 1)) files, $$$$(head -n 1 $$@)"

# MODEL CHECK
# Each model's port arcs against the block's own timing at its corner. The two bad cases must fail with their message.
model-check-$(1): $(addprefix $(BUILD)/views/$(1)/,$(VIEW_TIMING_NAMES)) $(2) $(4) $(MODEL_CHECK_SCRIPTS)
	@for corner in $(VIEW_CORNERS); do \
	    $$(call run_model_check,$(BUILD)/views/$(1)/$(TOP)_$$$$corner.lib,$$$$corner,$(BUILD)/views/$(1),$(2),$(4),$(BUILD)/views/$(1)/logs/model_check_$$$$corner.log); \
	    status=$$$$?; grep '^model_check:' $(BUILD)/views/$(1)/logs/model_check_$$$$corner.log; \
	    test $$$$status = 0 || { grep -E '^(Error|\[ERROR)' $(BUILD)/views/$(1)/logs/model_check_$$$$corner.log; exit 1; }; \
	done
	@rm -rf $(CASES_DIR)/model_drop_hold_$(1) $(CASES_DIR)/model_slow_outputs_$(1)
	@mkdir -p $(CASES_DIR)/model_drop_hold_$(1) $(CASES_DIR)/model_slow_outputs_$(1)
	@awk -f tests/cases/model_drop_hold.awk $(BUILD)/views/$(1)/$(TOP)_ss_100C_1v60.lib > $(CASES_DIR)/model_drop_hold_$(1)/model.lib
	$$(call expect_failure,model_drop_hold_$(1),$$(call run_model_check,$(CASES_DIR)/model_drop_hold_$(1)/model.lib,ss_100C_1v60,$(BUILD)/views/$(1),$(2),$(4),$(CASES_DIR)/model_drop_hold_$(1)/check.log),FAIL .*est_valid.* the model has no)
	@awk -f tests/cases/model_slow_outputs.awk $(BUILD)/views/$(1)/$(TOP)_ff_n40C_1v95.lib > $(CASES_DIR)/model_slow_outputs_$(1)/model.lib
	$$(call expect_failure,model_slow_outputs_$(1),$$(call run_model_check,$(CASES_DIR)/model_slow_outputs_$(1)/model.lib,ff_n40C_1v95,$(BUILD)/views/$(1),$(2),$(4),$(CASES_DIR)/model_slow_outputs_$(1)/check.log),FAIL .* late .* rd_data)

# MARK PATH
# rst_core_n through the core reset mark's set pin to the core's synchronizer of the mark, within the reset pins'
# bound at each corner, on the views' parasitics. A bound below the slow corner's arrival must fail.
mark-path-$(1): $(addprefix $(BUILD)/views/$(1)/,$(VIEW_TIMING_NAMES)) $(2) $(4) $(MARK_PATH_SCRIPTS)
	@for corner in $(VIEW_CORNERS); do \
	    $$(call run_mark_path,$$$$corner,$(BUILD)/views/$(1),$(2),$(4),$(BUILD)/views/$(1)/logs/mark_path_$$$$corner.log); \
	    status=$$$$?; grep '^mark_path:' $(BUILD)/views/$(1)/logs/mark_path_$$$$corner.log; \
	    test $$$$status = 0 || { grep -E '^(Error|\[ERROR)' $(BUILD)/views/$(1)/logs/mark_path_$$$$corner.log; exit 1; }; \
	done
	@rm -rf $(CASES_DIR)/mark_path_tight_$(1)
	$$(call expect_failure,mark_path_tight_$(1),$$(call run_mark_path,ss_100C_1v60,$(BUILD)/views/$(1),$(2),tests/cases/mark_path_tight.sdc,$(CASES_DIR)/mark_path_tight_$(1)/check.log),mark_path: FAIL ss_100C_1v60)

# COMMITTED VIEWS
views-commit-$(1): $(addprefix $(BUILD)/views/$(1)/,$(VIEW_COMMITTED_NAMES))
	@mkdir -p views/$(1)
	cp $$^ views/$(1)/
	@git status --short views/$(1)
endef

# The base also hands off its spare-cell list, as the spare stage placed it; the final stage holds the layout to it.
VIEW_EXTRA_$(TOP) := spare_cells.csv
$(BUILD)/views/$(TOP)/spare_cells.csv: $(SPARES_DB) $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(SPARES_DIR)/reports/spare_cells.csv $@

$(eval $(call hand_off_views,$(TOP),$(FINAL_DB),$(FINAL_GDS),$(SDC_FUNC),constraints/smg_shift.sdc))

.PHONY: views views-check

views: views-$(TOP)

# CHECK
# Every view must be there and hold something, and every port of a timing model must have an arc, but for ports that
# the functional mode holds constant. One line a view.
VIEWS_CHECK_DIR ?= $(VIEWS_$(TOP))

views-check:
	$(call check_views,$(VIEWS_CHECK_DIR))

# check_views FOLDER
define check_views
	@for file in $(addprefix $(1)/,$(VIEW_NAMES)); do \
	    test -s $$file || { echo "views: FAIL $$file is missing or empty"; exit 1; }; \
	    head="$$file $$(du -kL $$file | cut -f 1) kB"; \
	    case $$file in \
	    *.gds) echo "views: $$head";; \
	    *.lef) awk -v head="$$head" '/^MACRO /{macros++} /^  PIN /{pins++} \
	        END {ok = macros == 1 && pins; print "views: " (ok ? "" : "FAIL ") head ", " macros + 0 " macros, " pins + 0 " pins"; exit !ok}' $$file;; \
	    *.v) awk -v head="$$head" '/^module /{modules++} /^ *sky130_/{instances++} \
	        END {ok = modules && instances; print "views: " (ok ? "" : "FAIL ") head ", " modules + 0 " modules, " instances + 0 " instances"; exit !ok}' $$file;; \
	    *.sdc) awk -v head="$$head" '/^create_clock /{clocks++} /^set_(input|output)_delay /{delays++} \
	        END {ok = clocks && delays; print "views: " (ok ? "" : "FAIL ") head ", " clocks + 0 " clocks, " delays + 0 " port delays"; exit !ok}' $$file;; \
	    *.csv) awk -v head="$$head" -F , '/^#/ {next} !header {header = 1; next} {pins++; edges[$$1]++} \
	        END {ok = pins > 0; print "views: " (ok ? "" : "FAIL ") head ", " pins + 0 " signal pins, " length(edges) " edges"; exit !ok}' $$file;; \
	    *.spef) awk -v head="$$head" '/^\*D_NET /{nets++} \
	        END {ok = nets > 0; print "views: " (ok ? "" : "FAIL ") head ", " nets + 0 " nets"; exit !ok}' $$file;; \
	    *.lib) awk -v head="$$head" ' \
	        FNR == NR { \
	            if (/^set_case_analysis /) held_lines = 1; \
	            for (rest = $$0; held_lines && match(rest, /get_ports \{[^}]*\}/); rest = substr(rest, RSTART + RLENGTH)) { \
	                count = split(substr(rest, RSTART + 11, RLENGTH - 12), names, " "); \
	                for (i = 1; i <= count; i++) held[names[i]] = 1; \
	            } \
	            if (!/\\$$/) held_lines = 0; \
	            next; \
	        } \
	        /^ *cell *\(/ {cells++} \
	        /^ *pin *\(/ {match($$0, /"[^"]*"/); pin = substr($$0, RSTART + 1, RLENGTH - 2); pins++; arcs[pin] = 0} \
	        /^ *timing *\(/ {arcs[pin]++} \
	        END { \
	            for (pin in arcs) if (!arcs[pin] && !(pin in held)) { print "views: FAIL " FILENAME " has no arc at " pin; bad++ } \
	            for (pin in held) constant++; \
	            ok = cells == 1 && pins && !bad; \
	            print "views: " (ok ? "" : "FAIL ") head ", " cells + 0 " cells, " pins + 0 " pins, " constant + 0 " held constant"; \
	            exit !ok; \
	        }' $(1)/$(TOP)_func.sdc $$file;; \
	    esac || exit 1; \
	done
endef
