# SIMULATION
# bench runs every bench run in Poppy, bench-verilator the same in Verilator, bench-fast the same in Verilator at the
# faster grade's clk_core period, bench-lanes the workload at LANES = 6 and 7, xcheck the four-state reset check, and
# scan-shift the shift through every scan chain of the routed netlist.

SIM_BUILD ?= build/tb
SIM_JOBS ?= 3
SIM_PDK ?= $(if $(PDK_ROOT),$(PDK_ROOT),/opt/pdk)
SIM_KIT := $(SIM_PDK)/sky130A/libs.ref
SIM_KIT_MODELS := $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
    $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(SIM_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    $(SIM_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_KIT_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
SIM_RTL_LIST ?= rtl/files.f
SIM_RTL_FILES ?= $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(SIM_RTL_LIST) 2>/dev/null)
SIM_INC ?= rtl
SIM_BENCH_FILES ?= model/smg_model.sv tb/smg_tb.sv
SIM_BENCH_TOP ?= smg_tb
SIM_TIMESCALE ?= 1ns/1ps
SIM_SOURCES = $(SIM_KIT_MODELS) $(SIM_RTL_FILES) $(SIM_BENCH_FILES)
SIM_DESIGN ?= design.json
SIM_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')
SIM_RUN_LIST := $(SIM_BUILD)/runs.txt
SIM_LANES ?= 6 7
SIM_CYCLE_LIMIT ?= 4600

# The SRAM models print every access.
SIM_QUIET := ^ *[0-9]+ (Reading|Writing)

POPPY := poppy
POPPY_SIM = $(POPPY) sim --timescale $(SIM_TIMESCALE) --threads 1 -I$(SIM_INC) $(SIM_KIT_DEFINES)
VERILATOR := verilator
VERILATOR_BUILD = $(VERILATOR) --binary --timing -Wno-fatal --timescale $(SIM_TIMESCALE) -j $(SIM_JOBS) --threads 1 \
    -I$(SIM_INC) $(SIM_KIT_DEFINES)
# Without the raised limit a Verilator run stops at its first $error, before the bench prints its verdict.
VERILATOR_RUN_ARGS := +verilator+error+limit+100

.PHONY: bench bench-verilator bench-fast bench-lanes xcheck scan-shift

# RUN LIST
$(SIM_RUN_LIST): $(SIM_DESIGN)
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))' > $@

# sim_judge LOG STATUS VERDICT: the last line of the bench's own output must be VERDICT, and any error fails.
# Lines starting with "- " are Verilator's closing report, lines starting with "poppy:" are Poppy's summary.
define sim_judge
last=$$(grep -v -E -e '^- ' -e '^poppy:' $(1) | tail -n 1); \
if [ "$(2)" = 0 ] && [ "$$last" = "$(3)" ] && ! grep -q -E '^(%Error|ERROR)|BENCH FAIL|Assertion failed' $(1); then \
    verdict=PASS; passed=$$((passed + 1)); \
else \
    verdict=FAIL; failed=$$((failed + 1)); \
fi
endef

# sim_runs FOLDER COMMAND: COMMAND gets the run's plusargs appended, followed by the clock period.
define sim_runs
passed=0; failed=0; total_start=$$(date +%s.%N); \
while read -r args; do \
    [ -n "$$args" ] || continue; \
    name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
    log=$(1)/$$name.log; \
    start=$$(date +%s.%N); \
    $(2) $$args +period_ns=$(SIM_PERIOD) < /dev/null > $$log.raw 2>&1; status=$$?; \
    end=$$(date +%s.%N); \
    grep -v -E '$(SIM_QUIET)' $$log.raw > $$log; rm -f $$log.raw; \
    $(call sim_judge,$$log,$$status,BENCH PASS); \
    printf '%s %-24s %6.1f s  %s\n' "$$verdict" "$$name" "$$(echo "$$end - $$start" | bc)" "$$(grep -h '^FIGURE' $$log)"; \
done < $(SIM_RUN_LIST); \
printf 'all runs %.1f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# POPPY
bench: $(SIM_RUN_LIST)
	@mkdir -p $(SIM_BUILD)/poppy
	@$(call sim_runs,$(SIM_BUILD)/poppy,$(POPPY_SIM) $(SIM_SOURCES) --top $(SIM_BENCH_TOP))

# VERILATOR
$(SIM_BUILD)/verilator/$(SIM_BENCH_TOP): $(SIM_RTL_FILES) $(SIM_BENCH_FILES) $(SIM_RTL_LIST)
	@mkdir -p $(@D)
	$(VERILATOR_BUILD) -Mdir $(@D) --top-module $(SIM_BENCH_TOP) -o $(SIM_BENCH_TOP) $(SIM_SOURCES) > $(@D)/build.log 2>&1 \
	    || { tail -n 30 $(@D)/build.log; exit 1; }

bench-verilator: $(SIM_RUN_LIST) $(SIM_BUILD)/verilator/$(SIM_BENCH_TOP)
	@mkdir -p $(SIM_BUILD)/verilator/logs
	@$(call sim_runs,$(SIM_BUILD)/verilator/logs,$(SIM_BUILD)/verilator/$(SIM_BENCH_TOP) $(VERILATOR_RUN_ARGS))

# FASTER GRADE
# The same build, run at the faster grade's clk_core period, which the Makefile reads from the grade's constraints.
bench-fast: SIM_PERIOD = $(FAST_PERIOD)
bench-fast: fast-period $(SIM_RUN_LIST) $(SIM_BUILD)/verilator/$(SIM_BENCH_TOP)
	@echo "bench-fast: clk_core at $(FAST_PERIOD) ns from $(FAST_SDC)"
	@mkdir -p $(SIM_BUILD)/verilator/fast
	@$(call sim_runs,$(SIM_BUILD)/verilator/fast,$(SIM_BUILD)/verilator/$(SIM_BENCH_TOP) $(VERILATOR_RUN_ARGS))

# LANES
# The workload at each lane count, built through the macro that rtl/smg_defines.svh reads.
bench-lanes:
	@mkdir -p $(SIM_BUILD)/lanes
	@failed=0; \
	for lanes in $(SIM_LANES); do \
	    log=$(SIM_BUILD)/lanes/lanes$$lanes.log; \
	    $(POPPY_SIM) -DSMG_LANES=$$lanes $(SIM_SOURCES) --top $(SIM_BENCH_TOP) +test=workload +period_ns=$(SIM_PERIOD) \
	        < /dev/null 2>&1 | grep -v -E '$(SIM_QUIET)' > $$log; \
	    figure=$$(sed -n -e 's/^FIGURE cycles_per_set \([0-9][0-9]*\)$$/\1/p' $$log); \
	    last=$$(grep -v -E -e '^- ' -e '^poppy:' $$log | tail -n 1); \
	    if [ -z "$$figure" ]; then \
	        echo "LANES=$$lanes: no FIGURE line ($$last)"; failed=1; \
	    else \
	        echo "LANES=$$lanes: FIGURE cycles_per_set $$figure ($$last)"; \
	        [ "$$figure" -le $(SIM_CYCLE_LIMIT) ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# RESET X CHECK
# The design must pass and the case without a reset on an output register must fail.
SIM_XCHECK_TB := tests/smg_xcheck_tb.sv
SIM_XCHECK_BAD := tests/cases/xcheck_unreset_output.sv

xcheck:
	@mkdir -p $(SIM_BUILD)/xcheck
	@$(POPPY_SIM) $(SIM_KIT_MODELS) $(SIM_RTL_FILES) $(SIM_XCHECK_TB) --top smg_xcheck_tb +period_ns=$(SIM_PERIOD) \
	    < /dev/null > $(SIM_BUILD)/xcheck/design.log 2>&1; status=$$?; \
	last=$$(grep -v -E -e '^poppy:' -e '$(SIM_QUIET)' $(SIM_BUILD)/xcheck/design.log | tail -n 1); \
	echo "design: $$last (exit $$status)"; \
	$(POPPY_SIM) $(SIM_XCHECK_BAD) $(SIM_XCHECK_TB) --top smg_xcheck_tb +period_ns=$(SIM_PERIOD) \
	    < /dev/null > $(SIM_BUILD)/xcheck/bad_case.log 2>&1; \
	bad_last=$$(grep -v -E '^poppy:' $(SIM_BUILD)/xcheck/bad_case.log | tail -n 1); \
	echo "case without output reset: $$bad_last"; \
	[ $$status -eq 0 ] && [ "$$last" = "XCHECK PASS" ] && [ "$$bad_last" = "XCHECK FAIL" ]

# SCAN SHIFT
# Every chain of the routed netlist must shift at its reported length, and a copy with one chain cut short must fail.
SIM_SCAN_NETLIST ?= build/flow/final/smg.v
SIM_SCAN_CHAINS ?= build/flow/place/reports/scan_chains.txt
SIM_SCAN_TB := tests/smg_scan_shift_tb.sv
SIM_SCAN_BAD := tests/cases/scan_shift_short_chain.py
SIM_SCAN_BAD_CHAIN := 3
SIM_SCAN_DIR = $(SIM_BUILD)/scan_shift
SIM_SCAN_SECONDS ?= 600
# A changed netlist's used spares, one a line: its spare flip-flops among them are registers in the chains.
SIM_SCAN_USED ?=

# scan_run NETLIST LOG: run the shift bench on NETLIST, timed, with the SRAMs' access lines left out of LOG.
define scan_run
start=$$(date +%s.%N); \
timeout $(SIM_SCAN_SECONDS) $(POPPY_SIM) $(SIM_KIT_MODELS) $(1) $(SIM_SCAN_TB) --top smg_scan_shift_tb \
    +chains=$(SIM_SCAN_CHAINS) < /dev/null > $(2).raw 2>&1; status=$$?; \
seconds=$$(printf '%.1f' "$$(echo "$$(date +%s.%N) - $$start" | bc)"); \
grep -v -E '$(SIM_QUIET)' $(2).raw > $(2); rm -f $(2).raw; \
last=$$(grep -v -E '^poppy:' $(2) | tail -n 1)
endef

# scan_count NETLIST: every flip-flop of NETLIST is in a chain but the unused spares, whose pins are all tied.
define scan_count
flops=$$(grep -cE '^ *sky130_fd_sc_hd__s?df[a-z]*_[0-9]+ ' $(1)); \
spares=$$(grep -cE '^ *sky130_fd_sc_hd__s?df[a-z]*_[0-9]+ +spare_' $(1)); \
$(if $(SIM_SCAN_USED),used=$$(grep -E '^ *sky130_fd_sc_hd__s?df[a-z]*_[0-9]+ +spare_' $(1) \
    | awk 'FNR == NR { used[$$1] = 1; next } $$2 in used' $(SIM_SCAN_USED) - | wc -l); spares=$$((spares - used)); )\
chained=$$(awk 'NR > 1 { sum += $$2 } END { print sum + 0 }' $(SIM_SCAN_CHAINS)); \
echo "scan-shift: $$flops flip-flops, $$chained in the chains, $$spares spares outside them with every pin tied$(if $(SIM_SCAN_USED), and $$used used in them)"; \
[ $$flops -gt 0 ] && [ $$((flops - spares)) -eq $$chained ]
endef

scan-shift:
	@mkdir -p $(SIM_SCAN_DIR)
	@test -f $(SIM_SCAN_NETLIST) || { echo "scan-shift: no netlist $(SIM_SCAN_NETLIST)"; exit 1; }
	@test -z "$(SIM_SCAN_USED)" || test -f "$(SIM_SCAN_USED)" || { echo "scan-shift: no list of used spares $(SIM_SCAN_USED)"; exit 1; }
	@$(call scan_count,$(SIM_SCAN_NETLIST)) || { echo "scan-shift: FAIL flip-flops outside the chains"; exit 1; }
	@sed 's/ spare_lane7_sdfrtp_1_0 / lane7_sdfrtp_1_0 /' $(SIM_SCAN_NETLIST) > $(SIM_SCAN_DIR)/smg_unchained_flop.v
	@if ($(call scan_count,$(SIM_SCAN_DIR)/smg_unchained_flop.v)) > $(SIM_SCAN_DIR)/unchained_flop.log; then \
	    echo "scan-shift: a spare flip-flop renamed out of the pattern passed the count, but must fail"; exit 1; fi
	@echo "scan-shift: a spare flip-flop renamed out of the pattern fails the count, as it must"
	@$(call scan_run,$(SIM_SCAN_NETLIST),$(SIM_SCAN_DIR)/design.log); \
	grep -E '^chain [0-9]' $(SIM_SCAN_DIR)/design.log; \
	echo "design: $$last (exit $$status, $$seconds s)"; \
	design_ok=0; [ $$status -eq 0 ] && [ "$$last" = "SCAN PASS" ] && design_ok=1; \
	python3 $(SIM_SCAN_BAD) $(SIM_SCAN_NETLIST) $(SIM_SCAN_DIR)/smg_short_chain.v $(SIM_SCAN_BAD_CHAIN) \
	    > $(SIM_SCAN_DIR)/short_chain.log 2>&1 || { cat $(SIM_SCAN_DIR)/short_chain.log; exit 1; }; \
	$(call scan_run,$(SIM_SCAN_DIR)/smg_short_chain.v,$(SIM_SCAN_DIR)/short_chain_run.log); \
	grep -E '^chain $(SIM_SCAN_BAD_CHAIN) .* FAIL' $(SIM_SCAN_DIR)/short_chain_run.log; \
	echo "chain $(SIM_SCAN_BAD_CHAIN) a flip-flop short: $$last ($$seconds s)"; \
	[ $$design_ok -eq 1 ] && [ "$$last" = "SCAN FAIL" ] \
	    && grep -q -E '^chain $(SIM_SCAN_BAD_CHAIN) .* FAIL' $(SIM_SCAN_DIR)/short_chain_run.log

# CLOCK ACTIVITY
# Every gated clock of the RTL and of the routed netlist against its rules, in four of the bench's runs. A run is the
# bench's test name, with further plusargs after colons.
SIM_ACTIVITY_TB := tests/smg_clock_activity_tb.sv
SIM_ACTIVITY_PROBES := scripts/activity_probes.py
SIM_ACTIVITY_NETLIST ?= build/flow/final/smg.v
SIM_ACTIVITY_RUNS ?= workload code_counts core_reset test_mode_reset:scan_edges=3:scan_reset_edges=2
SIM_ACTIVITY_DIR ?= $(SIM_BUILD)/activity
# Registers of a changed netlist, by their RTL names, whose clock must see every edge.
SIM_ACTIVITY_UNGATED ?=

.PHONY: activity activity-rtl activity-netlist

# activity_view VIEW SOURCES PROBE_ARGUMENTS
define activity_view
mkdir -p $(SIM_ACTIVITY_DIR)/$(1); \
python3 $(SIM_ACTIVITY_PROBES) --defines $(SIM_INC)/smg_defines.svh $(3) --out $(SIM_ACTIVITY_DIR)/$(1)/activity_probes.svh \
    || exit 1; \
passed=0; failed=0; \
for run in $(SIM_ACTIVITY_RUNS); do \
    name=$${run%%:*}; \
    args=$$(echo "+test=$$run" | sed -e 's/:/ +/g'); \
    log=$(SIM_ACTIVITY_DIR)/$(1)/$$name.log; \
    start=$$(date +%s.%N); \
    $(POPPY_SIM) -I$(SIM_ACTIVITY_DIR)/$(1) $(SIM_KIT_MODELS) $(2) $(SIM_BENCH_FILES) $(SIM_ACTIVITY_TB) \
        --top smg_clock_activity_tb $$args +period_ns=$(SIM_PERIOD) < /dev/null > $$log.raw 2>&1; status=$$?; \
    grep -v -E '$(SIM_QUIET)' $$log.raw > $$log; rm -f $$log.raw; \
    grep -E '^FAIL' $$log; \
    $(call sim_judge,$$log,$$status,ACTIVITY PASS); \
    printf '%s %s %-16s %6.1f s  %s\n' "$$verdict" "$(1)" "$$name" "$$(echo "$$(date +%s.%N) - $$start" | bc)" "$$last"; \
done; \
[ $$failed -eq 0 ]
endef

activity-rtl:
	@$(call activity_view,rtl,$(SIM_RTL_FILES),)

activity-netlist:
	@test -f $(SIM_ACTIVITY_NETLIST) || { echo "activity: no netlist $(SIM_ACTIVITY_NETLIST)"; exit 1; }
	@$(call activity_view,netlist,$(SIM_ACTIVITY_NETLIST),--netlist $(SIM_ACTIVITY_NETLIST)$(foreach register,$(SIM_ACTIVITY_UNGATED), --ungated $(register)))

# The workload's table of edges by gate class comes from each view.
activity:
	@status=0; \
	$(MAKE) --no-print-directory activity-rtl || status=1; \
	$(MAKE) --no-print-directory activity-netlist || status=1; \
	for view in rtl netlist; do \
	    echo "$$view, workload:"; \
	    grep -E '^activity: ' $(SIM_ACTIVITY_DIR)/$$view/workload.log || status=1; \
	done; \
	exit $$status
