# SIMULATION
# bench runs every bench run in Poppy, bench-verilator the same in Verilator, bench-fast the same in Verilator at the
# faster grade's clk_core period, bench-lanes the workload at LANES = 6 and 7, xcheck the four-state reset check,
# scan-shift the shift through every scan chain of the routed netlist, and bench-handshake the register handshake
# across resets.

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

# REGISTER HANDSHAKE
# The register port bridge, the registers and the reset synchronizers of the RTL list against core and register port
# resets, with a synchronizer whose first flop resolves either way near an edge. bench-handshake runs the list in Poppy
# and then a bridge that clears the mark from any sample of its flag, which must fail the second core reset case with
# its double execution. bench-handshake-verilator runs the same list in Verilator.
SIM_HANDSHAKE_TB := tests/smg_handshake_tb.sv
SIM_HANDSHAKE_SYNC := tests/smg_sync_meta.sv
SIM_HANDSHAKE_BAD := tests/cases/handshake_no_sample_rule.sed
SIM_HANDSHAKE_DIR = $(SIM_BUILD)/handshake
SIM_HANDSHAKE_RUNS = $(SIM_HANDSHAKE_DIR)/runs.txt
SIM_HANDSHAKE_RTL = $(filter %/smg_clock_gate.sv %/smg_reset_sync.sv %/smg_cfg_bridge.sv %/smg_regs.sv,$(SIM_RTL_FILES))
SIM_HANDSHAKE_CASES ?= issue double cfg_core clear_release overlap stress
# clk_core/clk_cfg periods in ns
SIM_HANDSHAKE_CLOCKS ?= 12.207/25 10.172/25 10/100 200/25 20/100 40/50
SIM_HANDSHAKE_MODES ?= functional test
# Delays from rst_core_n to the mark and to the core's reset synchronizer in ns, one set a run in turn.
SIM_HANDSHAKE_DELAYS ?= 0/0 3/8 8/0
SIM_HANDSHAKE_ARGS ?= +meta_window=0.5 +mark_window=0.5
# Test-mode runs keep the crossings between the blocks at zero delay. There the core leaves reset with its pin, and a
# core reset shorter than the mark's path to the core's synchronizer lets the core carry a request out twice, which the
# listed miss below shows.
SIM_HANDSHAKE_CROSSING ?= +cross_delay=10
# Listed miss: in test mode, 8 ns from the pin to the mark and 10 ns from the mark to the core's synchronizer, 18 ns
# against a 10 ns core reset. The constraints do not bound the mark's set-to-output arc. The run must fail.
SIM_HANDSHAKE_MISS_ARGS := +test=issue +tc=12.207 +tf=25 +seed=7026 +trials=400 +mark_delay=8 +core_delay=0 +test_mode \
    +cross_delay=10 $(SIM_HANDSHAKE_ARGS)
SIM_HANDSHAKE_SECONDS ?= 120
SIM_HANDSHAKE_SIM = $(POPPY_SIM) $(SIM_KIT_MODELS) $(SIM_HANDSHAKE_SYNC) $(SIM_HANDSHAKE_TB) --top smg_handshake_tb
SIM_HANDSHAKE_VERILATOR = $(SIM_HANDSHAKE_DIR)/verilator/smg_handshake_tb

.PHONY: bench-handshake bench-handshake-verilator

# handshake_list: one line a run, its name and its plusargs, for every case at every clock pair in each mode, with the
# delay sets in turn and the run's number as its seed.
define handshake_list
test $(words $(SIM_HANDSHAKE_RTL)) -eq 4 || { echo "bench-handshake: $(SIM_RTL_LIST) lacks a file of the handshake"; exit 1; }; \
mkdir -p $(SIM_HANDSHAKE_DIR); \
index=0; \
for case in $(SIM_HANDSHAKE_CASES); do for clocks in $(SIM_HANDSHAKE_CLOCKS); do for mode in $(SIM_HANDSHAKE_MODES); do \
    index=$$((index + 1)); \
    delays=$$(echo $(SIM_HANDSHAKE_DELAYS) | awk -v i=$$index '{ print $$(i % NF + 1) }'); \
    echo "$$case-$${clocks%/*}-$${clocks#*/}-$$mode-$${delays%/*}-$${delays#*/} +test=$$case +tc=$${clocks%/*}" \
        "+tf=$${clocks#*/} +seed=$$index +mark_delay=$${delays%/*} +core_delay=$${delays#*/}" \
        "$$([ $$mode = test ] && echo +test_mode || echo $(SIM_HANDSHAKE_CROSSING)) $(SIM_HANDSHAKE_ARGS)"; \
done; done; done > $(SIM_HANDSHAKE_RUNS)
endef

# handshake_runs FOLDER COMMAND: COMMAND runs once a line of the run list with the line's plusargs appended, SIM_JOBS
# runs at a time, each leaving its log and a line with its exit status and seconds. The logs are then judged in the
# list's order.
define handshake_runs
mkdir -p $(1); \
start=$$(date +%s.%N); \
xargs -P $(SIM_JOBS) -L 1 sh -c 'name=$$1; shift; begin=$$(date +%s.%N); \
    timeout $(SIM_HANDSHAKE_SECONDS) $(2) "$$@" < /dev/null > $(1)/$$name.log 2>&1; \
    echo "$$? $$(echo "$$(date +%s.%N) - $$begin" | bc)" > $(1)/$$name.status' handshake < $(SIM_HANDSHAKE_RUNS); \
passed=0; failed=0; \
while read -r name args; do \
    log=$(1)/$$name.log; \
    read -r status seconds < $(1)/$$name.status || { status=1; seconds=0; }; \
    $(call sim_judge,$$log,$$status,HANDSHAKE PASS); \
    printf '%s %-40s %6.1f s  %s\n' "$$verdict" "$$name" "$$seconds" "$$(sed -n -e 's/^COUNTS //p' $$log)"; \
done < $(SIM_HANDSHAKE_RUNS); \
printf 'all runs %.1f s at %s jobs\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)" "$(SIM_JOBS)"; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# POPPY
# The bad case runs even when a run failed, and the target fails at its end.
bench-handshake: CASES_DIR = $(SIM_HANDSHAKE_DIR)/cases
bench-handshake:
	@rm -rf $(SIM_HANDSHAKE_DIR)/poppy $(CASES_DIR)
	@$(handshake_list)
	@$(call handshake_runs,$(SIM_HANDSHAKE_DIR)/poppy,$(SIM_HANDSHAKE_SIM) $(SIM_HANDSHAKE_RTL)); \
	echo $$? > $(SIM_HANDSHAKE_DIR)/poppy/status
	@mkdir -p $(CASES_DIR)
	@sed -f $(SIM_HANDSHAKE_BAD) $(filter %/smg_cfg_bridge.sv,$(SIM_HANDSHAKE_RTL)) > $(CASES_DIR)/smg_cfg_bridge_no_sample_rule.sv
	$(call expect_failure,handshake_no_sample_rule,$(SIM_HANDSHAKE_SIM) $(filter-out %/smg_cfg_bridge.sv,$(SIM_HANDSHAKE_RTL)) \
	    $(CASES_DIR)/smg_cfg_bridge_no_sample_rule.sv +test=double +tc=12.207 +tf=25 +seed=1 $(SIM_HANDSHAKE_ARGS),carried out twice in core reset epoch)
	@echo "handshake_no_sample_rule: fails, as it must"
	$(call expect_failure,handshake_test_mode_mark_path,$(SIM_HANDSHAKE_SIM) $(SIM_HANDSHAKE_RTL) $(SIM_HANDSHAKE_MISS_ARGS),carried out twice in core reset epoch)
	@echo "handshake_test_mode_mark_path: fails, a listed miss"
	@test "$$(cat $(SIM_HANDSHAKE_DIR)/poppy/status)" = 0

# VERILATOR
$(SIM_HANDSHAKE_VERILATOR): $(SIM_HANDSHAKE_RTL) $(SIM_HANDSHAKE_SYNC) $(SIM_HANDSHAKE_TB) $(SIM_RTL_LIST)
	@mkdir -p $(@D)
	$(VERILATOR_BUILD) -Mdir $(@D) --top-module smg_handshake_tb -o smg_handshake_tb $(SIM_KIT_MODELS) $(SIM_HANDSHAKE_SYNC) \
	    $(SIM_HANDSHAKE_TB) $(SIM_HANDSHAKE_RTL) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

bench-handshake-verilator: $(SIM_HANDSHAKE_VERILATOR)
	@rm -rf $(SIM_HANDSHAKE_DIR)/verilator/logs
	@$(handshake_list)
	@$(call handshake_runs,$(SIM_HANDSHAKE_DIR)/verilator/logs,$(SIM_HANDSHAKE_VERILATOR) $(VERILATOR_RUN_ARGS))
