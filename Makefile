include tools/tools.mk

TOP := smg
BUILD := build
RTL_LIST ?= rtl/files.f

# KIT
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/lef/$(macro).lef)
# The SRAM views' 0.04 ns slew limit on address and mask pins, which no cell meets, becomes the views' own 0.5 ns default
# in a copy that the flow reads.
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/flow/lib/$(macro)_TT_1p8V_25C.lib)

# SOURCES
SDC_FUNC := constraints/smg_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null | while read -r file; do \
    [ -z "$$file" ] || { [ -e "$$file" ] && echo "$$file" || echo "$(dir $(RTL_LIST))$$file"; }; done)
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl

# STAGE OUTPUTS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DIR := $(BUILD)/flow/floorplan
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(TOP).odb
PLACE_DIR := $(BUILD)/flow/place
PLACE_DB := $(PLACE_DIR)/$(TOP).odb
STAMPS := $(BUILD)/flow/stamps

export TOP RTL_LIST TECH_LEF CELL_LEF LIB_SLOW PLATFORM_DIR SYNTH_DIR NETLIST FLOORPLAN_DB
export SRAM_LEFS := $(SRAM_LEFS)
export SRAM_LIBS := $(SRAM_LIBS)
export SDC_FUNC

.PHONY: all synth floorplan place picture check-floorplan bad-inputs equiv clean-flow FORCE
.DELETE_ON_ERROR:

all: place picture check-floorplan

# A stage is redone when the content of its inputs changes: each stamp holds a hash of them and of the tool's version,
# and is rewritten only when that hash changes. Inputs that other rules make come up to date before they are hashed.
define content_stamp
$(STAMPS)/$(1).sha: FORCE $(4)
	@mkdir -p $$(@D)
	@{ echo '$(2)'; sha256sum $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# RUN-TIME SRAM VIEWS
$(BUILD)/flow/lib/%_TT_1p8V_25C.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e 's/^\( *max_transition *: *\)0\.04 *;/\10.5 ;/' $< > $@

# SYNTHESIS
$(eval $(call content_stamp,synth,$(SYNTH_VERSION) $(TOP),$(RTL_LIST) $(RTL_FILES) $(SYNTH_SCRIPT) flow/settings.tcl $(SDC_FILES) $(SRAM_LIBS),$(SRAM_LIBS)))

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha
	@test -e $(RTL_LIST) || { echo "synth: $(RTL_LIST) is missing"; exit 1; }
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call run_synth,$(SYNTH_DIR)/synth.log) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^ *[0-9]+ +[0-9.]+ +cells$$' $(SYNTH_DIR)/cells.txt | head -n 1 | awk '{print "synth: " $$1 " cells, " $$2 " um2"}'

# FLOORPLAN
$(eval $(call content_stamp,floorplan,$(PNR_VERSION),$(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(SRAM_LIBS),$(NETLIST)))

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	@rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	STAGE_DIR=$(FLOORPLAN_DIR) $(call run_pnr,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log) \
	    || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

# PLACEMENT
$(eval $(call content_stamp,place,$(PNR_VERSION),$(FLOORPLAN_DB) flow/place.tcl flow/constraints.tcl $(FLOW_COMMON) $(SDC_FILES) $(SRAM_LIBS),$(FLOORPLAN_DB)))

place: $(PLACE_DB)

$(PLACE_DB): $(STAMPS)/place.sha
	@rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	STAGE_DIR=$(PLACE_DIR) $(call run_pnr,flow/place.tcl,$(PLACE_DIR)/place.log) \
	    || { grep -E 'FAIL|ERROR' $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/reports/summary.txt

# PICTURE
picture: $(PLACE_DIR)/$(TOP).png

$(PLACE_DIR)/$(TOP).png: $(PLACE_DB) flow/picture.tcl
	DEF=$(PLACE_DIR)/$(TOP).def IMAGE_DIR=$(PLACE_DIR) $(call run_openroad,flow/picture.tcl,$(PLACE_DIR)/picture.log)

# FLOORPLAN CHECK
check-floorplan: $(PLACE_DB)
	DEF=$(PLACE_DIR)/$(TOP).def $(call run_openroad,scripts/check_floorplan.tcl,$(PLACE_DIR)/check_floorplan.log) \
	    || { cat $(PLACE_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^check_floorplan' $(PLACE_DIR)/check_floorplan.log

# BAD INPUTS
# Each case must stop its stage with the failure named beside it.
CASES_DIR := $(BUILD)/flow/cases

# expect_failure NAME COMMAND TEXT
define expect_failure
	@mkdir -p $(CASES_DIR)/$(1)
	@if $(2) > $(CASES_DIR)/$(1)/run.log 2>&1; then echo "$(1): passed, but must fail"; exit 1; fi
	@cat $(CASES_DIR)/$(1)/*.log | grep -m 1 '$(3)' || { echo "$(1): failed without '$(3)'"; exit 1; }
endef

place_case = STAGE_DIR=$(CASES_DIR)/$(1) $(2) $(call run_pnr,flow/place.tcl,$(CASES_DIR)/$(1)/place.log)
edit_case = FLOORPLAN_DB=$(FLOORPLAN_DB) CASE_DB=$(CASES_DIR)/$(1)/floorplan.odb $(call run_pnr,tests/cases/$(1).tcl,$(CASES_DIR)/$(1)/edit.log)

bad-inputs: $(FLOORPLAN_DB) $(PLACE_DB)
	@rm -rf $(CASES_DIR)
	$(call expect_failure,unconstrained_endpoint,$(call place_case,unconstrained_endpoint,SDC_FUNC=tests/cases/unconstrained_endpoint.sdc),FAIL unconstrained endpoints)
	$(call expect_failure,unmatched_constraint,$(call place_case,unmatched_constraint,SDC_FUNC=tests/cases/unmatched_constraint.sdc),matches nothing)
	@mkdir -p $(CASES_DIR)/overlapping_macro $(CASES_DIR)/open_supply
	@$(call edit_case,overlapping_macro)
	$(call expect_failure,overlapping_macro,$(call place_case,overlapping_macro,FLOORPLAN_DB=$(CASES_DIR)/overlapping_macro/floorplan.odb),FAIL macros .* overlap)
	@$(call edit_case,open_supply)
	$(call expect_failure,open_supply,$(call place_case,open_supply,FLOORPLAN_DB=$(CASES_DIR)/open_supply/floorplan.odb),FAIL supply pin)
	$(call expect_failure,floorplan_settings,DEF=$(PLACE_DIR)/$(TOP).def CHECK_SETTINGS=tests/cases/floorplan_settings.tcl \
	    $(call run_openroad,scripts/check_floorplan.tcl,$(CASES_DIR)/floorplan_settings/check.log),FAIL bank_row)

# EQUIVALENCE
# The checker refuses paths through links, so it runs in the real build folder with its inputs one level below.
# EQUIV_NETLIST may name a layout's netlist instead, such as $(PLACE_DIR)/$(TOP).v.
EQUIV_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv
EQUIV_NETLIST ?= $(NETLIST)

equiv: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call run_reference,$(EQUIV_DIR)/in/reference.v,$(EQUIV_DIR)/reference.log,$(RTL_FILES)) \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?)(?:,\s*scan_out\b|\bscan_out\s*,)/$$1/s; s/^(\s*)output(\s+\[7:0\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(LIB_SLOW) $(SRAM_LIBS) $(EQUIV_DIR)/in/
	cp $(EQUIV_JOB) $(EQUIV_DIR)/job.yaml
	$(call run_equiv,$(EQUIV_DIR),$(EQUIV_DIR)/equiv.log); status=$$?; tail -5 $(EQUIV_DIR)/equiv.log; exit $$status

clean-flow:
	rm -rf $(SYNTH_DIR) $(BUILD)/flow/floorplan $(BUILD)/flow/place $(STAMPS) $(BUILD)/equiv

# BENCH
# Simulation targets come from their own include.
-include tools/sim.mk
