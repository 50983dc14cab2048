THREADS ?= 8

# The top-level Makefile names tools only through these variables.

# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
SYNTH_SCRIPT := tools/synth.tcl
# run_synth LOG: the script reads its inputs from the environment that the Makefile exports
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1
# run_reference FILE LOG SOURCES: the RTL as a flat reference for the equivalence check, scan outputs left out
run_reference = $(SYNTH) ref --top $(TOP) $(foreach lib,$(LIB_SLOW) $(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(1).findings -o $(1) $(3) > $(2) 2>&1

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION = $(shell $(PNR) --version 2>/dev/null | head -n 1)
# run_pnr SCRIPT LOG
run_pnr = $(PNR) -exit -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null
# Settings of the router's own, which each stage from placement on sources.
PNR_SETUP := tools/pnr_setup.tcl

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null | head -n 1)
EQUIV_JOB := tools/eqcheck_smg.yaml
# run_equiv FOLDER LOG: run in the real folder, inputs one level below it
run_equiv = cd $(1) && $(EQUIV) --config job.yaml > $(2) 2>&1

# DEF READER
# The router's database is its own, so openroad reads each stage's DEF for the pictures and the floorplan check.
OPENROAD := openroad
# run_openroad SCRIPT LOG
run_openroad = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash $(1) > $(2) 2>&1

export THREADS PNR_SETUP

# TOOL CHECK
# The landing checks stop here when the machine lacks a tool, rather than passing a step that could not run.
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(OPENROAD) poppy verilator signoff; do \
	    command -v $$tool > /dev/null || { echo "tools-check: $$tool is missing"; exit 1; }; \
	    echo "tools-check: $$tool $$($$tool --version 2>/dev/null | head -n 1)"; \
	done
