.DEFAULT_GOAL := all
include tools/tools.mk

TOP := smg
BUILD := build
RTL_LIST ?= rtl/files.f

# KIT
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
KIT_CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CELL_LEF := $(BUILD)/flow/lef/sky130_fd_sc_hd.lef
LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/gds/$(macro).gds)
# The SRAM LEFs give their input pins no antenna gate area, so the router would not protect them. The flow reads a copy
# in which each input pin has the area of a small gate.
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/flow/lef/$(macro).lef)
# The SRAM views' 0.04 ns slew limit on address and mask pins, which no cell meets, becomes the views' own 0.5 ns default
# in a copy that the flow reads.
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/flow/lib/$(macro)_TT_1p8V_25C.lib)

# SOURCES
SDC_FUNC := constraints/smg_func.sdc
SDC_FILES := constraints/smg_common.sdc constraints/smg_func.sdc constraints/smg_shift.sdc
# The faster speed grade's functional constraints. No stage reads them yet, so they are kept out of SDC_FILES.
FAST_SDC := constraints/smg_func_fast.sdc
FAST_PERIOD := $(shell sed -n -e 's/^create_clock -name clk_core -period \([0-9.][0-9.]*\) .*/\1/p' $(FAST_SDC))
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
SPARES_DIR := $(BUILD)/flow/spares
SPARES_DB := $(SPARES_DIR)/$(TOP).odb
CTS_DIR := $(BUILD)/flow/cts
CTS_DB := $(CTS_DIR)/$(TOP).odb
ROUTE_DIR := $(BUILD)/flow/route
ROUTE_DB := $(ROUTE_DIR)/$(TOP).odb
FINAL_DIR := $(BUILD)/flow/final
FINAL_DB := $(FINAL_DIR)/$(TOP).odb
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
STAMPS := $(BUILD)/flow/stamps

export TOP RTL_LIST TECH_LEF CELL_LEF LIB_SLOW LIB_FAST RC_RULES_MAX PLATFORM_DIR SYNTH_DIR NETLIST FLOORPLAN_DB PLACE_DB SPARES_DB CTS_DB \
    ROUTE_DB
export SRAM_LEFS := $(SRAM_LEFS)
export SRAM_LIBS := $(SRAM_LIBS)
export SDC_FUNC

.PHONY: all synth floorplan place spares cts route final gds picture route-picture check-floorplan clock-report bad-inputs equiv \
    clean-flow FORCE
.DELETE_ON_ERROR:

all: spares picture check-floorplan gds route-picture clock-report

# A stage is redone when the content of its inputs changes: each stamp holds a hash of them and of the tool's version,
# and is rewritten only when that hash changes. Inputs that other rules make come up to date before they are hashed.
define content_stamp
$(STAMPS)/$(1).sha: FORCE $(4)
	@mkdir -p $$(@D)
	@{ echo '$(2)'; sha256sum $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# RUN-TIME KIT VIEWS
# The flow reads edited copies of three kit views; sign-off reads the kit's own. Each edit makes the flow at least as
# strict as sign-off.

# The SRAM timing views ask for 0.04 ns of slew at their address and mask pins, which no cell of the kit can drive, so
# repair would buffer those nets without end. The copy asks 0.5 ns, where sign-off takes the cells' 1.5 ns.
$(BUILD)/flow/lib/%_TT_1p8V_25C.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e 's/^\( *max_transition *: *\)0\.04 *;/\10.5 ;/' $< > $@

# The kit's cell LEF gives the antenna diode's diffusion as gate area too, so the router would count each diode it
# inserts as gate load that lowers the net's ratio, which sign-off does not. The copy drops that gate area.
$(CELL_LEF): $(KIT_CELL_LEF)
	@mkdir -p $(@D)
	awk '/^MACRO /{macro = $$2} !(macro == "sky130_fd_sc_hd__diode_2" && /ANTENNAGATEAREA/)' $< > $@

# The SRAM LEFs give their input pins no gate area, so the router would see no gate on a net into a macro and leave
# it unprotected. The copy gives each input 0.06 um2, about the gate of the smallest input inverter (0.42 x 0.15 um).
$(BUILD)/flow/lef/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed -e '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# SYNTHESIS
$(eval $(call content_stamp,synth,$(SYNTH_VERSION) $(TOP),$(RTL_LIST) $(RTL_FILES) $(SYNTH_SCRIPT) flow/settings.tcl $(SDC_FILES) $(SRAM_LIBS) $(CELL_LEF) $(SRAM_LEFS),$(SRAM_LIBS) $(CELL_LEF) $(SRAM_LEFS)))

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha
	@test -e $(RTL_LIST) || { echo "synth: $(RTL_LIST) is missing"; exit 1; }
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call run_synth,$(SYNTH_DIR)/synth.log) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^ *[0-9]+ +[0-9.]+ +cells$$' $(SYNTH_DIR)/cells.txt | head -n 1 | awk '{print "synth: " $$1 " cells, " $$2 " um2"}'

# FLOORPLAN
$(eval $(call content_stamp,floorplan,$(PNR_VERSION),$(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(SRAM_LIBS) $(CELL_LEF) $(SRAM_LEFS),$(NETLIST) $(CELL_LEF) $(SRAM_LEFS)))

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	@rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	STAGE_DIR=$(FLOORPLAN_DIR) $(call run_pnr,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log) \
	    || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

# PLACEMENT
$(eval $(call content_stamp,place,$(PNR_VERSION),$(FLOORPLAN_DB) flow/place.tcl flow/scan_stitch.tcl flow/constraints.tcl $(FLOW_COMMON) $(PNR_SETUP) $(SDC_FILES) $(SRAM_LIBS),$(FLOORPLAN_DB)))

place: $(PLACE_DB)

$(PLACE_DB): $(STAMPS)/place.sha
	@rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	STAGE_DIR=$(PLACE_DIR) $(call run_pnr,flow/place.tcl,$(PLACE_DIR)/place.log) \
	    || { grep -E 'FAIL|ERROR' $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/reports/summary.txt

# SPARE CELLS
$(eval $(call content_stamp,spares,$(PNR_VERSION),$(PLACE_DB) flow/spares.tcl flow/implant_spacing.tcl flow/npc_pairs.py $(FLOW_COMMON) $(PNR_SETUP),$(PLACE_DB)))

spares: $(SPARES_DB)

$(SPARES_DB): $(STAMPS)/spares.sha
	@rm -rf $(SPARES_DIR) && mkdir -p $(SPARES_DIR)
	STAGE_DIR=$(SPARES_DIR) CELL_GDS=$(CELL_GDS) PYTHON_EXE=$(PYTHON_EXE) $(call run_pnr,flow/spares.tcl,$(SPARES_DIR)/spares.log) \
	    || { grep -E 'FAIL|ERROR' $(SPARES_DIR)/spares.log; exit 1; }
	@cat $(SPARES_DIR)/reports/summary.txt

# CLOCK TREE
STAGE_COMMON := flow/corners.tcl flow/constraints.tcl $(FLOW_COMMON) $(PNR_SETUP) $(SDC_FILES) $(SRAM_LIBS)
$(eval $(call content_stamp,cts,$(PNR_VERSION),$(SPARES_DB) flow/cts.tcl $(STAGE_COMMON),$(SPARES_DB)))

cts: $(CTS_DB)

$(CTS_DB): $(STAMPS)/cts.sha
	@rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	STAGE_DIR=$(CTS_DIR) $(call run_pnr,flow/cts.tcl,$(CTS_DIR)/cts.log) \
	    || { grep -E 'FAIL|ERROR' $(CTS_DIR)/cts.log; exit 1; }
	@cat $(CTS_DIR)/reports/summary.txt

# ROUTING
$(eval $(call content_stamp,route,$(PNR_VERSION),$(CTS_DB) flow/route.tcl flow/implant_spacing.tcl flow/npc_pairs.py $(STAGE_COMMON),$(CTS_DB)))

route: $(ROUTE_DB)

$(ROUTE_DB): $(STAMPS)/route.sha
	@rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	STAGE_DIR=$(ROUTE_DIR) CELL_GDS=$(CELL_GDS) PYTHON_EXE=$(PYTHON_EXE) $(call run_pnr,flow/route.tcl,$(ROUTE_DIR)/route.log) \
	    || { grep -E 'FAIL|ERROR' $(ROUTE_DIR)/route.log; exit 1; }
	@cat $(ROUTE_DIR)/reports/summary.txt

# FINISH
SPARE_LIST := $(SPARES_DIR)/reports/spare_cells.csv
$(eval $(call content_stamp,final,$(PNR_VERSION),$(ROUTE_DB) $(SPARE_LIST) flow/finish.tcl flow/extraction.tcl $(STAGE_COMMON),$(ROUTE_DB)))

final: $(FINAL_DB)

$(FINAL_DB): $(STAMPS)/final.sha
	@rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	STAGE_DIR=$(FINAL_DIR) SPARE_LIST=$(SPARE_LIST) $(call run_pnr,flow/finish.tcl,$(FINAL_DIR)/finish.log) \
	    || { grep -E 'FAIL|ERROR' $(FINAL_DIR)/finish.log; exit 1; }
	@cat $(FINAL_DIR)/reports/summary.txt

# GDS
# The cells' and SRAMs' layouts are merged under the final DEF, and pin shapes are copied to the drawing datatype.
gds: $(FINAL_GDS)

# stream_gds FOLDER: the GDS of FOLDER's DEF, with its log beside it
define stream_gds
	$(PYTHON_EXE) flow/stream_gds.py --def $(1)/$(TOP).def --top $(TOP) --out $(1)/$(TOP).gds --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) > $(1)/gds.log 2>&1 \
	    || { tail -20 $(1)/gds.log; exit 1; }
	@tail -3 $(1)/gds.log
endef

$(FINAL_GDS): $(FINAL_DB) flow/stream_gds.py
	$(call stream_gds,$(FINAL_DIR))

# PICTURES
picture: $(SPARES_DIR)/$(TOP).png
route-picture: $(FINAL_DIR)/$(TOP).png

$(SPARES_DIR)/$(TOP).png: $(SPARES_DB) flow/picture.tcl
	DEF=$(SPARES_DIR)/$(TOP).def IMAGE_DIR=$(SPARES_DIR) $(call run_openroad,flow/picture.tcl,$(SPARES_DIR)/picture.log)

$(FINAL_DIR)/$(TOP).png: $(FINAL_DB) flow/picture.tcl
	DEF=$(FINAL_DIR)/$(TOP).def IMAGE_DIR=$(FINAL_DIR) $(call run_openroad,flow/picture.tcl,$(FINAL_DIR)/picture.log)

# CLOCK REPORT
# Insertion delay and skew of each clock at the slow corner, on the latest layout that asks for it.
CLOCK_DIR ?= $(FINAL_DIR)

clock-report: $(CLOCK_DIR)/$(TOP).odb
	DEF=$(CLOCK_DIR)/$(TOP).def REPORT=$(CLOCK_DIR)/clock_arrivals.txt \
	    $(call run_openroad,scripts/clock_report.tcl,$(CLOCK_DIR)/clock_report.log) || { grep -E '^clock_report' $(CLOCK_DIR)/clock_report.log; exit 1; }
	@grep -E '^clock_report' $(CLOCK_DIR)/clock_report.log

# FLOORPLAN CHECK
check-floorplan: $(SPARES_DB)
	DEF=$(SPARES_DIR)/$(TOP).def $(call run_pnr,scripts/check_floorplan.tcl,$(SPARES_DIR)/check_floorplan.log) \
	    || { cat $(SPARES_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^check_floorplan' $(SPARES_DIR)/check_floorplan.log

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

bad-inputs: $(FLOORPLAN_DB) $(SPARES_DB) $(CTS_DB) $(ROUTE_DB)
	@rm -rf $(CASES_DIR)
	$(call expect_failure,unconstrained_endpoint,$(call place_case,unconstrained_endpoint,SDC_FUNC=tests/cases/unconstrained_endpoint.sdc),FAIL unconstrained endpoints)
	$(call expect_failure,unmatched_constraint,$(call place_case,unmatched_constraint,SDC_FUNC=tests/cases/unmatched_constraint.sdc),matches nothing)
	@mkdir -p $(CASES_DIR)/overlapping_macro $(CASES_DIR)/open_supply
	@$(call edit_case,overlapping_macro)
	$(call expect_failure,overlapping_macro,$(call place_case,overlapping_macro,FLOORPLAN_DB=$(CASES_DIR)/overlapping_macro/floorplan.odb),FAIL macros .* overlap)
	@$(call edit_case,open_supply)
	$(call expect_failure,open_supply,$(call place_case,open_supply,FLOORPLAN_DB=$(CASES_DIR)/open_supply/floorplan.odb),FAIL supply pin)
	$(call expect_failure,floorplan_settings,DEF=$(SPARES_DIR)/$(TOP).def CHECK_SETTINGS=tests/cases/floorplan_settings.tcl \
	    $(call run_pnr,scripts/check_floorplan.tcl,$(CASES_DIR)/floorplan_settings/check.log),FAIL bank_row)
	@for item in outline margin north_row utilization; do \
	    grep -m 1 "FAIL $$item " $(CASES_DIR)/floorplan_settings/run.log || { echo "floorplan_settings: no $$item failure"; exit 1; }; \
	done
	@mkdir -p $(CASES_DIR)/old_die_box
	sed -f tests/cases/old_die_box.sed $(SPARES_DIR)/$(TOP).def > $(CASES_DIR)/old_die_box/$(TOP).def
	$(call expect_failure,old_die_box,DEF=$(CASES_DIR)/old_die_box/$(TOP).def \
	    $(call run_pnr,scripts/check_floorplan.tcl,$(CASES_DIR)/old_die_box/check.log),FAIL die )
	@mkdir -p $(CASES_DIR)/spare_cluster_removed $(CASES_DIR)/spare_input_open $(CASES_DIR)/spare_moved
	@for edit in spare_cluster_removed spare_input_open; do \
	    CASE_DEF=$(CASES_DIR)/$$edit/$(TOP).def $(call run_pnr,tests/cases/$$edit.tcl,$(CASES_DIR)/$$edit/edit.log) || exit 1; \
	done
	$(call expect_failure,spare_cluster_removed,DEF=$(CASES_DIR)/spare_cluster_removed/$(TOP).def \
	    $(call run_pnr,scripts/check_floorplan.tcl,$(CASES_DIR)/spare_cluster_removed/check.log),FAIL spare_clusters .* missing: lane7)
	$(call expect_failure,spare_input_open,DEF=$(CASES_DIR)/spare_input_open/$(TOP).def \
	    $(call run_pnr,scripts/check_floorplan.tcl,$(CASES_DIR)/spare_input_open/check.log),FAIL spare_inputs .* spare_sequencer0_nand2_2_0/A)
	awk -f tests/cases/spare_moved.awk $(SPARE_LIST) > $(CASES_DIR)/spare_moved/spare_cells.csv
	$(call expect_failure,spare_moved,STAGE_DIR=$(CASES_DIR)/spare_moved SPARE_LIST=$(CASES_DIR)/spare_moved/spare_cells.csv \
	    $(call run_pnr,flow/finish.tcl,$(CASES_DIR)/spare_moved/finish.log),FAIL spare cells changed: .*spare_lane7_inv_2_0)
	$(call expect_failure,clock_limits,DEF=$(CTS_DIR)/$(TOP).def REPORT=$(CASES_DIR)/clock_limits/arrivals.txt CHECK_SETTINGS=tests/cases/clock_limits.tcl \
	    $(call run_openroad,scripts/clock_report.tcl,$(CASES_DIR)/clock_limits/report.log),clock_report FAIL clk_core)
	$(call expect_failure,lane_limit,$(MAKE) -s bench-lanes SIM_CYCLE_LIMIT=3400 SIM_BUILD=$(CASES_DIR)/lane_limit,LANES=6: FIGURE cycles_per_set)
	$(call expect_failure,implant_spacing,CTS_DB=$(CTS_DB) STAGE_DIR=$(CASES_DIR)/implant_spacing CELL_GDS=$(CELL_GDS) PYTHON_EXE=$(PYTHON_EXE) \
	    $(call run_pnr,tests/cases/implant_spacing.tcl,$(CASES_DIR)/implant_spacing/check.log),FAIL .* cells break npc.2)
	$(call activity_case,lane_gate_test_enable,workload,FAIL lane stages: lane 1 accumulator stage .* has an edge .* is not live)
	$(call activity_case,lane_live_count,code_counts,FAIL lane stages: lane [1-7] .* has an edge .* is not live)
	$(call activity_case,sram_closing_edge,workload,FAIL port select: u_resp_bank2 port 0 is still selected)
	$(call activity_case,lane_live_reset,core_reset,FAIL lane stages: lane 0 operand stage .* has an edge .* is not live)
	$(call activity_case,lane_gate_test_enable_lane5,workload,FAIL lane stages: lane 5 product stage .* has an edge .* is not live)
	$(call activity_case,buffer_closing_edge,workload,FAIL port select: u_lag0_buf1 port 0 is still selected)
	$(call activity_case,bank_port1_closing_edge,workload,FAIL port select: u_resp_bank1 port 1 is still selected)
	$(call activity_case,lane_live_reset_lane6,core_reset,FAIL lane stages: lane 6 accumulator stage .* has an edge .* is not live)
	$(call activity_case,lane_gate_test_enable_scan,test_mode_reset:scan_edges=3,FAIL scan: g_lane.1..u_lane.u_acc_gate.u_cell has)
	$(call activity_case,bank_port_count,code_counts,FAIL bank ports: u_resp_bank. port 0 is accessed)
	$(call activity_case,lane_live_reset_high,workload,FAIL quiet start: lane . operand stage)
	$(call activity_case,bank_port0_read_idle,code_counts,FAIL bank ports: u_resp_bank. port 0 is read at .* outside a Gram phase)
	$(call activity_case,lane_result_idle_hold,workload,FAIL lane results: lane 6 result registers .* have no edge)
	@mkdir -p $(CASES_DIR)/activity_unnamed_gate
	sed -e 's/^\( *sky130_fd_sc_hd__sdlclkp_[0-9]* \\u_resp_bank2\.u_clk0_gate\.\)u_cell /\1u_other /' $(NETLIST) \
	    > $(CASES_DIR)/activity_unnamed_gate/smg.v
	$(call expect_failure,activity_unnamed_gate,python3 scripts/activity_probes.py --defines rtl/smg_defines.svh \
	    --netlist $(CASES_DIR)/activity_unnamed_gate/smg.v --out $(CASES_DIR)/activity_unnamed_gate/probes.svh,unreachable gate u_resp_bank2.u_clk0_gate.u_cell)

# activity_case NAME RUN TEXT: the clock activity test on a copy of the RTL with the case's edit, without the block's
# own assertions
define activity_case
	@rm -rf $(CASES_DIR)/$(1) && mkdir -p $(CASES_DIR)/$(1)
	@python3 tests/cases/clock_activity_edits.py $(1) $(RTL_LIST) $(CASES_DIR)/$(1)/rtl > $(CASES_DIR)/$(1)/edit.txt
	$(call expect_failure,$(1),$(MAKE) -s activity-rtl SIM_RTL_LIST=$(CASES_DIR)/$(1)/rtl/files.f SIM_INC=$(CASES_DIR)/$(1)/rtl \
	    SIM_ACTIVITY_RUNS=$(2):no_design_assertions SIM_ACTIVITY_DIR=$(CASES_DIR)/$(1)/activity,$(3))
endef

# EQUIVALENCE
# The checker refuses paths through links, so it runs in the real build folder with its inputs one level below.
# EQUIV_NETLIST may name a layout's netlist instead, such as $(SPARES_DIR)/$(TOP).v.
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

# The faster grade's period must read as one number before anything runs at it.
.PHONY: fast-period
fast-period:
	@case "$(FAST_PERIOD)" in ''|*[!0-9.]*|*.*.*) echo "fast-period: no single clk_core period in $(FAST_SDC)"; exit 1;; esac

clean-flow:
	rm -rf $(SYNTH_DIR) $(BUILD)/flow/floorplan $(BUILD)/flow/place $(SPARES_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(STAMPS) $(BUILD)/equiv

# BENCH
# Simulation targets come from their own include.
-include tools/sim.mk

# HAND-OFF VIEWS
include flow/views.mk

# I/O REVISION
include eco/eco.mk
include flow/eco_checks.mk

# SIGN-OFF
# Every result from a clean checkout, the project's own checks, then the whole sign-off run of both revisions side by
# side; each one's output is in its log. The LVS check's layout extractor crashed at startup in runs with HOME unset,
# so with HOME unset or not writable the runs get an empty one in the build folder.
.PHONY: signoff
SIGNOFF_CONFIGS := smg smg_eco

signoff: all check-floorplan bad-inputs equiv bench-lanes bench-handshake xcheck scan-shift activity views eco-checks \
    views-smg_eco
	@status=0; \
	pids=""; \
	if [ -z "$${HOME:-}" ] || [ ! -w "$${HOME}" ]; then \
	    HOME=$(abspath $(BUILD))/home; rm -rf $$HOME && mkdir -p $$HOME; export HOME; echo "signoff: HOME set to $$HOME"; \
	fi; \
	for config in $(SIGNOFF_CONFIGS); do signoff run signoff/$$config.toml > $(BUILD)/signoff_$$config.log 2>&1 & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do echo "$$config: $$(tail -n 1 $(BUILD)/signoff_$$config.log)"; done; \
	exit $$status
