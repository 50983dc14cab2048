# HAND-OFF VIEWS
# Each corner is timed in a session of its own. With both corners loaded, the fast timing model would take the slow
# corner's clock-to-output, which hides hold misses at the top.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_ABSTRACT := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/$(TOP)_pins.csv
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEW_ABSTRACT) $(VIEW_TIMING)
VIEW_INPUTS := $(FINAL_DB) flow/views.tcl flow/pin_side.tcl flow/constraints.tcl flow/settings.tcl $(SDC_FILES) $(SRAM_LIBS)
run_view = VIEW_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) $(1) $(call run_pnr,flow/views.tcl,$(VIEWS_DIR)/logs/$(2).log) \
    || { grep -E '^(Error|\[ERROR)' $(VIEWS_DIR)/logs/$(2).log; exit 1; }; grep '^views:' $(VIEWS_DIR)/logs/$(2).log

.PHONY: views views-check

views: $(VIEW_FILES)
	$(call check_views,$(VIEWS_DIR))
	@rm -rf $(VIEWS_DIR)/bad_case && mkdir -p $(VIEWS_DIR)/bad_case
	@for file in $(VIEW_FILES); do ln -s $(abspath $$file) $(VIEWS_DIR)/bad_case/; done
	@rm $(VIEWS_DIR)/bad_case/$(TOP)_ss_100C_1v60.lib
	@awk -f tests/cases/views_drop_arc.awk $(VIEWS_DIR)/$(TOP)_ss_100C_1v60.lib > $(VIEWS_DIR)/bad_case/$(TOP)_ss_100C_1v60.lib
	@if $(MAKE) -s views-check VIEWS_CHECK_DIR=$(VIEWS_DIR)/bad_case > $(VIEWS_DIR)/bad_case/check.log 2>&1; then \
	    echo "views: the model without arcs at rd_data[0] passed, but must fail"; exit 1; fi
	@grep -m 1 'has no arc at rd_data\[0\]' $(VIEWS_DIR)/bad_case/check.log || { echo "views: bad case failed otherwise"; exit 1; }

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef
	@$(call run_view,VIEW_STEP=timing VIEW_CORNER=$*,$*)

# The port budgets in the written constraints refer to registers chosen on the slow corner's parasitics.
$(VIEW_ABSTRACT) &: $(VIEW_INPUTS) $(VIEWS_DIR)/$(TOP)_ss_100C_1v60.spef
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(VIEW_ABSTRACT)
	@$(call run_view,VIEW_STEP=abstract,abstract)

# CHECK
# Every view must be there and hold something, and every port of a timing model must have an arc, but for ports that
# the mode holds constant. One line a view.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)

views-check:
	$(call check_views,$(VIEWS_CHECK_DIR))

# check_views FOLDER
define check_views
	@for file in $(patsubst $(VIEWS_DIR)/%,$(1)/%,$(VIEW_FILES)); do \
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
	    *.csv) awk -v head="$$head" -F , 'NR > 1 {pins++; edges[$$1]++} \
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
	        }' $(1)/$(TOP).sdc $$file;; \
	    esac || exit 1; \
	done
endef
